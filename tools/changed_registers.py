#!/usr/bin/env python3
"""Registers whose next state differs, from the equivalence report of two netlists."""

import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    verdict = report.get("verdict")
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        raise SystemExit("changed_registers: the proof gave %s, not an answer" % verdict)
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        raise SystemExit("changed_registers: not every compare point was compared")
    if comparison.get("differences_truncated") or diagnosis.get("undecided"):
        raise SystemExit("changed_registers: the list of differences is cut short or undecided")
    registers = []
    for difference in comparison.get("differences", []):
        golden, candidate = difference["golden"], difference["candidate"]
        if golden != candidate or not golden.endswith(":data"):
            raise SystemExit("changed_registers: %s differs from %s, which is not one register's next state" % (golden, candidate))
        registers.append(golden[:-len(":data")])
    print("# registers whose next state differs, from %s" % sys.argv[1])
    for register in registers:
        print(register)
    if verdict == "NOT-EQUIVALENT" and not registers:
        raise SystemExit("changed_registers: the netlists differ, but at no register")


if __name__ == "__main__":
    main()
