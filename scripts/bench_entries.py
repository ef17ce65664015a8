#!/usr/bin/env python3
"""Print the number of the bench's runs in design.json, or one run's plusargs without the simulator's own,
with the link period of the description's first clock."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json")
    parser.add_argument("--count", action="store_true", help="print how many runs the bench has")
    parser.add_argument("--entry", type=int, help="print the plusargs of this run, counted from 1")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    runs = design["bench"]["plusargs"]
    if not runs:
        raise SystemExit(f"bench_entries: {args.design} lists no bench runs")
    if args.count:
        print(len(runs))
        return 0
    if args.entry is None or not 1 <= args.entry <= len(runs):
        raise SystemExit(f"bench_entries: --count or --entry 1 to {len(runs)} is needed")

    # The random start of the sign-off's simulator is set by its own plusargs; this run sets its own
    words = [word for word in runs[args.entry - 1].split() if not word.startswith("+verilator+")]

    # The bench takes the link period from the first clock, as in the sign-off's runs
    words.append(f"+period_ns={design['clocks'][0]['period_ns']}")
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
