#!/usr/bin/env python3
"""Feed points of the static-drop runs, and the split of the drop by grid layer at chosen points."""

import argparse
import csv
import os
import sys
import tomllib

# Layer groups of the split, from the bumps down to the cells, and the layers each one shorts
GROUPS = {
    "m9": ("bump feed and M9", "M9 V8"),
    "m8": ("M8", "M8 V7"),
    "m7": ("M7", "M7 V6"),
    "m6": ("M6", "M6 V5"),
    "m5": ("M5 and its via stacks", "M5 V4 V3 V2"),
    "rails": ("M1 and M2 rails", "M1 M2 V1"),
}
VOLTS = {"VDD": 0.7, "VSS": 0.0}
DROP_MAX_PCT = 3.0


def sources(args):
    with open(args.config, "rb") as handle:
        points = tomllib.load(handle)["power"]["sources"][args.net]
    if not points:
        raise ValueError(f"no sources for {args.net}")
    print(" ".join(f"{{{x} {y}}}" for layer, x, y in points))


def macro_power(args):
    """Power that the specification adds to each register file, from the limits that the configuration includes."""
    added = {}
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        with open(name, "rb") as handle:
            added.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    added.update(config.get("power", {}).get("macro_mw", {}))
    if not added:
        raise ValueError(f"{args.config}: no power.macro_mw in the configuration or its limits")
    print(" ".join(f"{master} {mw / 1000.0:g}" for master, mw in sorted(added.items())))


def drops(path, net):
    """Drop in mV at each cell supply pin of one solution."""
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            rows.append((float(row["X location"]), float(row["Y location"]),
                         1000.0 * (VOLTS["VDD"] - volts if net == "VDD" else volts), row["Instance"]))
    if not rows:
        raise ValueError(f"{path} holds no pins")
    return rows


def near(rows, x, y):
    close = [drop for px, py, drop, _ in rows if abs(px - x) <= 1.0 and abs(py - y) <= 0.3]
    if not close:
        raise ValueError(f"no cell pin within 1 um of ({x}, {y})")
    return max(close)


def table(args):
    print(f"# Drop removed when each layer group is made ideal, in mV, from {args.run}")
    print("net\tpoint\tx_um\ty_um\tdrop_mV\t" + "\t".join(label for label, _ in GROUPS.values()))
    for net in ("VDD", "VSS"):
        base = drops(os.path.join(args.run, "base", f"{net}.voltage.csv"), net)
        worst = max(base, key=lambda row: row[2])
        points = [("worst", worst[0], worst[1])]
        for text in args.point:
            point_net, name, x, y = text.split(",")
            if point_net == net:
                points.append((name, float(x), float(y)))
        shorted = {group: drops(os.path.join(args.run, group, f"{net}.voltage.csv"), net) for group in GROUPS}
        for name, x, y in points:
            drop = near(base, x, y)
            removed = [drop - near(shorted[group], x, y) for group in GROUPS]
            print(f"{net}\t{name}\t{x:.2f}\t{y:.2f}\t{drop:.1f}\t" + "\t".join(f"{value:.1f}" for value in removed))


def check(args):
    failed = 0
    for net in ("VDD", "VSS"):
        path = os.path.join(args.run, "base", f"{net}.log")
        found = {}
        with open(path) as handle:
            for line in handle:
                for key in ("Total power", "Worstcase IR drop", "Percentage drop"):
                    if line.startswith(key):
                        found[key] = float(line.split(":")[1].split()[0])
        if len(found) != 3:
            raise ValueError(f"{path}: no IR report")
        state = "PASS" if found["Percentage drop"] <= DROP_MAX_PCT else "FAIL"
        failed += state == "FAIL"
        print(f"{state} static drop {net}: {found['Percentage drop']:.2f}% ({1000 * found['Worstcase IR drop']:.1f} mV) "
              f"at {1000 * found['Total power']:.1f} mW, limit {DROP_MAX_PCT:g}%")
    print("FAIL" if failed else "PASS", f"static drop, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    feed = commands.add_parser("sources", help="print one net's feed points as a Tcl list")
    feed.add_argument("config")
    feed.add_argument("net", choices=sorted(VOLTS))
    macros = commands.add_parser("macro_power", help="print the power added to each macro master, in watts")
    macros.add_argument("config")
    split = commands.add_parser("table", help="print the split at the worst and the given points")
    split.add_argument("run", help="folder with base/ and one folder per group")
    split.add_argument("--point", action="append", default=[], help="NET,NAME,X,Y")
    split.add_argument("--groups", action="store_true", help="print the group folders and layers")
    limit = commands.add_parser("check", help="hold the drop of the base solution to the limit")
    limit.add_argument("run", help="folder with base/")
    args = parser.parse_args()
    if args.command == "sources":
        sources(args)
    elif args.command == "macro_power":
        macro_power(args)
    elif args.command == "check":
        return check(args)
    elif args.groups:
        for group, (_, layers) in GROUPS.items():
            print(f"{group}\t{layers}")
    else:
        table(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_layers: {error}", file=sys.stderr)
        sys.exit(2)
