#!/usr/bin/env python3
"""Hold the layout reports of both corners to the specification's clock, skew, hold-buffer and Vt limits."""

import argparse
import os
import sys

INSERTION_MAX_PS = 380.0
SKEW_BEYOND_OFFSETS_MAX_PS = 60.0
OFFSET_TOLERANCE_PS = 15.0
HOLD_AREA_MAX_PCT = 7.0
SLVT_MAX_PCT = 35.0
STARTING_UTILIZATION_PCT = 63.0
CHECKED_CLOCK = "clk_link"
CLOCKS = ("clk_link", "clk_fab", "pclk")
HOLD_CLASSES = ("macro_input", "scan_in", "port", "other")
CORNERS = ("ss", "ff")

# Record name: (field count after the name, kinds of those fields: s text, i integer, f number)
RECORDS = {
    "clock.tsv": {
        "meta": (2, "ss"),
        "insertion": (11, "sifffffssss"),
        "offset": (8, "ssiffffi"),
        "groups": (1, "i"),
    },
    "hold_buffers.tsv": {
        "meta": (2, "ss"),
        "standard": (2, "if"),
        "class": (4, "siff"),
        "total": (3, "iff"),
        "found_by": (2, "si"),
    },
    "cells.tsv": {
        "meta": (2, "ss"),
        "vt": (3, "sis"),
        "area": (2, "sf"),
        "utilization": (2, "sf"),
    },
}


class ReportError(Exception):
    pass


def convert(value, kind):
    if kind == "i":
        return int(value)
    if kind == "f":
        return float(value)
    return value


