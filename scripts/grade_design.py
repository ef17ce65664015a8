#!/usr/bin/env python3
"""Write a speed grade's design description: a copy whose clock periods are the grade's."""

import argparse
import json
import re
import sys


def grade_periods(path, grade):
    """Periods in ns of one grade, from the constraints' table of periods in ps."""
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"set clock_periods \{(.*?)\n\}", text, re.S)
    if not table:
        sys.exit(f"grade_design: {path} has no clock_periods table")
    for line in table.group(1).strip().splitlines():
        row = re.fullmatch(r"\s*(\d+) \{([^}]*)\}\s*", line)
        if not row:
            sys.exit(f"grade_design: {path}: line not understood: {line.strip()}")
        if row.group(1) == grade:
            words = row.group(2).split()
            if len(words) % 2:
                sys.exit(f"grade_design: {path}: grade {grade} has an odd number of words")
            return {clock: float(period) / 1000.0 for clock, period in zip(words[::2], words[1::2])}
    sys.exit(f"grade_design: {path} has no grade {grade}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--periods", required=True, help="constraints/clock_periods.tcl")
    parser.add_argument("--grade", required=True, help="the grade's name in the table, such as 1600")
    parser.add_argument("--check", action="store_true",
                        help="only compare the description's periods with the grade's, and write nothing")
    parser.add_argument("design", help="the description to copy")
    parser.add_argument("output", nargs="?", help="the grade's description")
    args = parser.parse_args()

    periods = grade_periods(args.periods, args.grade)
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != set(periods):
        sys.exit(f"grade_design: clocks {sorted(clocks)} of {args.design} differ from {sorted(periods)}")

    if args.check:
        wrong = [f"{port} {clock['period_ns']} ns, grade {args.grade} {periods[port]:g} ns"
                 for port, clock in clocks.items()
                 if abs(clock["period_ns"] - periods[port]) > 5e-5 or abs(clock["target_ns"] - periods[port]) > 5e-5]
        for line in wrong:
            print(f"FAIL {args.design}: {line}")
        if not wrong:
            print(f"PASS {args.design}: every clock at grade {args.grade}'s period")
        return 1 if wrong else 0

    if not args.output:
        sys.exit("grade_design: the output is needed unless --check is given")
    for port, clock in clocks.items():
        clock["period_ns"] = round(periods[port], 4)
        clock["target_ns"] = round(periods[port], 4)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
