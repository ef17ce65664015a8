#!/usr/bin/env python3
"""Hold the port slacks of the block's timing model in a test top to the flat block's own."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"check_handoff_ports: {path} line {number} is not group, check, slack: {line!r}")
            try:
                slacks[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                raise SystemExit(f"check_handoff_ports: {path} line {number} has no number: {line!r}")
    if not slacks:
        raise SystemExit(f"check_handoff_ports: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True, help="ports.tsv of the flat block without OCV")
    parser.add_argument("--flat-ocv", required=True, help="ports.tsv of the flat block with OCV, for the record")
    parser.add_argument("--model", required=True, help="ports.tsv of the model in the test top")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    flat_ocv = read_slacks(args.flat_ocv)
    model = read_slacks(args.model)
    faults = 0
    print("mode\tcorner\tports\tcheck\tflat_OCV_ps\tflat_ps\tmodel_ps\tdifference_ps\tresult")
    for key in sorted(set(flat) | set(model)):
        if key not in flat or key not in model or key not in flat_ocv:
            print(f"{args.mode}\t{args.corner}\t{key[0]}\t{key[1]}\tmissing\t\t\t\tFAIL")
            faults += 1
            continue
        difference = model[key] - flat[key]
        result = "pass" if abs(difference) <= args.tolerance else "FAIL"
        faults += result == "FAIL"
        print(f"{args.mode}\t{args.corner}\t{key[0]}\t{key[1]}\t{flat_ocv[key]:.2f}\t{flat[key]:.2f}\t{model[key]:.2f}"
              f"\t{difference:+.2f}\t{result}")
    print(f"check_handoff_ports: {args.mode} {args.corner} {'FAIL' if faults else 'PASS'}, tolerance {args.tolerance} ps,"
          f" {len(set(flat) | set(model)) - faults} of {len(set(flat) | set(model))} figures")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
