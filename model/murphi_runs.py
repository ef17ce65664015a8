#!/usr/bin/env python3
"""Run the Murphi models under rumur, in the design configuration and with each rule switched off.

A run expected to pass that fails is a miss of the design or the model, and the script exits 1
unless the open items (--pending) list it under model_NAME. A listed run that comes out as
expected is an error too, since its row must go.
With --cases, the counterexamples of the runs in CASES are written there, found by one thread
so that the same trace comes out every time.
"""

import argparse
import concurrent.futures
import math
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent
LINK = ROOT / "murphi" / "link_protocol.m"
REMAP = ROOT / "murphi" / "id_remap.m"
FLUSH = ROOT / "murphi" / "flush_handshake.m"


def clocks(link_period, fab_period):
    """Clock constants in ticks. The edges repeat after the least common multiple of the periods,
    and the fabric edges fall on every offset from the link edges that is a multiple of the
    greatest common divisor, so that many start phases cover every phase relation."""
    return {"LINK_PERIOD": link_period, "FAB_PERIOD": fab_period,
            "HYPER": math.lcm(link_period, fab_period), "PHASES": math.gcd(link_period, fab_period)}


# fabric clocks other than 1.2 GHz, link clock at 1.5 GHz, in ticks of 1/6 ns
FAB_300MHZ = clocks(4, 20)
FAB_200MHZ = clocks(4, 30)
FAB_150MHZ = clocks(4, 40)
FAB_125MHZ = clocks(4, 48)
FAB_100MHZ = clocks(4, 60)

# The 1.6 GHz grade, in ticks of 1/4.8 ns (208.3 ps): the link clock every 3 ticks. 125 MHz
# (38.4 ticks) falls between ticks and has no run.
GRADE_1200MHZ = clocks(3, 4)
GRADE_300MHZ = clocks(3, 16)
GRADE_200MHZ = clocks(3, 24)
GRADE_150MHZ = clocks(3, 32)
GRADE_100MHZ = clocks(3, 48)

NO_SKEW = {"SKEW": "false"}
NO_SETTLE_CHECK = {"SETTLE_CHECK": "false"}
NO_CHECKS = {"SETTLE_CHECK": "false", "CLEAR_CHECK": "false"}
STOP_AT_HANG = {**NO_CHECKS, "HANG_CHECK": "true"}
ECHO = {"ECHO_WAIT": "true"}
ECHO_ONE_CYCLE = {"ECHO_WAIT": "true", "ECHO_TWO_CYCLES": "false"}
UNDRAINED = "link side clears for a request that the fabric side has not drained for"
HANG = 'liveness property "both sides come up" violated'
DRAIN_HANG = 'invariant "fabric side waits in FLUSH_DRAIN with the link up" failed'
# the rules of link_ctrl before the restart in INIT and the settle wait on a restart
OLD_RULES = {"RESTART_IN_INIT": "false", "SETTLE_ON_RESTART": "false"}

