#!/usr/bin/env python3
"""Metal-only patch of a routed level: a changed next state built from spare cells."""

import argparse
import gzip
import itertools
import re
import sys
from collections import Counter

from check_spares import cell_centre, read_def, read_lefs

SEARCH_KINDS = ("inv_small", "nand2", "nor2", "aoi21", "oai21", "xor2", "xnor2", "mux2")
LARGEST_PART = 4
LARGEST_COST = 3


def plain(name):
    return name.replace("\\", "").strip()


# LIBERTY
def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", words)
                if match:
                    cell = {"inputs": [], "functions": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable|memory)\s*\(", words):
                    cell["sequential"] = True
                match = re.match(r"direction\s*:\s*(\w+)", words)
                if match and pin is not None and match.group(1) == "input":
                    cell["inputs"].append(pin)
                match = re.match(r"function\s*:\s*\"(.*)\"", words)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
    return cells


def evaluate(function, values, mask):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "values[%r]" % match.group(1), expression)
    return eval(expression, {"values": values}) & mask


# NETLISTS
def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])*)\s*\)", match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


class Design:
    """Connectivity of one netlist: masters, pin nets and drivers."""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            outputs = cells[master]["functions"] if master in cells else {}
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or (master in cells and cells[master]["sequential"] and pin.startswith("Q")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, name):
        master = self.instances[name][0]
        return master not in self.cells or self.cells[master]["sequential"] or not self.cells[master]["inputs"] and \
            not all(function in ("0", "1") for function in self.cells[master]["functions"].values())

    def leaves(self, net, found=None, seen=None):
        found = [] if found is None else found
        seen = set() if seen is None else seen
        if net in seen:
            return found
        seen.add(net)
        driver = self.drivers.get(net)
        if driver is None:
            leaf = ("port", net)
        elif self.is_leaf(driver[0]):
            leaf = ("register", driver[0])
        else:
            master, pins = self.instances[driver[0]]
            for pin in self.cells[master]["inputs"]:
                self.leaves(pins[pin], found, seen)
            return found
        if leaf not in found:
            found.append(leaf)
        return found

    def table(self, net, variables, memo=None):
        """Truth table of a net over variables: each register's state, each port."""
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        mask = (1 << (1 << len(variables))) - 1
        driver = self.drivers.get(net)
        if driver is None:
            value = column(variables.index(("port", net)), len(variables))
        elif self.is_leaf(driver[0]):
            value = column(variables.index(("register", driver[0])), len(variables))
            if driver[1] == "QN":
                value = ~value & mask
        else:
            master, pins = self.instances[driver[0]]
            inputs = {pin: self.table(pins[pin], variables, memo) for pin in self.cells[master]["inputs"]}
            value = evaluate(self.cells[master]["functions"][driver[1]], inputs, mask)
        memo[net] = value
        return value


def column(index, count):
    value = 0
    for row in range(1 << count):
        if row >> index & 1:
            value |= 1 << row
    return value


# SEARCH
# Every tree of spare gates up to LARGEST_COST gates is built from the
# signals, smallest first, and the first whose truth table equals the target
# and that the cluster can supply is taken.
def search(target, signals, gates, supply, must_use, size):
    mask = (1 << (1 << size)) - 1
    levels = [[(table, ("signal", index), Counter(), index == must_use) for index, (table, _) in enumerate(signals)]]
    found = [entry for entry in levels[0] if entry[0] == target and (entry[3] or must_use is None)]
    if found:
        return found[0][1]
    for cost in range(1, LARGEST_COST + 1):
        level = []
        seen = set()
        for kind, (pins, function, _) in gates.items():
            for split in splits(cost - 1, len(pins)):
                groups = [levels[part] for part in split]
                for children in itertools.product(*groups):
                    kinds = Counter({kind: 1})
                    for child in children:
                        kinds.update(child[2])
                    if any(kinds[name] > supply.get(name, 0) for name in kinds):
                        continue
                    table = evaluate(function, {pin: child[0] for pin, child in zip(pins, children)}, mask)
                    used = any(child[3] for child in children)
                    if table == target and (used or must_use is None):
                        return (kind, [child[1] for child in children])
                    if cost == LARGEST_COST:
                        continue
                    key = (table, used, tuple(sorted(kinds.items())))
                    if key not in seen:
                        seen.add(key)
                        level.append((table, (kind, [child[1] for child in children]), kinds, used))
        levels.append(level)
    return None


