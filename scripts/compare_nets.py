#!/usr/bin/env python3
"""Nets in which a patched DEF differs from its start, against the nets the patch may touch."""

import argparse
import re
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise SystemExit("compare_nets: %s has no NETS section" % path)
    entries = {}
    for entry in re.finditer(r"\s*- (\S+).*?;[ \t]*\n", match.group(2), re.S):
        entries[entry.group(1)] = entry.group(0)
    if sum(len(value) for value in entries.values()) != len(match.group(2)):
        raise SystemExit("compare_nets: the NETS section of %s does not parse" % path)
    return text[:match.start()] + text[match.end():], entries


def wire_length(entry):
    """Length of a net's routed segments in DEF units; RECT patches and vias add none."""
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return 0
    total = 0
    for path in re.split(r"\bNEW\b", routing[1]):
        path = re.sub(r"RECT\s*\([^)]*\)", "", path)
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            if last is not None:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            else:
                point = (int(x), int(y))
            last = point
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--touched", required=True, help="nets that the patch routed again, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_rest, start = read_nets(args.start)
    patched_rest, patched = read_nets(args.patched)
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}

    changed = sorted(name for name in patched if start.get(name) != patched[name])
    removed = sorted(name for name in start if name not in patched)
    held = len([name for name in patched if name not in touched])
    faults = ["net %s differs but the patch did not route it" % name for name in changed if name not in touched]
    faults += ["net %s is gone" % name for name in removed]
    if start_rest != patched_rest:
        faults.append("the DEF differs outside its NETS section")

    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", start_rest, re.M).group(1))
    with open(args.report, "w") as handle:
        handle.write("net\tstate\twire_before_um\twire_after_um\n")
        for name in changed:
            before = wire_length(start[name]) / units if name in start else 0.0
            handle.write("%s\t%s\t%.1f\t%.1f\n" % (name, "new" if name not in start else "routed again",
                                                  before, wire_length(patched[name]) / units))
    for fault in faults:
        print("FAULT " + fault)
    print("compare_nets: %d nets routed again (%d new), %d other nets and everything outside the nets unchanged: %s" % (
        len(changed), sum(1 for name in changed if name not in start), held, "fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