# name, model, constant overrides, expected result ("pass" or a message the verifier must print)
RUNS = [
    ("link_oneway", LINK, {"NMSG0": 2, "NMSG1": 0, "RESETS": 1}, "pass"),
    ("link_twoway", LINK, {"NMSG0": 1, "NMSG1": 1, "RESETS": 0}, "pass"),
    ("link_resets", LINK, {"NMSG0": 1, "NMSG1": 0, "RESETS": 3}, "pass"),
    ("remap_depth3", REMAP, {"DEPTH": 3}, "pass"),
    ("remap_depth2", REMAP, {"DEPTH": 2}, "pass"),
    ("flush_design", FLUSH, {}, "pass"),
    ("flush_design_no_skew", FLUSH, NO_SKEW, "pass"),
    ("flush_design_resets3", FLUSH, {"RESETS": 3}, "pass"),
    ("flush_design_300mhz", FLUSH, FAB_300MHZ, "pass"),
    ("flush_design_200mhz", FLUSH, FAB_200MHZ, "pass"),
    # the rules before the restart in INIT and the settle wait on a restart: with the
    # synchronized fabric reset at its minimum of 2 cycles, a request raised on a fabric
    # restart has no settle wait and can take the acknowledge that the fabric side gives its
    # old request out of reset; with a 3-cycle reset, the skew of the synchronizer lets
    # FLUSH_RELEASE start INIT on a fallen acknowledge before the restart of the same fabric
    # edge shows; without skew and with a 3-cycle reset they pass
    ("flush_old_rules", FLUSH, OLD_RULES,
     "link side clears for a request that the fabric side has not drained for"),
    ("flush_old_rules_no_skew", FLUSH, {**OLD_RULES, **NO_SKEW},
     "link side clears for a request that the fabric side has not drained for"),
    ("flush_old_rules_reset3", FLUSH, {**OLD_RULES, "RESET_EDGES": 3},
     'liveness property "both sides come up" violated'),
    ("flush_old_rules_no_skew_reset3", FLUSH, {**OLD_RULES, **NO_SKEW, "RESET_EDGES": 3}, "pass"),
    # each rule of the design removed once, so that every check is seen to fail
    ("link_no_down_hold", LINK, {"NMSG0": 2, "NMSG1": 0, "RESETS": 1, "TIMED_FLUSH": "false"},
     "ACK beyond the flits sent"),
    ("link_no_idle_ctrl", LINK, {"NMSG0": 2, "NMSG1": 0, "RESETS": 0, "IDLE_CTRL": "false"},
     'liveness property "session completes" violated'),
    ("remap_old_excl_id", REMAP, {"NEW_EXCL_ID": "false"}, "two far IDs share one exclusive local ID"),
    ("remap_no_excl_wait", REMAP, {"EXCL_BLOCKS": "false"},
     "responses of one far ID returned out of request order"),
    ("remap_no_forward", REMAP, {"FORWARD": "false"}, 'invariant "one normal entry per far ID" failed'),
    ("remap_hit_keeps_valid", REMAP, {"HIT_SETS_VALID": "false"},
     'invariant "every outstanding request owned by one entry with its far ID" failed'),
    ("flush_no_settle_wait", FLUSH, {"SETTLE_WAIT": "false"},
     "link side clears for a request that the fabric side has not drained for"),
    ("flush_no_restart_in_flush", FLUSH, {"RESTART_IN_FLUSH": "false"},
     'liveness property "both sides come up" violated'),
    ("flush_no_restart_in_init", FLUSH, {"RESTART_IN_INIT": "false"},
     'liveness property "both sides come up" violated'),
    ("flush_no_settle_on_restart", FLUSH, {"SETTLE_ON_RESTART": "false"},
     "link side clears for a request that the fabric side has not drained for"),
    # without a second reset no request is withdrawn, so the cover property must fail
    ("flush_design_no_resets", FLUSH, {"RESETS": 0},
     'cover "request withdrawn after the fabric side saw it" not hit'),
    # below the fabric clock range of the settle wait
    ("flush_design_150mhz", FLUSH, FAB_150MHZ,
     "request after the settle wait with an acknowledge of an earlier request possible"),
    # Below that range a request withdrawn by rst_link_n after the fabric side saw it is
    # acknowledged after the settle wait. The link side takes that acknowledge for its new
    # request, and the fabric side can then take the new request for one it has not drained
    # for and wait in FLUSH_DRAIN with the link up. The settle-wait check is off, so that
    # the runs go on to the clear, and with both checks off to the hang, which the last run
    # stops at so that its trace shows the whole sequence.
    ("flush_design_150mhz_clear", FLUSH, {**FAB_150MHZ, **NO_SETTLE_CHECK}, UNDRAINED),
    ("flush_design_125mhz", FLUSH, {**FAB_125MHZ, **NO_SETTLE_CHECK}, UNDRAINED),
    ("flush_design_100mhz", FLUSH, {**FAB_100MHZ, **NO_SETTLE_CHECK}, UNDRAINED),
    ("flush_design_125mhz_hang", FLUSH, {**FAB_125MHZ, **NO_CHECKS}, HANG),
    ("flush_design_100mhz_hang", FLUSH, {**FAB_100MHZ, **STOP_AT_HANG}, DRAIN_HANG),
    # the echo wait, at every fabric clock from 1.2 GHz down to 100 MHz
    ("flush_echo_1200mhz", FLUSH, ECHO, "pass"),
    ("flush_echo_300mhz", FLUSH, {**FAB_300MHZ, **ECHO}, "pass"),
    ("flush_echo_200mhz", FLUSH, {**FAB_200MHZ, **ECHO}, "pass"),
    ("flush_echo_150mhz", FLUSH, {**FAB_150MHZ, **ECHO}, "pass"),
    ("flush_echo_125mhz", FLUSH, {**FAB_125MHZ, **ECHO}, "pass"),
    ("flush_echo_100mhz", FLUSH, {**FAB_100MHZ, **ECHO}, "pass"),
    # The echo wait on one link cycle: on the fabric edge that raises fab_ack and drops
    # fab_req_seen, the echo bit can resolve a link cycle before the acknowledge bit, and
    # the request goes out on that one cycle with both low.
    ("flush_echo_one_cycle_1200mhz", FLUSH, ECHO_ONE_CYCLE, "pass"),
    ("flush_echo_one_cycle_150mhz", FLUSH, {**FAB_150MHZ, **ECHO_ONE_CYCLE, **NO_SETTLE_CHECK},
     UNDRAINED),
    ("flush_echo_one_cycle_125mhz", FLUSH, {**FAB_125MHZ, **ECHO_ONE_CYCLE, **NO_SETTLE_CHECK},
     UNDRAINED),
    ("flush_echo_one_cycle_100mhz", FLUSH, {**FAB_100MHZ, **ECHO_ONE_CYCLE, **NO_SETTLE_CHECK},
     UNDRAINED),
    # The 1.6 GHz grade, with the echo wait (release 1.2's rules). At 100 MHz the 16-cycle count
    # (10.0 ns) is one fabric period, so the withdrawn request can still be in the fabric side's
    # first synchronizer flop when the echo has read low twice. The settle wait's check then
    # fails, with or without skew, and this run is a listed miss. With that check off, the clear
    # check and the liveness property hold.
    ("flush_echo_1200mhz_link1600", FLUSH, {**GRADE_1200MHZ, **ECHO}, "pass"),
    ("flush_echo_300mhz_link1600", FLUSH, {**GRADE_300MHZ, **ECHO}, "pass"),
    ("flush_echo_200mhz_link1600", FLUSH, {**GRADE_200MHZ, **ECHO}, "pass"),
    ("flush_echo_150mhz_link1600", FLUSH, {**GRADE_150MHZ, **ECHO}, "pass"),
    ("flush_echo_100mhz_link1600", FLUSH, {**GRADE_100MHZ, **ECHO}, "pass"),
    ("flush_echo_100mhz_clear_link1600", FLUSH, {**GRADE_100MHZ, **ECHO, **NO_SETTLE_CHECK}, "pass"),
    # The grade with the released rules. The 16-cycle count is two fabric periods at 200 MHz
    # (at 1.5 GHz it is 10.7 ns against 10 ns), so they fail there too, down to the clear.
    ("flush_design_link1600", FLUSH, GRADE_1200MHZ, "pass"),
    ("flush_design_300mhz_link1600", FLUSH, GRADE_300MHZ, "pass"),
    ("flush_design_200mhz_link1600", FLUSH, GRADE_200MHZ,
     "request after the settle wait with an acknowledge of an earlier request possible"),
    ("flush_design_200mhz_clear_link1600", FLUSH, {**GRADE_200MHZ, **NO_SETTLE_CHECK}, UNDRAINED),
    ("flush_design_150mhz_link1600", FLUSH, GRADE_150MHZ,
     "request after the settle wait with an acknowledge of an earlier request possible"),
    ("flush_design_150mhz_clear_link1600", FLUSH, {**GRADE_150MHZ, **NO_SETTLE_CHECK}, UNDRAINED),
    ("flush_design_100mhz_link1600", FLUSH, {**GRADE_100MHZ, **NO_SETTLE_CHECK}, UNDRAINED),
    ("flush_design_100mhz_hang_link1600", FLUSH, {**GRADE_100MHZ, **STOP_AT_HANG}, DRAIN_HANG),
    # the grade with the echo wait on one link cycle
    ("flush_echo_one_cycle_1200mhz_link1600", FLUSH, {**GRADE_1200MHZ, **ECHO_ONE_CYCLE}, "pass"),
    ("flush_echo_one_cycle_150mhz_link1600", FLUSH, {**GRADE_150MHZ, **ECHO_ONE_CYCLE, **NO_SETTLE_CHECK},
     UNDRAINED),
    ("flush_echo_one_cycle_100mhz_link1600", FLUSH, {**GRADE_100MHZ, **ECHO_ONE_CYCLE, **NO_SETTLE_CHECK},
     UNDRAINED),
]