def splits(total, parts):
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in splits(total - first, parts - 1):
            yield (first,) + rest


def gate_count(tree):
    if tree[0] == "signal":
        return 0
    return 1 + sum(gate_count(child) for child in tree[1])


def depth(tree):
    if tree[0] == "signal":
        return 0
    return 1 + max(depth(child) for child in tree[1])


# DECOMPOSITION
# A target over far and near variables is written as f(g(far), near), which
# holds when the far variables give at most two distinct rows.
def decompose(target, far, near):
    rows = {}
    for far_values in range(1 << len(far)):
        row = []
        for near_values in range(1 << len(near)):
            index = 0
            for bit, variable in enumerate(far):
                index |= (far_values >> bit & 1) << variable
            for bit, variable in enumerate(near):
                index |= (near_values >> bit & 1) << variable
            row.append(target >> index & 1)
        rows.setdefault(tuple(row), []).append(far_values)
    if len(rows) != 2:
        return None
    patterns = sorted(rows)
    inner = 0
    for far_values in rows[patterns[-1]]:
        inner |= 1 << far_values
    outer = 0
    for g in range(2):
        pattern = patterns[-1] if g or len(patterns) == 1 else patterns[0]
        for near_values in range(1 << len(near)):
            if pattern[near_values]:
                outer |= 1 << (g | near_values << 1)
    return inner, outer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="changed registers, one instance a line")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout to patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the routed layout")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--check", help="patch to check against the spare list and the reach, in place of a new one")
    parser.add_argument("--out")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    units, _, components, nets, pins = read_def(args.def_file)
    cells = read_liberty(args.liberty)
    spares = {}
    with open(args.spares) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if line.startswith("#") or words[0] == "instance":
                continue
            spares[words[0]] = {"master": words[1], "kind": words[2], "cluster": words[3]}

    def centre(name):
        return cell_centre(components, masters, units, name)

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def in_use(name):
        master = components[name][0]
        return any(pins.get((name, pin)) for pin in masters[master]["outputs"])

    faults = []
    if args.check:
        check_patch(args.check, spares, components, in_use, centre, distance, args.reach, faults)
        for fault in faults:
            print("FAULT " + fault)
        print("spare_patch: %s %s" % (args.check, "refused" if faults else "pass"))
        return 1 if faults else 0

    # ROUTED LAYOUT
    instances = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                instances.setdefault(plain(inst), (components[inst][0], {}))[1][pin] = plain(net)
    for name, value in components.items():
        instances.setdefault(plain(name), (value[0], {}))
    layout = Design(instances, cells)
    synthesized = Design(read_verilog(args.synth), cells)
    raw = {plain(name): name for name in components}
    raw_nets = {plain(name): name for name in nets}

    with open(args.changed) as handle:
        changed = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if not changed:
        raise SystemExit("spare_patch: no changed register in %s" % args.changed)

    lines = ["# metal-only patch of %s, written by scripts/spare_patch.py; rerun it rather than edit" % args.def_file]
    available = {name: value for name, value in spares.items() if name in components and not in_use(name)}
    used = set()
    counter = itertools.count(1)
    for register in changed:
        if register not in layout.instances or register not in synthesized.instances:
            raise SystemExit("spare_patch: register %s is not in both netlists" % register)
        old_net = layout.instances[register][1]["D"]
        new_net = synthesized.instances[register][1]["D"]
        variables = synthesized.leaves(new_net)
        for leaf in layout.leaves(old_net):
            if leaf not in variables:
                variables.append(leaf)
        if len(variables) > 2 * LARGEST_PART:
            raise SystemExit("spare_patch: %s depends on %d variables, too many for a spare patch" % (register, len(variables)))
        target = synthesized.table(new_net, variables)
        old = layout.table(old_net, variables)
        if target == old:
            lines.append("# %s: next state unchanged" % register)
            continue
        old_loads = [load for load in layout.loads.get(old_net, []) if load != (register, "D")]
        must_use_old = not old_loads
        home = centre(raw[register])

        # Variables whose register lies out of reach of the changed register
        # are combined first, in a cluster near them.
        def place_of(variable):
            return centre(raw[variable[1]]) if variable[0] == "register" else home

        far = [index for index, variable in enumerate(variables) if distance(place_of(variable), home) > args.reach]
        near = [index for index in range(len(variables)) if index not in far]
        lines.append("# register %s: next state changes; variables %s" % (register, " ".join(
            "%s%s" % (variable[1], " (far)" if index in far else "") for index, variable in enumerate(variables))))

        def signal_net(variable):
            if variable[0] == "port":
                return variable[1]
            pins_of = layout.instances[variable[1]][1]
            return pins_of["QN"] if "QN" in pins_of else pins_of["Q"]

        # A register's signal is its QN net where the cell has one, so its
        # table is the complement of the state's column.
        def signal_table(variable, position, count):
            value = column(position, count)
            if variable[0] == "register" and "QN" in layout.instances[variable[1]][1]:
                value = ~value & ((1 << (1 << count)) - 1)
            return value

        supply = Counter()
        for cluster in {spare["cluster"] for spare in spares.values()}:
            kinds_here = Counter(spare["kind"] for spare in spares.values() if spare["cluster"] == cluster)
            supply |= kinds_here
        gates = {}
        for kind in SEARCH_KINDS:
            master = next((spare["master"] for spare in spares.values() if spare["kind"] == kind), None)
            if master in cells:
                output_pin, function = next(iter(cells[master]["functions"].items()))
                gates[kind] = (cells[master]["inputs"], function, output_pin)

        def cluster_for(points, kinds):
            best = None
            for cluster in sorted({spare["cluster"] for spare in available.values()}):
                members = [name for name, spare in available.items() if spare["cluster"] == cluster and name not in used]
                held = Counter(available[name]["kind"] for name in members)
                if any(held[kind] < count for kind, count in kinds.items()):
                    continue
                nearest = max(min(distance(centre(name), point) for name in members) for point in points)
                if best is None or nearest < best[0]:
                    best = (nearest, cluster, members)
            return best

        parts = []
        if far:
            split = decompose(target, far, near)
            if split is None:
                raise SystemExit("spare_patch: %s does not split into far and near parts" % register)
            inner, outer = split
            far_signals = [(signal_table(variables[index], position, len(far)), signal_net(variables[index]))
                           for position, index in enumerate(far)]
            choices = []
            for polarity in (0, 1):
                inner_target = inner ^ ((1 << (1 << len(far))) - 1) if polarity else inner
                outer_target = 0
                for row in range(1 << (len(near) + 1)):
                    if outer >> (row ^ polarity) & 1:
                        outer_target |= 1 << row
                inner_tree = search(inner_target, far_signals, gates, supply, None, len(far))
                if inner_tree is not None:
                    choices.append((gate_count(inner_tree), inner_tree, outer_target))
            if not choices:
                raise SystemExit("spare_patch: no spare tree for the far part of %s" % register)
            _, inner_tree, outer_target = min(choices, key=lambda choice: choice[0])
            far_points = [place_of(variables[index]) for index in far]
            parts.append(("far", inner_tree, far_signals, far_points))
            near_variables = [("inner", None)] + [variables[index] for index in near]
            near_target = outer_target
        else:
            near_variables = [variables[index] for index in near]
            near_target = target
        count = len(near_variables)
        offset = 1 if far else 0
        near_signals = [(column(0, count), None)] if far else []
        for position, index in enumerate(near, offset):
            near_signals.append((signal_table(variables[index], position, count), signal_net(variables[index])))
        old_table = project(old, variables, near, count, offset)
        if old_table is None:
            raise SystemExit("spare_patch: the old next state of %s depends on far variables" % register)
        near_signals.append((old_table, old_net))
        if len(near_signals) > LARGEST_PART + 1 or (far and len(far) > LARGEST_PART):
            raise SystemExit("spare_patch: %s needs more signals than a spare search takes" % register)
        near_tree = search(near_target, near_signals, gates, supply,
                           len(near_signals) - 1 if must_use_old else None, count)
        if near_tree is None:
            raise SystemExit("spare_patch: no spare tree for %s" % register)
        parts.append(("near", near_tree, near_signals, [home]))

        # SPARES
        # Each part takes the cluster nearest to the logic that it serves, and
        # a net between two clusters gets the large buffer of the first.
        inner_net = None
        for name, tree, signals, points in parts:
            kinds = Counter(kinds_of(tree))
            long_net = name == "far" and distance(points[0], home) > args.reach
            if long_net:
                kinds["buf_large"] += 1
            best = cluster_for(points, kinds)
            if best is None:
                raise SystemExit("spare_patch: no cluster holds %s" % dict(kinds))
            nearest, cluster, members = best
            if nearest > args.reach:
                raise SystemExit("spare_patch: the nearest cluster %s is %.1f um from the %s part of %s" % (cluster, nearest, name, register))
            pool = {kind: sorted(member for member in members if available[member]["kind"] == kind) for kind in kinds}
            served = raw[register] if name == "near" else raw[variables[far[0]][1]]
            output = next_net(args.prefix, counter)
            nets_of = [net if net is not None else inner_net for _, net in signals]
            connections = []
            emit(tree, output, nets_of, pool, gates, connections, args.prefix, counter, used)
            if long_net:
                buffer = pool["buf_large"].pop(0)
                used.add(buffer)
                driven = next_net(args.prefix, counter)
                connections.append((buffer, "A", output))
                connections.append((buffer, "Y", driven))
                output = driven
            lines.append("# %s part in cluster %s: %s = %s%s" % (name, cluster, output if name == "far" else "next state",
                                                               render(tree, nets_of), ", driven across by its large buffer" if long_net else ""))
            for instance in sorted({connection[0] for connection in connections}):
                lines.append("spare\t%s\t%s\t%s\t%s\t%.1f" % (instance, available[instance]["kind"], available[instance]["cluster"],
                                                             served, distance(centre(instance), centre(served))))
            for instance, pin, net in connections:
                lines.append("connect\t%s\t%s\t%s" % (instance, pin, raw_nets.get(net, net)))
            if name == "far":
                inner_net = output
            else:
                lines.append("connect\t%s\tD\t%s" % (raw[register], output))
        lines.append("# %s: %d spare cells, near part %d gates deep" % (register, sum(1 for line in lines if line.startswith("spare\t")), depth(near_tree)))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    check_patch(args.out, spares, components, lambda name: in_use(name), centre, distance, args.reach, faults)
    for fault in faults:
        print("FAULT " + fault)
    print("spare_patch: wrote %s, %d spare cells%s" % (args.out, len(used), ", refused" if faults else ""))
    return 1 if faults else 0


