#!/usr/bin/env python3
"""Compare two timing models of the block pin by pin: arcs, table values and pin capacitance.

Reads two Liberty files written by the hand-off stage (one cell each) and prints, for each
table kind, the largest difference between them and the pin and arc where it lies. Pins or arcs
that one file has and the other lacks are listed. Exit status 0 when the two have the same pins
and arcs, 1 when they do not, 2 when a file cannot be read. Values are in the files' own units.
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
          "fall_constraint")


def numbers(text):
    return [float(v) for v in re.findall(r'[-\d.eE+]+', text.replace("\\", ""))]


def grid(body, template, templates):
    """A table's points as {(index_1, index_2): value}, its own indexes before its template's."""
    indexes = dict(templates.get(template, {}))
    for axis, values in re.findall(r'(index_[12])\("([^"]*)"\)', body):
        indexes[axis] = numbers(values)
    values = re.search(r'values\((.*?)\);', body, re.S)
    if not values:
        return None
    flat = numbers(values.group(1))
    first = indexes.get("index_1", [0.0])
    second = indexes.get("index_2", [0.0])
    if len(flat) != len(first) * len(second):
        raise ValueError(f"a table of template {template} has {len(flat)} values "
                         f"for {len(first)} x {len(second)} points")
    return {(round(a, 6), round(b, 6)): flat[i * len(second) + j]
            for i, a in enumerate(first) for j, b in enumerate(second)}


def interpolate(table, point):
    """A table's value at a point inside its index ranges, bilinear, or None outside them."""
    firsts = sorted({key[0] for key in table})
    seconds = sorted({key[1] for key in table})

    def bracket(axis, value):
        if len(axis) == 1:
            return (axis[0], axis[0], 0.0) if abs(value - axis[0]) < 1e-9 else None
        if not axis[0] <= value <= axis[-1]:
            return None
        for low, high in zip(axis, axis[1:]):
            if low <= value <= high:
                return low, high, (value - low) / (high - low)
        return None

    first, second = bracket(firsts, point[0]), bracket(seconds, point[1])
    if first is None or second is None:
        return None
    (a0, a1, u), (b0, b1, v) = first, second
    return ((1 - u) * (1 - v) * table[(a0, b0)] + u * (1 - v) * table[(a1, b0)]
            + (1 - u) * v * table[(a0, b1)] + u * v * table[(a1, b1)])


def read(path):
    """Pins with their capacitances and arcs: {pin: {"caps": {...}, "arcs": {key: {table: points}}}}."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        templates[name] = {axis: numbers(values) for axis, values in re.findall(r'(index_[12])\("([^"]*)"\)', body)}
    pins = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth, index = 1, start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"pin {name} in {path} is not closed")
        body = text[start:index - 1]
        caps = {key: float(value) for key, value in
                re.findall(r'^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-\d.eE+]+)', body, re.M)}
        arcs = {}
        for number, timing in enumerate(re.split(r'\n\s*timing\(\)\s*\{', body)[1:]):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', timing)
            key = (related.group(1) if related else "", kind.group(1) if kind else "combinational",
                   when.group(1) if when else "")
            occurrence = sum(1 for other in arcs if other[:3] == key)
            tables = {}
            for table in TABLES:
                found = re.search(r'\b' + table + r'\((\w*)\)\s*\{(.*?)\}', timing, re.S)
                if found:
                    points = grid(found.group(2), found.group(1), templates)
                    if points is None:
                        raise ValueError(f"{table} of {name} in {path} has no values")
                    tables[table] = points
            arcs[key + (occurrence,)] = tables
        pins[name] = {"caps": caps, "arcs": arcs}
    if not pins:
        raise ValueError(f"no pins in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", type=float, metavar="LIMIT",
                        help="also list every table whose points move by more than LIMIT")
    args = parser.parse_args()
    try:
        before, after = read(args.before), read(args.after)
    except (OSError, ValueError) as error:
        print(f"compare_views: {error}")
        return 2

    mismatch = []
    for pin in sorted(set(before) ^ set(after)):
        mismatch.append(f"pin {pin} only in {'the first' if pin in before else 'the second'} file")
    worst = {}
    shared = {}
    listed = []
    arcs = 0
    interpolated = [0]
    for pin in sorted(set(before) & set(after)):
        first, second = before[pin], after[pin]
        for key in sorted(set(first["caps"]) | set(second["caps"])):
            if key in first["caps"] and key in second["caps"]:
                delta = second["caps"][key] - first["caps"][key]
                for sign in ("up", "down"):
                    entry = (key, sign)
                    if entry not in worst or (delta > worst[entry][0] if sign == "up" else delta < worst[entry][0]):
                        worst[entry] = (delta, pin, "")
        for arc in sorted(set(first["arcs"]) ^ set(second["arcs"])):
            mismatch.append(f"arc {arc[0]} -> {pin} {arc[1]} only in one file")
        for arc in sorted(set(first["arcs"]) & set(second["arcs"])):
            arcs += 1
            for table in sorted(set(first["arcs"][arc]) | set(second["arcs"][arc])):
                a, b = first["arcs"][arc].get(table), second["arcs"][arc].get(table)
                if a is None or b is None:
                    mismatch.append(f"{table} of {arc[0]} -> {pin} {arc[1]} only in one file")
                    continue
                # Points at the same index values; the first load point is the pin's own wire and
                # moves with it, so where it differs the next points are compared
                common = sorted(set(a) & set(b))
                if common:
                    deltas = [b[point] - a[point] for point in common]
                else:
                    # A new layout gives new index values, so the second table is read at the
                    # first one's points that lie within its own ranges
                    values = [(point, interpolate(b, point)) for point in sorted(a)]
                    deltas = [value - a[point] for point, value in values if value is not None]
                    interpolated[0] += 1
                    if not deltas:
                        mismatch.append(f"{table} of {arc[0]} -> {pin} {arc[1]} has no point in the other's range")
                        continue
                kind = f"{table} ({arc[1]})"
                shared[kind] = shared.get(kind, 0) + len(deltas)
                if args.list is not None and max(abs(d) for d in deltas) > args.list:
                    listed.append((max(deltas, key=abs), pin, f"{arc[0]} {arc[1]}", table))
                for sign, delta in (("up", max(deltas)), ("down", min(deltas))):
                    entry = (kind, sign)
                    if entry not in worst or (delta > worst[entry][0] if sign == "up" else delta < worst[entry][0]):
                        worst[entry] = (delta, pin, f"{arc[0]} {arc[1]}")
    print(f"compare_views: {len(set(before) & set(after))} pins and {arcs} arcs in both")
    if interpolated[0]:
        print(f"compare_views: {interpolated[0]} tables with other index values, read by bilinear interpolation")
    for key, sign in sorted(worst):
        delta, pin, arc = worst[(key, sign)]
        points = f" over {shared[key]} table points" if key in shared else ""
        word = "rise" if sign == "up" else "fall"
        print(f"compare_views: {key} largest {word} {delta:+.4g} at {pin} {arc}{points}".rstrip())
    for delta, pin, arc, table in sorted(listed, key=lambda item: (item[1], item[2], item[3])):
        print(f"compare_views: moved {delta:+.4g} {table} at {pin} {arc}")
    for line in mismatch:
        print(f"compare_views: {line}")
    return 1 if mismatch else 0


if __name__ == "__main__":
    sys.exit(main())