# runs whose counterexample is kept as a test case
CASES = {
    "flush_design_150mhz_clear": "model_flush_withdrawn_150mhz.txt",
    "flush_design_125mhz": "model_flush_withdrawn_125mhz.txt",
    "flush_design_100mhz": "model_flush_withdrawn_100mhz.txt",
    "flush_design_100mhz_hang": "model_flush_withdrawn_100mhz_hang.txt",
    "flush_echo_one_cycle_100mhz": "model_flush_withdrawn_one_cycle_100mhz.txt",
}


def configure(source, overrides):
    text = source.read_text()
    for name, value in overrides.items():
        text, count = re.subn(rf"^  {name}: .*;$", f"  {name}: {value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found in {source.name}")
    return text


def write_case(name, output, cases):
    start = re.search(r"^The following is the error trace|^\s*liveness property .* violated:", output,
                      flags=re.M)
    end = output.find("\n=====", start.start()) if start else -1
    if end < 0:
        raise SystemExit(f"{name}: no counterexample to write")
    header = (f"# Counterexample of model run {name}, the verifier's trace as written by "
              f"model/murphi_runs.py --cases.\n")
    (cases / CASES[name]).write_text(header + output[start.start():end].strip() + "\n")


def run(name, source, overrides, expected, build, threads, limit, cases=None):
    model = build / f"{name}.m"
    model.write_text(configure(source, overrides))
    c_file = build / f"{name}.c"
    binary = build / name
    log = build / f"{name}.log"

    # the liveness property covers deadlock, and a finished session is quiet without idle flits
    deadlock = "stuck" if expected == "pass" else "off"
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", deadlock,
                    "--counterexample-trace", "diff", "--output", str(c_file), str(model)],
                   check=True, capture_output=True)
    subprocess.run(["gcc", "-std=c11", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"],
                   check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=limit)
        output = result.stdout + result.stderr
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        timed_out = True
    seconds = time.monotonic() - start
    log.write_text(output)

    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    summary = f"{states.group(1)} states" if states else "no state count"
    found = re.search(r"error trace for the error:\s*\n\s*(.+)|(liveness property \".*\" violated):",
                      output)
    if found:
        trace = output[found.end():]
        steps = len(re.findall(r"^(?:Startstate|Rule) .* fired\.$", trace, flags=re.M))
        ticks = len(re.findall(r'^Rule "tick".* fired\.$', trace, flags=re.M))
        message = (found.group(1) or found.group(2)).strip()
        if expected not in message:
            summary += f", error '{message}'"
        summary += f", counterexample of {steps} steps" + (f" ({ticks} ticks)" if ticks else "")
    if timed_out:
        return False, f"{name}: timed out after {limit} s ({summary})"
    if expected == "pass":
        ok = "No error found." in output and result.returncode == 0
    else:
        ok = expected in output
    if ok and cases is not None and name in CASES:
        write_case(name, output, cases)
    verdict = "ok" if ok else "FAILED"
    want = "no error" if expected == "pass" else f"error '{expected}'"
    return ok, f"{name}: {verdict}, expected {want}, {summary}, {seconds:.1f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--threads", type=int, default=1, help="threads of each run")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--cases", help="folder for the counterexamples of the runs in CASES")
    parser.add_argument("--limit", type=int, default=600, help="seconds per run")
    parser.add_argument("--pending", help="open items file; a miss listed there as model_NAME is reported, not failed")
    parser.add_argument("names", nargs="*", help="runs to do, all by default")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    selected = [r for r in RUNS if not args.names or r[0] in args.names]
    if args.names and len(selected) != len(args.names):
        raise SystemExit("unknown run name")

    cases = None
    if args.cases:
        cases = pathlib.Path(args.cases)
        selected = [r for r in selected if r[0] in CASES]

    listed = set()
    if args.pending:
        with open(args.pending) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#") and line.split()[0].startswith("model_"):
                    listed.add(line.split()[0][len("model_"):])
        unknown = listed - {entry[0] for entry in RUNS}
        if unknown:
            raise SystemExit(f"{args.pending} lists runs that do not exist: {sorted(unknown)}")

    # The liveness check runs on one thread whatever --threads says, so runs go in parallel.
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, *entry, build, 1 if cases else args.threads, args.limit, cases)
                   for entry in selected]
        for future in concurrent.futures.as_completed(futures):
            ok, line = future.result()
            name = line.split(":", 1)[0]
            if name in listed and not ok:
                line += f" (listed as model_{name} in {args.pending})"
                ok = True
            elif name in listed:
                line += f", but listed as model_{name} in {args.pending}: remove the row"
                ok = False
            print(line, flush=True)
            failures += not ok
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