def project(table, variables, kept, count, offset):
    """Table over the kept variables, placed after OFFSET leading ones, or None if it depends on others."""
    result = 0
    for row in range(1 << count):
        index = 0
        for bit, variable in enumerate(kept):
            index |= (row >> (bit + offset) & 1) << variable
        values = set()
        others = [variable for variable in range(len(variables)) if variable not in kept]
        for fill in range(1 << len(others)):
            full = index
            for bit, variable in enumerate(others):
                full |= (fill >> bit & 1) << variable
            values.add(table >> full & 1)
        if len(values) > 1:
            return None
        if values.pop():
            result |= 1 << row
    return result


def render(tree, nets):
    if tree[0] == "signal":
        return nets[tree[1]]
    return "%s(%s)" % (tree[0], ", ".join(render(child, nets) for child in tree[1]))


def kinds_of(tree):
    if tree[0] == "signal":
        return []
    return [tree[0]] + [kind for child in tree[1] for kind in kinds_of(child)]


def next_net(prefix, counter):
    return "%s_%d" % (prefix, next(counter))


def emit(tree, output, nets, pool, gates, connections, prefix, counter, used):
    kind, children = tree
    instance = pool[kind].pop(0)
    used.add(instance)
    pins, _, output_pin = gates[kind]
    for pin, child in zip(pins, children):
        if child[0] == "signal":
            net = nets[child[1]]
        else:
            net = next_net(prefix, counter)
            emit(child, net, nets, pool, gates, connections, prefix, counter, used)
        connections.append((instance, pin, net))
    connections.append((instance, output_pin, output))


def check_patch(path, spares, components, in_use, centre, distance, reach, faults):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if line.startswith("#") or not line.strip():
                continue
            if words[0] == "spare":
                instance, served = words[1], words[4]
                if instance not in spares:
                    faults.append("line %d: %s is not in the spare list" % (number, instance))
                    continue
                if instance not in components:
                    faults.append("line %d: %s is not in the layout" % (number, instance))
                    continue
                if in_use(instance):
                    faults.append("line %d: %s is already in use" % (number, instance))
                raw = next((name for name in components if plain(name) == plain(served)), None)
                if raw is None:
                    faults.append("line %d: %s serves %s, which the layout lacks" % (number, instance, served))
                    continue
                far = distance(centre(instance), centre(raw))
                if far > reach:
                    faults.append("line %d: %s is %.1f um from %s, out of the %.1f um reach" % (number, instance, far, served, reach))
            elif words[0] != "connect" or len(words) != 4:
                faults.append("line %d: not a spare or connect line" % number)


if __name__ == "__main__":
    sys.exit(main())
