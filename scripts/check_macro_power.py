#!/usr/bin/env python3
"""Hold each register file's power in the sign-off's IR workload to the specification's figure (3 mW, 3.2 at 1.6 GHz)."""

import argparse
import sys

MACRO_CELLS = ("fakeregfile_128x64", "fakeregfile_64x64")
MACRO_COUNT = 18
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--min-mw", type=float, required=True, help="the least power of each register file in mW")
    parser.add_argument("instances", help="the sign-off's instance power report (power/instances.tsv)")
    args = parser.parse_args()

    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            print(f"FAIL check could not run: {args.instances}: columns {header}, expected {COLUMNS}")
            return 2
        macros = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                print(f"FAIL check could not run: {args.instances}:{number}: line not understood: {line.strip()}")
                return 2
            if fields[1] in MACRO_CELLS:
                macros.append((fields[0], fields[1], [float(value) * 1e3 for value in fields[2:]]))

    failed = 0
    for name, cell, (internal, switching, leakage, total) in sorted(macros):
        state = "PASS" if total >= args.min_mw else "FAIL"
        failed += state == "FAIL"
        print(f"{state} {name} ({cell}): {total:.2f} mW (internal {internal:.2f}, switching {switching:.3f}, "
              f"leakage {leakage:.3f}), at least {args.min_mw:g} mW")
    if len(macros) != MACRO_COUNT:
        print(f"FAIL register files: {len(macros)} in the report, expected {MACRO_COUNT}")
        failed += 1
    print("FAIL" if failed else "PASS", f"register-file power, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(2)
