#!/usr/bin/env python3
"""Run the withdrawn-request and reset-overlap sweeps over the whole flush at slow fabric clocks.

The bench is built in Verilator with the RTL of one revision, and every test, fabric clock and seed
runs once. A run that ends without BENCH PASS or BENCH FAIL is an error, not a pass.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tarfile
import io
from concurrent.futures import ThreadPoolExecutor
from decimal import Decimal, ROUND_HALF_UP
from fractions import Fraction

TESTS = ["reset_overlap_slow", "reset_withdraw_slow"]
PERIODS_NS = ["10", "8", "6.667", "3.333"]
CELL_MODELS = ["tb/cells/ao22x1.sv", "tb/cells/icgx1.sv", "tb/macros/fakeregfile_128x64.sv",
               "tb/macros/fakeregfile_64x64.sv"]
RUN_TIMEOUT_S = 900
# Edge-aligned runs of reset_withdraw_slow. The simulator rounds the link clock's half period to
# 1 ps, half a picosecond up, so the 625 ps link clock runs at 626 ps (0.313 ns a half period) and
# the 666.6 ps one at 666 ps. The bench aligns a rising fabric edge with a rising link edge and
# times the later edges from it, so a fabric period of p/q simulated link periods puts every q-th
# rising fabric edge on a rising link edge for the whole run. The ratios 10, 9.75, 9.5, 28/3, 9.25
# and 9 give 150 to 167 MHz at 666 ps, where the released rule can hang with aligned edges (design
# review, row T1). The settle count behind that hang is in link cycles, so the ratios stay and the
# fabric clocks move with the link. At 626 ps they are 6.26 ns (159.7 MHz), 6.1035 (163.8), 5.947
# (168.2), 5.8427 (171.2, written with nine decimals so that every third edge stays on the link
# edge), 5.7905 (172.7) and 5.634 (177.5). PHASE 0 puts those edges on the link edge, 0.001 one
# picosecond after it, and 0.625 (0.665 at 666 ps) one picosecond before the next.
ALIGNED_RATIOS = [Fraction(10), Fraction(39, 4), Fraction(19, 2), Fraction(28, 3), Fraction(37, 4), Fraction(9)]


def simulated_link_ps(period_ns):
    """The link period in whole ps as the bench runs it, twice its half period rounded to 1 ps."""
    half = (Decimal(str(period_ns)) * 500).quantize(Decimal(1), rounding=ROUND_HALF_UP)
    return 2 * int(half)


def ns_text(picoseconds):
    """A time in ns with at most nine decimals, for a plusarg and a log name."""
    return f"{float(picoseconds) / 1000:.9f}".rstrip("0").rstrip(".")


def aligned_default(period_ns):
    link_ps = simulated_link_ps(period_ns)
    periods = [ns_text(ratio * link_ps) for ratio in ALIGNED_RATIOS]
    phases = ["0", ns_text(1), ns_text(link_ps - 1)]
    return ",".join(f"{period}:{phase}" for period in periods for phase in phases)


def export_rtl(revision, folder):
    archive = subprocess.run(["git", "archive", revision, "rtl"], check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder)
    return os.path.join(folder, "rtl")


def build(design, rtl_dir, out, jobs):
    rtl_files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in design["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(out, "obj"), "-o", "bench",
               "-Itb", "-I" + rtl_dir] + CELL_MODELS + rtl_files + design["bench"]["files"]
    log = os.path.join(out, "build.log")
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    if status != 0:
        raise SystemExit(f"withdraw_sweep: the bench build failed, see {log}")
    return os.path.join(out, "obj", "bench")


def run(binary, log_dir, link_period, test, period, seed, phase=None):
    """One run. A phase puts each rising fabric edge that long after a rising link edge."""
    aligned = "" if phase is None else f"_phase{phase}"
    log = os.path.join(log_dir, f"{test}_{period}ns{aligned}_seed{seed}.log")
    command = [binary, f"+verilator+seed+{seed}", f"+test={test}", f"+seed={seed}", f"+slow_fab_ns={period}",
               "+withdraw_first=0", "+verilator+rand+reset+2", f"+period_ns={link_period}"]
    if phase is not None:
        command += [f"+fab_align_ns={phase}"]
    try:
        with open(log, "w") as stream:
            stream.write("command: " + " ".join(command) + "\n")
            stream.flush()
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return test, period, seed, "error", f"no end within {RUN_TIMEOUT_S} s"
    lines = open(log, errors="replace").read().splitlines()
    if not any(line.endswith(f"] clk_link period {float(link_period):.4f} ns") for line in lines):
        return test, period, seed, "error", f"the bench did not report +period_ns={link_period}"
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        step = re.search(r"BENCH FAIL (second rst_link_n \d+ link cycles|rst_link_n [\d.]+ ns after rst_fab_n)",
                         failures[0])
        return test, period, seed, "fail", step.group(1) if step else failures[0][:120]
    if status == 0 and "BENCH PASS" in lines:
        end = [line for line in lines if "the flush ended within" in line]
        return test, period, seed, "pass", end[0].split("] ", 1)[1] if end else ""
    return test, period, seed, "error", f"exit status {status} without a bench verdict"


def aligned_runs(text):
    """Fabric period and first-edge pairs, 'PERIOD:PHASE,...', for runs with the clocks' edges aligned."""
    pairs = []
    for item in filter(None, text.split(",")):
        period, phase = item.split(":")
        float(period), float(phase)
        pairs.append((period, phase))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=".", help="folder with the bench, design.json and rtl/ (the ECO's patched copy)")
    parser.add_argument("--design", help="design description to run, whose first clock is the link clock "
                                         "(default: design.json of the source)")
    parser.add_argument("--rtl", help="git revision of the project whose rtl/ is swept (default: the source's rtl/)")
    parser.add_argument("--out", default="build/withdraw_sweep", help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and runs at a time")
    parser.add_argument("--seeds", type=int, default=6, help="seeds 1 to N")
    parser.add_argument("--aligned-seeds", type=int, default=2, help="seeds 1 to N of the edge-aligned runs")
    parser.add_argument("--periods", default=",".join(PERIODS_NS), help="fabric clock periods in ns")
    parser.add_argument("--aligned",
                        help="PERIOD:PHASE pairs in ns for reset_withdraw_slow with each rising fabric edge PHASE "
                             "after a rising link edge (empty for none; default: derived from the link period)")
    args = parser.parse_args()

    name = args.rtl if args.rtl else "source"
    out = os.path.abspath(os.path.join(args.out, re.sub(r"[^\w.-]", "_", name)))
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    rtl_dir = export_rtl(args.rtl, out) if args.rtl else "rtl"
    with open(args.design or os.path.join(args.source, "design.json")) as stream:
        design = json.load(stream)
    link = design["clocks"][0]
    if link["port"] != "clk_link":
        raise SystemExit(f"withdraw_sweep: the first clock of the design description is {link['port']}, not clk_link")
    link_period = f"{link['period_ns']:g}"
    # The ECO's copy names its files from the project's root; the build runs inside the copy
    prefix = os.path.normpath(args.source) + os.sep
    for key, listing in (("files", design["files"]), ("bench", design["bench"]["files"])):
        moved = [name[len(prefix):] if name.startswith(prefix) else name for name in listing]
        if key == "files":
            design["files"] = moved
        else:
            design["bench"]["files"] = moved
    os.chdir(args.source)
    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.exists(name)]
    if missing:
        raise SystemExit(f"withdraw_sweep: files of the design description are missing: {missing[:3]}")
    binary = build(design, rtl_dir, out, args.jobs)

    periods = [period for period in args.periods.split(",") if period]
    aligned = aligned_runs(aligned_default(link["period_ns"]) if args.aligned is None else args.aligned)
    jobs = [(test, period, seed, None) for period in periods for test in TESTS for seed in range(1, args.seeds + 1)]
    jobs += [("reset_withdraw_slow", period, seed, phase) for period, phase in aligned
             for seed in range(1, args.aligned_seeds + 1)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: (job[3],) + run(binary, os.path.join(out, "logs"), link_period, *job),
                                jobs))

    # Summary by fabric clock and test
    report = [f"RTL {name}, seeds 1 to {args.seeds} (edge-aligned runs 1 to {args.aligned_seeds}), +withdraw_first=0, "
              f"+period_ns={link_period} (link clock {simulated_link_ps(link['period_ns'])} ps in simulation)"]
    groups = [(test, period, None) for period in periods for test in TESTS]
    groups += [("reset_withdraw_slow", period, phase) for period, phase in aligned]
    for test, period, phase in groups:
        rows = [r[1:] for r in results if r[1] == test and r[2] == period and r[0] == phase]
        passed = sum(1 for r in rows if r[3] == "pass")
        where = "" if phase is None else f", rising fabric edges {phase} ns after link edges"
        report.append(f"{float(period):7.3f} ns  {test:20s}  {passed} of {len(rows)} pass{where}")
        for _, _, seed, verdict, text in rows:
            report.append(f"    seed {seed}: {verdict}  {text}")
    text = "\n".join(report)
    print(text)
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write(text + "\n")

    if any(r[4] == "error" for r in results):
        return 2
    return 0 if all(r[4] == "pass" for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
