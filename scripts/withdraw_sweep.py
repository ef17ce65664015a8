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

TESTS = ["reset_overlap_slow", "reset_withdraw_slow"]
PERIODS_NS = ["10", "8", "6.667", "3.333"]
LINK_PERIOD_NS = "0.6666"
CELL_MODELS = ["tb/cells/ao22x1.sv", "tb/cells/icgx1.sv", "tb/macros/fakeregfile_128x64.sv",
               "tb/macros/fakeregfile_64x64.sv"]
RUN_TIMEOUT_S = 900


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


def run(binary, log_dir, test, period, seed):
    log = os.path.join(log_dir, f"{test}_{period}ns_seed{seed}.log")
    command = [binary, f"+verilator+seed+{seed}", f"+test={test}", f"+seed={seed}", f"+slow_fab_ns={period}",
               "+withdraw_first=0", "+verilator+rand+reset+2", f"+period_ns={LINK_PERIOD_NS}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return test, period, seed, "error", f"no end within {RUN_TIMEOUT_S} s"
    lines = open(log, errors="replace").read().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        step = re.search(r"BENCH FAIL (second rst_link_n \d+ link cycles|rst_link_n [\d.]+ ns after rst_fab_n)",
                         failures[0])
        return test, period, seed, "fail", step.group(1) if step else failures[0][:120]
    if status == 0 and "BENCH PASS" in lines:
        end = [line for line in lines if "the flush ended within" in line]
        return test, period, seed, "pass", end[0].split("] ", 1)[1] if end else ""
    return test, period, seed, "error", f"exit status {status} without a bench verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=".", help="folder with the bench, design.json and rtl/ (the ECO's patched copy)")
    parser.add_argument("--rtl", help="git revision of the project whose rtl/ is swept (default: the source's rtl/)")
    parser.add_argument("--out", default="build/withdraw_sweep", help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and runs at a time")
    parser.add_argument("--seeds", type=int, default=6, help="seeds 1 to N")
    parser.add_argument("--periods", default=",".join(PERIODS_NS), help="fabric clock periods in ns")
    args = parser.parse_args()

    name = args.rtl if args.rtl else "source"
    out = os.path.abspath(os.path.join(args.out, re.sub(r"[^\w.-]", "_", name)))
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    rtl_dir = export_rtl(args.rtl, out) if args.rtl else "rtl"
    os.chdir(args.source)
    with open("design.json") as stream:
        design = json.load(stream)
    binary = build(design, rtl_dir, out, args.jobs)

    periods = args.periods.split(",")
    jobs = [(test, period, seed) for period in periods for test in TESTS for seed in range(1, args.seeds + 1)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(binary, os.path.join(out, "logs"), *job), jobs))

    # Summary by fabric clock and test
    report = [f"RTL {name}, seeds 1 to {args.seeds}, +withdraw_first=0"]
    for period in periods:
        for test in TESTS:
            rows = [r for r in results if r[0] == test and r[1] == period]
            passed = sum(1 for r in rows if r[3] == "pass")
            report.append(f"{float(period):7.3f} ns  {test:20s}  {passed} of {len(rows)} pass")
            for _, _, seed, verdict, text in rows:
                report.append(f"    seed {seed}: {verdict}  {text}")
    text = "\n".join(report)
    print(text)
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write(text + "\n")

    if any(r[3] == "error" for r in results):
        return 2
    return 0 if all(r[3] == "pass" for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
