#!/usr/bin/env python3
"""Fail on negative slack of a stage's timing report that signoff/pending does not list."""
import argparse
import sys

GROUPS = {"clk_link", "clk_fab", "pclk", "path_delay"}
CHECKS = {"setup", "hold"}


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main(report, pending, stage):
    listed = pending_keys(pending)
    seen = set()
    misses = []
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in GROUPS or fields[1] not in CHECKS:
                print(f"check_timing: line {number} not understood: {line}")
                return 2
            group, check, wns, tns, failing = fields
            seen.add((group, check))
            if float(wns) < 0 or int(failing) > 0:
                key = f"{stage}_timing_{group}_{check}"
                state = "listed" if key in listed else "FAIL"
                print(f"{state} {key}: WNS {wns} ps, TNS {tns} ps, {failing} endpoints")
                if key not in listed:
                    misses.append(key)
    missing = {(g, c) for g in GROUPS for c in CHECKS} - seen
    if missing:
        print(f"check_timing: report lacks {sorted(missing)}")
        return 2
    if misses:
        return 1
    print(f"check_timing: {len(seen)} groups and checks, no unlisted negative slack")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("report")
    parser.add_argument("pending")
    arguments = parser.parse_args()
    sys.exit(main(arguments.report, arguments.pending, arguments.stage))
