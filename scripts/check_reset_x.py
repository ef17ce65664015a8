#!/usr/bin/env python3
"""Check the reset simulation log: every control output known after each reset."""

import argparse
import re
import sys

PHASES = ["all_from_start", "rst_link_n", "rst_fab_n", "presetn", "all"]
SETUP = re.compile(r"^RESET_SETUP reset_cycles=(\d+) watch_cycles=(\d+)$")
PHASE = re.compile(r"^RESET_PHASE (\w+)$")
UNKNOWN = re.compile(r"^RESET_X (\w+) ([0-9.]+) (\w+) ([01xXzZ]+)$")
SIGNAL = re.compile(r"^RESET_SIGNAL (\w+) (\w+) (\d+)$")
RESULT = re.compile(r"^RESET_RESULT (\w+) checks=(\d+) unknown=(\d+) link=(\d+) fab=(\d+) apb=(\d+) "
                    r"tx_beats=(\d+) first=(\S+)$")
END = re.compile(r"^RESET_END phases=(\d+)$")
# Errors and failed assertions of the design or the simulator
ERROR = re.compile(r"^(ERROR|Error|FATAL|Fatal|%Error|%Fatal)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log")
    parser.add_argument("--min-reset-cycles", type=int, default=4,
                        help="the specification's minimum reset length in cycles of each domain")
    parser.add_argument("--exit-status", type=int, default=0, help="exit status of the simulator")
    args = parser.parse_args()

    results = {}
    signals = {}
    errors = []
    setup = end = None
    try:
        with open(args.log) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if ERROR.match(line):
                    errors.append(f"line {number}: {line}")
                    continue
                if not line.startswith("RESET_"):
                    continue
                if match := SETUP.match(line):
                    setup = (int(match.group(1)), int(match.group(2)))
                elif PHASE.match(line) or UNKNOWN.match(line):
                    pass
                elif match := SIGNAL.match(line):
                    signals.setdefault(match.group(1), []).append(f"{match.group(2)} {match.group(3)}")
                elif match := RESULT.match(line):
                    results[match.group(1)] = {
                        "checks": int(match.group(2)), "unknown": int(match.group(3)),
                        "link": int(match.group(4)), "fab": int(match.group(5)), "apb": int(match.group(6)),
                        "tx_beats": int(match.group(7)), "first": match.group(8)}
                elif match := END.match(line):
                    end = int(match.group(1))
                else:
                    print(f"RESET X FAIL: {args.log}:{number}: unparsed line: {line}")
                    return 1
    except OSError as error:
        print(f"RESET X FAIL: {error}")
        return 1

    failures = list(errors)
    if args.exit_status != 0:
        failures.append(f"the simulator exited with status {args.exit_status}")
    if setup is None:
        failures.append("no RESET_SETUP line")
    elif setup[0] < args.min_reset_cycles:
        failures.append(f"resets held {setup[0]} cycles, the specification's minimum is {args.min_reset_cycles}")
    if end != len(PHASES):
        failures.append("no RESET_END line, the run did not complete" if end is None
                        else f"RESET_END gives {end} phases, expected {len(PHASES)}")

    total_checks = 0
    for phase in PHASES:
        result = results.get(phase)
        if result is None:
            failures.append(f"{phase}: no result line")
            continue
        total_checks += result["checks"]
        print(f"{phase:15s} checks {result['checks']:7d} unknown {result['unknown']:6d} "
              f"samples link {result['link']} fab {result['fab']} apb {result['apb']}, tx_ beats {result['tx_beats']}")
        for item in signals.get(phase, []):
            print(f"{'':15s} unknown: {item}")
        if result["unknown"]:
            failures.append(f"{phase}: {result['unknown']} unknown control outputs, first {result['first']}")
        for domain in ("link", "fab", "apb"):
            if result[domain] == 0:
                failures.append(f"{phase}: no {domain} sample was taken")
        if result["tx_beats"] == 0:
            failures.append(f"{phase}: tx_valid never rose after the reset, so the link side did not restart")
    extra = sorted(set(results) - set(PHASES))
    if extra:
        failures.append(f"unexpected phases {extra}")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"RESET X FAIL: {len(failures)} faults over {len(PHASES)} resets")
        return 1
    print(f"RESET X PASS: {len(PHASES)} resets, {total_checks} output checks, 0 unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
