#!/usr/bin/env python3
"""Check a scan shift simulation log against the scan chain file."""

import argparse
import re
import sys

CHAINS = 16
SETUP = re.compile(r"^SHIFT_SETUP chains=(\d+) edges=(\d+) period_ns=([0-9.]+)$")
SHIFT = re.compile(r"^SHIFT (\d+) ([01]{16}) ([01xXzZ]{16})$")
END = re.compile(r"^SHIFT_END edges=(\d+)$")
SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\(")


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain file rows by chain: clock and the flops in shift order with their inversion counts."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise CheckError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            try:
                chain, position, inversions = int(fields[0]), int(fields[2]), int(fields[3])
            except ValueError:
                raise CheckError(f"{path}:{number}: chain, position and inversions must be integers")
            entry = chains.setdefault(chain, {"clock": fields[1], "flops": [], "inversions": []})
            if fields[1] != entry["clock"]:
                raise CheckError(f"{path}:{number}: chain {chain} changes clock from {entry['clock']} to {fields[1]}")
            if position != len(entry["flops"]):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            if inversions != position + 1:
                raise CheckError(f"{path}:{number}: chain {chain} position {position} has {inversions} inversions, "
                                 f"one per scan flop gives {position + 1}")
            entry["flops"].append(fields[4].replace("\\", ""))
            entry["inversions"].append(inversions)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_scan_cells(path):
    """Instance names of the scan flops in a netlist, without the escape."""
    names = set()
    with open(path) as handle:
        for line in handle:
            match = SCAN_CELL.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    return names


def read_log(path):
    edges = []
    setup = end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line.startswith("SHIFT"):
                continue
            if match := SETUP.match(line):
                setup = int(match.group(2))
            elif match := SHIFT.match(line):
                if int(match.group(1)) != len(edges):
                    raise CheckError(f"{path}:{number}: edge {match.group(1)} out of order")
                # Bit strings are printed MSB first, so chain c is character 15 - c
                edges.append((match.group(2)[::-1], match.group(3)[::-1].lower()))
            elif match := END.match(line):
                end = int(match.group(1))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if setup is None or end is None:
        raise CheckError(f"{path}: no {'SHIFT_SETUP' if setup is None else 'SHIFT_END'} line, the run did not complete")
    if not setup == end == len(edges):
        raise CheckError(f"{path}: {len(edges)} shift lines, setup says {setup}, end says {end}")
    return edges


def streams(edges, chain):
    """scan_in and scan_out of one chain as strings, one character an edge, and scan_in inverted."""
    taken = "".join(edge[0][chain] for edge in edges)
    seen = "".join(edge[1][chain] for edge in edges)
    return taken, taken.translate(str.maketrans("01", "10")), seen


def compare(stream, delay, parity):
    """Mismatches of scan_out against scan_in delayed by the chain length and inverted by its parity."""
    taken, inverted, seen = stream
    source = inverted if parity else taken
    errors = [(index, source[index - delay + 1], seen[index])
              for index in range(delay - 1, len(seen)) if seen[index] != source[index - delay + 1]]
    return len(seen) - delay + 1, errors


def measured_length(stream, longest):
    """Shortest delay at which scan_out repeats scan_in with either polarity, or None."""
    taken, inverted, seen = stream
    for delay in range(1, longest + 1):
        for parity, source in ((0, taken), (1, inverted)):
            if seen[delay - 1:] == source[:len(seen) - delay + 1]:
                return delay, parity
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan chain file (tsv)")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--netlist", help="netlist whose scan flops must all be on a chain")
    parser.add_argument("--exit-status", type=int, default=0, help="exit status of the simulator")
    args = parser.parse_args()

    try:
        if args.exit_status != 0:
            raise CheckError(f"the simulator exited with status {args.exit_status}")
        chains = read_chains(args.chains)
        edges = read_log(args.log)
        failures = []
        flops = sum(len(entry["flops"]) for entry in chains.values())
        longest = max(len(entry["flops"]) for entry in chains.values())

        # Every scan flop on exactly one chain
        listed = [name for entry in chains.values() for name in entry["flops"]]
        if len(set(listed)) != len(listed):
            failures.append(f"{len(listed) - len(set(listed))} flops stand on more than one chain position")
        if args.netlist:
            cells = read_scan_cells(args.netlist)
            if not cells:
                raise CheckError(f"{args.netlist}: no scan flops found")
            missing = cells - set(listed)
            unknown = set(listed) - cells
            if missing:
                failures.append(f"{len(missing)} scan flops of the netlist are on no chain (first {sorted(missing)[0]})")
            if unknown:
                failures.append(f"{len(unknown)} chain flops are not in the netlist (first {sorted(unknown)[0]})")

        # The shift must carry a stretch of the pattern longer than every chain through every chain
        if len(edges) < 2 * longest + 1:
            raise CheckError(f"{len(edges)} shift edges are too few for a {longest}-flop chain")

        for chain in range(CHAINS):
            length = len(chains[chain]["flops"])
            parity = chains[chain]["inversions"][-1] % 2
            stream = streams(edges, chain)
            compared, errors = compare(stream, length, parity)
            seen_length, seen_parity = measured_length(stream, longest + 64)
            line = (f"chain {chain:2d} {chains[chain]['clock']:8s} length {length:5d} parity {parity}: "
                    f"{compared} bits compared, {len(errors)} wrong, measured length "
                    f"{seen_length if seen_length is not None else 'none'}")
            print(line)
            if errors:
                index, expected, seen = errors[0]
                failures.append(f"chain {chain}: {len(errors)} of {compared} bits wrong, first at edge {index} "
                                f"(expected {expected}, seen {seen})")
            if seen_length != length or seen_parity != parity:
                failures.append(f"chain {chain}: the chain file gives length {length} parity {parity}, "
                                f"the shift gives {seen_length} parity {seen_parity}")
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"SCAN SHIFT FAIL: {len(failures)} faults over {CHAINS} chains")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {flops} flops, lengths "
          f"{min(len(e['flops']) for e in chains.values())} to {longest} as in the chain file, "
          f"{len(edges)} shift edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
