#!/usr/bin/env python3
"""Check bench runs from random start states: every run passes, and the starts of one entry differ."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NAME = re.compile(r"entry(\d+)_start(\d+)\.log$")
HASH = re.compile(r"^start state hash ([0-9a-f]{16})$")
EXIT = re.compile(r"^exit status (\d+)$")
PASS = re.compile(r"^BENCH PASS$")
FAIL = re.compile(r"^BENCH FAIL\b")
ERROR = re.compile(r"^(ERROR|Error|FATAL|Fatal|%Error|%Fatal)\b")


def read_run(path):
    """Start hash, exit status and faults of one run."""
    start_hash = status = None
    passed = False
    faults = []
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if match := HASH.match(line):
                start_hash = match.group(1)
            elif match := EXIT.match(line):
                status = int(match.group(1))
            elif PASS.match(line):
                passed = True
            elif FAIL.match(line) or ERROR.match(line):
                faults.append(line)
    if start_hash is None:
        faults.append("no start state hash")
    if status is None:
        faults.append("no exit status")
    elif status != 0:
        faults.append(f"exit status {status}")
    if not passed:
        faults.append("no BENCH PASS")
    return start_hash, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--entries", type=int, required=True, help="bench runs in design.json")
    parser.add_argument("--starts", type=int, required=True, help="start states per run")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    runs = defaultdict(dict)
    failed = 0
    print("entry\tstart\tstart_hash\tresult")
    for log in sorted(args.logs, key=lambda name: tuple(map(int, NAME.search(name).groups())) if NAME.search(name) else (0, 0)):
        name = NAME.search(log)
        if not name:
            raise SystemExit(f"check_bench_random: {log} is not named entryN_startS.log")
        entry, start = map(int, name.groups())
        start_hash, faults = read_run(log)
        runs[entry][start] = start_hash
        failed += bool(faults)
        print(f"{entry}\t{start}\t{start_hash}\t{'FAIL: ' + faults[0] if faults else 'pass'}")

    for entry in range(1, args.entries + 1):
        found = runs.get(entry, {})
        if len(found) != args.starts:
            print(f"check_bench_random: entry {entry} has {len(found)} of {args.starts} runs")
            failed += 1
        hashes = [value for value in found.values() if value]
        if len(set(hashes)) != len(hashes) or len(hashes) < args.starts:
            print(f"check_bench_random: entry {entry} does not start from {args.starts} different states: {hashes}")
            failed += 1

    total = args.entries * args.starts
    print(f"check_bench_random: {'FAIL' if failed else 'PASS'}, {len(args.logs)} runs of {total},"
          f" {failed} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
