#!/usr/bin/env python3
"""Check the NAK-to-replay figure of bench runs on a netlist against the specification's limit."""

import argparse
import re
import sys

LOOPS = re.compile(r"\] tx_: \d+ DATA \d+ CTRL \d+ INIT, \d+ replayed, (\d+) NAK loops checked \(worst (\d+) cycles\)$")
PASS = re.compile(r"^BENCH PASS$")
FAIL = re.compile(r"^BENCH FAIL\b")
ERROR = re.compile(r"^(ERROR|Error|FATAL|Fatal|%Error|%Fatal)\b")
SHOWN = 20


def read_run(path):
    """NAK loops and worst cycles of one run, and its faults."""
    loops = worst = None
    passed = False
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if match := LOOPS.search(line):
                if loops is not None:
                    faults.append(f"line {number}: a second NAK loop summary")
                loops, worst = int(match.group(1)), int(match.group(2))
            elif PASS.match(line):
                passed = True
            elif FAIL.match(line) or ERROR.match(line):
                faults.append(f"line {number}: {line}")
    if loops is None:
        faults.append("no NAK loop summary line, the run did not complete")
    elif loops == 0:
        faults.append("no NAK loop was measured")
    if not passed:
        faults.append("no BENCH PASS line")
    return loops, worst, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="bench logs of the link_errors run")
    parser.add_argument("--limit", type=int, default=10, help="the specification's NAK loop limit in link cycles")
    parser.add_argument("--status", help="file of lines 'seed S exit E', one for each run")
    args = parser.parse_args()

    failures = []
    if args.status:
        try:
            with open(args.status) as handle:
                lines = [line.split() for line in handle if line.strip()]
        except OSError as error:
            lines = []
            failures.append(str(error))
        if len(lines) != len(args.logs):
            failures.append(f"{len(lines)} exit statuses for {len(args.logs)} runs")
        for fields in lines:
            if len(fields) != 4 or fields[0] != "seed" or fields[2] != "exit" or not fields[3].isdigit():
                failures.append(f"unparsed status line: {' '.join(fields)}")
            elif fields[3] != "0":
                failures.append(f"seed {fields[1]}: the simulator exited with status {fields[3]}")
    total_loops = 0
    worst_all = None
    for path in args.logs:
        try:
            loops, worst, faults = read_run(path)
        except OSError as error:
            failures.append(str(error))
            continue
        print(f"{path}: {loops if loops is not None else 'no'} NAK loops, worst "
              f"{worst if worst is not None else 'none'} link cycles")
        failures.extend(f"{path}: {fault}" for fault in faults)
        if worst is not None:
            total_loops += loops
            worst_all = worst if worst_all is None else max(worst_all, worst)
            if worst > args.limit:
                failures.append(f"{path}: worst NAK loop {worst} link cycles, the limit is {args.limit}")

    if failures:
        for failure in failures[:SHOWN]:
            print(f"  {failure}")
        if len(failures) > SHOWN:
            print(f"  and {len(failures) - SHOWN} more")
        print(f"NAK LOOP FAIL: worst {worst_all if worst_all is not None else 'none'} link cycles "
              f"(limit {args.limit}), {len(failures)} faults over {len(args.logs)} runs")
        return 1
    print(f"NAK LOOP PASS: worst {worst_all} link cycles (limit {args.limit}) over {total_loops} NAK loops "
          f"in {len(args.logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