def read_report(path, name):
    """Records of one report, by record name, each a list of field lists."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    records = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            shape = RECORDS[name].get(fields[0])
            if shape is None or len(fields) - 1 != shape[0]:
                raise ReportError(f"{path}:{number}: line not understood: {line}")
            try:
                values = [convert(value, kind) for value, kind in zip(fields[1:], shape[1])]
            except ValueError:
                raise ReportError(f"{path}:{number}: field not a number: {line}")
            records.setdefault(fields[0], []).append(values)
    return records


def keyed(records, name, path):
    """Records of one name by their first field, which must not repeat."""
    rows = {}
    for row in records.get(name, []):
        if row[0] in rows:
            raise ReportError(f"{path}: two {name} lines for {row[0]}")
        rows[row[0]] = row
    return rows


def meta_of(records, path):
    meta = {key: row[1] for key, row in keyed(records, "meta", path).items()}
    for key in ("design", "database", "database_written", "corner", "parasitics"):
        if key not in meta:
            raise ReportError(f"{path}: no meta line for {key}")
    return meta


class Items:
    def __init__(self):
        self.failed = 0

    def item(self, state, name, detail):
        print(f"{state} {name}: {detail}")
        if state == "FAIL":
            self.failed += 1

    def check(self, name, ok, detail):
        self.item("PASS" if ok else "FAIL", name, detail)


def check_corner(items, corner, folder):
    reports = {}
    for name in RECORDS:
        path = os.path.join(folder, name)
        reports[name] = read_report(path, name)
        meta = meta_of(reports[name], path)
        if meta["corner"] != corner:
            raise ReportError(f"{path}: corner {meta['corner']}, expected {corner}")
    databases = {(meta_of(reports[name], name)["database"], meta_of(reports[name], name)["database_written"])
                 for name in RECORDS}
    if len(databases) != 1:
        raise ReportError(f"{folder}: reports of different databases {sorted(databases)}")
    meta = meta_of(reports["clock.tsv"], "clock.tsv")
    items.item("INFO", f"{corner} source",
               f"{meta['database']} written {meta['database_written']}, parasitics {meta['parasitics']}")

    # Insertion delay and skew beyond the planned offsets
    clock = reports["clock.tsv"]
    insertion = keyed(clock, "insertion", f"{folder}/clock.tsv")
    for name in CLOCKS:
        if name not in insertion:
            raise ReportError(f"{folder}/clock.tsv: no insertion line for {name}")
        _, sinks, earliest, latest, mean, beyond, late_beyond, earliest_pin, latest_pin, early_pin, late_pin = insertion[name]
        if sinks <= 0:
            raise ReportError(f"{folder}/clock.tsv: {name} has no sinks")
        detail = f"{earliest:.1f} to {latest:.1f} ps over {sinks} sinks (latest {latest_pin})"
        skew_detail = (f"{beyond:.1f} ps early to late ({early_pin} to {late_pin}), {late_beyond:.1f} ps over late "
                       f"arrivals, {latest - earliest:.1f} ps with the offsets")
        if name == CHECKED_CLOCK:
            items.check(f"{corner} {name} insertion", latest <= INSERTION_MAX_PS, f"{detail}, limit {INSERTION_MAX_PS:.0f} ps")
            items.check(f"{corner} {name} skew beyond offsets", beyond <= SKEW_BEYOND_OFFSETS_MAX_PS,
                        f"{skew_detail}, limit {SKEW_BEYOND_OFFSETS_MAX_PS:.0f} ps")
        else:
            items.item("INFO", f"{corner} {name} insertion", detail)
            items.item("INFO", f"{corner} {name} skew beyond offsets", skew_detail)

    # Skew schedule offsets
    offsets = list(keyed(clock, "offset", f"{folder}/clock.tsv").values())
    groups = clock.get("groups", [])
    if len(groups) != 1 or not offsets or groups[0][0] != len(offsets):
        raise ReportError(f"{folder}/clock.tsv: {len(offsets)} offset lines against the group count {[row[0] for row in groups]}")
    measured_groups = set()
    for group, name, pins, planned, measured, group_mean, reference_mean, references in offsets:
        measured_groups.add(group)
        if pins <= 0 or references <= 0:
            raise ReportError(f"{folder}/clock.tsv: group {group} has {pins} pins and {references} reference registers")
        items.check(f"{corner} offset {group}", abs(measured - planned) <= OFFSET_TOLERANCE_PS,
                    f"measured {measured:+.1f} ps, planned {planned:+.1f} ps on {name} ({pins} pins), "
                    f"tolerance {OFFSET_TOLERANCE_PS:.0f} ps")

    # Hold buffers by class
    hold = reports["hold_buffers.tsv"]
    if len(hold.get("standard", [])) != 1 or len(hold.get("total", [])) != 1:
        raise ReportError(f"{folder}/hold_buffers.tsv: needs one standard and one total line")
    cells, standard_area = hold["standard"][0]
    if standard_area <= 0:
        raise ReportError(f"{folder}/hold_buffers.tsv: standard-cell area {standard_area}")
    classes = keyed(hold, "class", f"{folder}/hold_buffers.tsv")
    if set(classes) != set(HOLD_CLASSES):
        raise ReportError(f"{folder}/hold_buffers.tsv: classes {sorted(classes)}, expected {list(HOLD_CLASSES)}")
    for name in HOLD_CLASSES:
        _, count, area, share = classes[name]
        items.item("INFO", f"{corner} hold buffers {name}", f"{count} buffers, {area:.1f} um2, {share:.2f}%")
    count, area, share = hold["total"][0]
    if count != sum(classes[name][1] for name in HOLD_CLASSES):
        raise ReportError(f"{folder}/hold_buffers.tsv: total {count} is not the sum of the classes")
    found = ", ".join(f"{rule} {number}" for rule, number in hold.get("found_by", []))
    share = 100.0 * area / standard_area
    items.check(f"{corner} hold-buffer area", share < HOLD_AREA_MAX_PCT,
                f"{count} buffers ({found}), {area:.1f} um2 = {share:.2f}% of {standard_area:.1f} um2 standard cells, "
                f"limit under {HOLD_AREA_MAX_PCT:.0f}%")

    # Vt share and utilization
    cell_records = reports["cells.tsv"]
    vt = {key: row[1] for key, row in keyed(cell_records, "vt", f"{folder}/cells.tsv").items()}
    if not {"L", "R", "SL"} <= set(vt):
        raise ReportError(f"{folder}/cells.tsv: Vt lines {sorted(vt)}")
    counted = vt["L"] + vt["R"] + vt["SL"]
    if counted <= 0:
        raise ReportError(f"{folder}/cells.tsv: no standard cells")
    slvt = 100.0 * vt["SL"] / counted
    items.check(f"{corner} SLVT share", slvt <= SLVT_MAX_PCT,
                f"{vt['SL']} of {counted} cells = {slvt:.2f}% (LVT {100.0 * vt['L'] / counted:.1f}%, "
                f"RVT {100.0 * vt['R'] / counted:.1f}%), limit {SLVT_MAX_PCT:.0f}%")
    if vt.get("unknown", 0):
        items.item("FAIL", f"{corner} Vt unknown", f"{vt['unknown']} cells of no known flavour")
    utilization = {key: row[1] for key, row in keyed(cell_records, "utilization", f"{folder}/cells.tsv").items()}
    area = {key: row[1] for key, row in keyed(cell_records, "area", f"{folder}/cells.tsv").items()}
    for key in ("core_l", "outline_l"):
        if key not in utilization or key not in area:
            raise ReportError(f"{folder}/cells.tsv: no utilization or area line for {key}")
    items.item("INFO", f"{corner} utilization",
               f"{utilization['core_l']:.1f}% of the core L ({area['core_l']:.0f} um2), "
               f"{utilization['outline_l']:.1f}% of the outline L ({area['outline_l']:.0f} um2); "
               f"starting target {STARTING_UTILIZATION_PCT:.0f}%, no upper limit in the specification")
    return measured_groups, (meta["database"], meta["database_written"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="report folder of the slow corner")
    parser.add_argument("--ff", required=True, help="report folder of the fast corner")
    args = parser.parse_args()

    items = Items()
    groups = {}
    databases = set()
    for corner in CORNERS:
        try:
            groups[corner], database = check_corner(items, corner, getattr(args, corner))
            databases.add(database)
        except ReportError as error:
            items.item("FAIL", f"{corner} reports", str(error))
    if len(groups) == len(CORNERS) and groups["ss"] != groups["ff"]:
        items.item("FAIL", "schedule groups", f"SS {sorted(groups['ss'])}, FF {sorted(groups['ff'])}")
    if len(databases) > 1:
        items.item("FAIL", "databases", f"the corners measured different databases {sorted(databases)}")

    print("FAIL" if items.failed else "PASS", f"layout checks, {items.failed} failed")
    return 1 if items.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(2)
