#!/usr/bin/env python3
"""Spare cells of a placed or routed level: mix, ties, share and reach."""

import argparse
import re
import sys


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and name is None and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "inputs": set(), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    kind = "inputs" if words[1] == "INPUT" else "outputs"
                    masters[name][kind].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    masters[name]["inputs"].discard(pin)
                    masters[name]["outputs"].discard(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("check_spares: the DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = [(match.group(1),) + tuple(int(value) for value in match.groups()[1:]) for match in
            re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            raise SystemExit("check_spares: %s is not placed" % match.group(1))
        components[match.group(1)] = (match.group(2), place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    nets = {}
    pins = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = match.group(2).split("+", 1)[0]
        net = match.group(1)
        nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        for inst, pin in nets[net]:
            pins[(inst, pin)] = net
    return units, rows, components, nets, pins


def cell_centre(components, masters, units, name):
    master, status, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / float(units) + width / 2, y / float(units) + height / 2


def read_mix(path):
    mix = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["kind", "master", "count"]:
            raise SystemExit("check_spares: %s does not start with kind, master, count" % path)
        for line in handle:
            kind, master, count = line.split()
            mix[kind] = (master, int(count))
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a spare of each kind, um")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 3.0), help="spares in percent of the instances")
    parser.add_argument("--list", required=True, help="spare list to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    mix = read_mix(args.mix)
    units, rows, components, nets, pins = read_def(args.def_file)
    faults = []
    lines = []

    # CLUSTERS
    clusters = {}
    logic = []
    macros = 0
    for name, (master, status, x, y, orient) in components.items():
        if master not in masters or masters[master]["size"] is None:
            raise SystemExit("check_spares: no LEF gives the size of %s" % master)
        if not name.startswith("spare_"):
            if masters[master]["class"] == "BLOCK":
                macros += 1
            elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                logic.append(name)
            continue
        match = re.match(r"spare_([^_]+)_(tie|(\w+)_(\d+))$", name)
        if not match:
            faults.append("%s does not follow spare_CLUSTER_KIND_N" % name)
            continue
        cluster = clusters.setdefault(match.group(1), {})
        kind = "tie" if match.group(2) == "tie" else match.group(3)
        cluster.setdefault(kind, []).append(name)
        if status != "FIXED":
            faults.append("%s is %s, not FIXED" % (name, status))
        expected = "TIELOx1_ASAP7_75t_L" if kind == "tie" else mix.get(kind, (None,))[0]
        if master != expected:
            faults.append("%s is a %s, not a %s" % (name, master, expected))

    # A cluster without a register in reach has no flip-flops.
    logic_only = sorted(cluster for cluster, kinds in clusters.items() if "flop" not in kinds)
    for cluster, kinds in sorted(clusters.items()):
        wanted = dict((kind, count) for kind, (master, count) in mix.items())
        wanted["tie"] = 1
        if cluster in logic_only:
            del wanted["flop"]
        for kind in sorted(set(wanted) | set(kinds)):
            if len(kinds.get(kind, [])) != wanted.get(kind, 0):
                faults.append("cluster %s has %d %s, not %d" % (cluster, len(kinds.get(kind, [])), kind, wanted.get(kind, 0)))

    # USED SPARES
    # A spare that a fix has connected drives a net of its own. It stays in
    # the plan's mix, share and reach, but leaves the list and the remaining
    # reach.
    used = sorted(name for name, (master, status, x, y, orient) in components.items()
                  if name.startswith("spare_") and not name.endswith("_tie")
                  and any(pins.get((name, pin)) is not None for pin in masters[master]["outputs"]))
    if used:
        lines.append("used by a fix: %d spares (%s)" % (len(used), ", ".join(used)))

    # TIES AND OPEN OUTPUTS
    for name, (master, status, x, y, orient) in components.items():
        if not name.startswith("spare_") or name in used:
            continue
        cluster = name.split("_")[1]
        tie = "spare_%s_low" % cluster
        for pin in sorted(masters[master]["inputs"]):
            if pins.get((name, pin)) != tie:
                faults.append("%s/%s is on %s, not on %s" % (name, pin, pins.get((name, pin)), tie))
        for pin in sorted(masters[master]["outputs"]):
            net = pins.get((name, pin))
            if name.endswith("_tie"):
                if net != tie:
                    faults.append("%s/%s drives %s, not %s" % (name, pin, net, tie))
            elif net is not None:
                faults.append("%s/%s drives %s" % (name, pin, net))
    for cluster in clusters:
        for inst, pin in nets.get("spare_%s_low" % cluster, []):
            if not inst.startswith("spare_%s_" % cluster):
                faults.append("spare_%s_low reaches %s/%s" % (cluster, inst, pin))

    # SHARE
    spares = sum(len(names) for kinds in clusters.values() for names in kinds.values())
    instances = len(logic) + macros
    share = 100.0 * spares / instances
    lines.append("spares: %d cells in %d clusters, %.2f%% of %d instances (%d logic cells, %d macros)" % (
        spares, len(clusters), share, instances, len(logic), macros))
    if not args.share[0] <= share <= args.share[1]:
        faults.append("spares are %.2f%% of the instances, outside %.1f%% to %.1f%%" % (share, args.share[0], args.share[1]))

    # UTILIZATION
    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    if not rows or any(row[0] not in sites for row in rows):
        raise SystemExit("check_spares: the DEF has no rows, or a row of a site that no LEF gives")
    west = min(row[1] for row in rows) / float(units)
    south = min(row[2] for row in rows) / float(units)
    east = max(row[1] / float(units) + row[3] * sites[row[0]][0] for row in rows)
    north = max(row[2] / float(units) + sites[row[0]][1] for row in rows)
    core_area = (east - west) * (north - south)
    fixed = sum(area(name) for name, value in components.items()
                if masters[value[0]]["class"] == "BLOCK" or value[0].startswith("TAPCELL"))
    logic_area = sum(area(name) for name in logic)
    spare_area = sum(area(name) for name in components if name.startswith("spare_"))
    lines.append("utilization: %.1f%% without spares, %.1f%% with them (logic %.1f um2, spares %.1f um2, macros and taps %.1f um2, core %.1f um2)" % (
        100 * (logic_area + fixed) / core_area, 100 * (logic_area + fixed + spare_area) / core_area,
        logic_area, spare_area, fixed, core_area))

    # REACH
    def centre(name):
        return cell_centre(components, masters, units, name)

    # Flip-flop spares are measured from the registers, the other kinds from
    # every logic cell.
    registers = [name for name in logic if re.match(r"(SDF|DFF)", components[name][0])]
    lines.append("reach: largest and mean Manhattan distance to the nearest spare of each kind, limit %.1f um" % args.reach)
    if logic_only:
        lines.append("clusters without flip-flops, having no register in reach: %s" % " ".join(logic_only))
    remaining = []
    for kind in list(mix):
        sources = registers if kind == "flop" else logic
        places = [centre(name) for kinds in clusters.values() for name in kinds.get(kind, [])]
        if not places:
            faults.append("no spare of kind %s" % kind)
            continue
        worst = 0.0
        worst_cell = None
        total = 0.0
        for name in sources:
            x, y = centre(name)
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in places)
            total += distance
            if distance > worst:
                worst = distance
                worst_cell = name
        mean = total / len(sources)
        verdict = "pass" if worst <= args.reach else "FAIL"
        lines.append("  %-10s %3d spares, from %5d %s, largest %5.1f um (%s), mean %5.1f um  %s" % (
            kind, len(places), len(sources), "registers" if kind == "flop" else "cells", worst, worst_cell, mean, verdict))
        if worst > args.reach:
            faults.append("%s is %.1f um from the nearest %s spare" % (worst_cell, worst, kind))

        # The plan's reach counts every spare. After a fix the remaining
        # spares' reach is reported, and a kind that the fix pushed past the
        # limit is named, not failed.
        free = [centre(name) for kinds in clusters.values() for name in kinds.get(kind, []) if name not in used]
        if len(free) < len(places):
            if not free:
                remaining.append("  %-10s no spare left" % kind)
                continue
            far = max(sources, key=lambda name: min(abs(centre(name)[0] - sx) + abs(centre(name)[1] - sy) for sx, sy in free))
            x, y = centre(far)
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in free)
            remaining.append("  %-10s %3d left, largest %5.1f um (%s)  %s" % (
                kind, len(free), distance, far, "within the limit" if distance <= args.reach else "PAST THE LIMIT after the fix"))

    if remaining:
        lines.append("remaining reach of the kinds that a fix used, limit %.1f um" % args.reach)
        lines.extend(remaining)

    # CLOCKS FOR THE SPARE FLIP-FLOPS
    # Each register's clock is traced from its CLK pin through buffers and
    # inverters to a port. A register behind a clock gate is gated. Every
    # spare flip-flop needs an ungated register within reach, whose leaf net
    # it can join.
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif inst in components and pin in masters[components[inst][0]]["outputs"]:
                drivers[net] = (inst, pin)

    def clock_of(register):
        net = pins.get((register, "CLK"))
        gated = False
        for step in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None, gated
            if driver[0] == "PIN":
                return driver[1], gated
            master = components[driver[0]][0]
            if master.startswith("ICG"):
                gated = True
                net = pins.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pins.get((driver[0], "A"))
            else:
                return None, gated
        return None, gated

    clocks = {}
    for name in registers:
        clock, gated = clock_of(name)
        if clock is None:
            faults.append("the clock of register %s cannot be traced to a port" % name)
        elif not gated:
            clocks.setdefault(clock, []).append(centre(name))
    spare_flops = [name for kinds in clusters.values() for name in kinds.get("flop", [])]
    for clock in sorted(clocks):
        within = 0
        for name in spare_flops:
            x, y = centre(name)
            if min(abs(x - rx) + abs(y - ry) for rx, ry in clocks[clock]) <= args.reach:
                within += 1
        lines.append("clock %s: %d of %d spare flip-flops have an ungated register of it within reach (%d registers)" % (
            clock, within, len(spare_flops), len(clocks[clock])))
    for name in spare_flops:
        x, y = centre(name)
        nearest = min((abs(x - rx) + abs(y - ry) for places in clocks.values() for rx, ry in places), default=None)
        if nearest is None or nearest > args.reach:
            faults.append("spare flip-flop %s has no ungated register within reach" % name)

    # LIST
    with open(args.list, "w") as out:
        out.write("# spare cells of %s, written by scripts/check_spares.py\n" % args.def_file)
        out.write("instance\tmaster\tkind\tcluster\tx_um\ty_um\torientation\n")
        for cluster, kinds in sorted(clusters.items()):
            for kind, names in sorted(kinds.items()):
                for name in sorted(name for name in names if name not in used):
                    master, status, x, y, orient = components[name]
                    out.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\n" % (name, master, kind, cluster, x / float(units), y / float(units), orient))

    lines.extend("FAULT %s" % fault for fault in faults)
    lines.append("check_spares: %s" % ("FAIL, %d faults" % len(faults) if faults else "pass"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40] + (["..."] if len(lines) > 40 else []) + lines[-1:] if len(lines) > 41 else lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
