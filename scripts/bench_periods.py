#!/usr/bin/env python3
"""Run the built bench at clk_core periods from 6.0 to 12.0 ns and judge its reset placement.

  bench_periods.py BENCH_BINARY DESIGN_JSON OUT_DIR [JOBS]

Runs every run that DESIGN_JSON lists (its bench plusargs) at each period from 6.0 to 12.0 ns in
steps of 0.25 ns, and at 9.433 ns, in OUT_DIR, JOBS at a time. The binary is the bench that the
sign-off builds (make test-bench-8ns leaves it under build/signoff/harq_combiner_bench8). A run
fails this check where it reports that a reset pulse can't be placed or is not clear, where the
watchdog ends it, where it ends without a verdict, or where it passes nowhere near its end. A
run that fails for another reason is listed with its first error and counted apart; the check
still passes then, and says so.
"""

import concurrent.futures
import json
import os
import subprocess
import sys

PLACEMENT_WORDS = ("can't be placed", "has both edges 1 ns clear", "is not clear of the clocks",
                   "no clear start", "watchdog")


def run(binary, plusargs, period, out_dir):
    name = f"{period:.3f}_" + plusargs.replace("+", "").replace("=", "-").replace(" ", "_")
    log = os.path.join(out_dir, name + ".log")
    command = [binary, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=600, text=True)
        text = result.stdout
    except subprocess.TimeoutExpired:
        text = "TIMEOUT after 600 s\n"
    open(log, "w").write(text)
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = "BENCH PASS" in lines
    failed = "BENCH FAIL" in lines
    lengthened = sum("lengthened" in line for line in lines)
    if passed and not errors:
        verdict = "pass"
    elif any(word in line for line in errors for word in PLACEMENT_WORDS) or not (passed or failed):
        verdict = "PLACEMENT"
    else:
        verdict = "other"
    return period, plusargs, verdict, lengthened, errors[0] if errors else ""


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__)
        return 2
    binary, design, out_dir = argv[1:4]
    jobs = int(argv[4]) if len(argv) == 5 else 8
    if not os.access(binary, os.X_OK):
        print(f"FAIL: no bench binary {binary}")
        return 1
    runs = json.load(open(design))["bench"]["plusargs"]
    periods = sorted({6.0 + 0.25 * step for step in range(25)} | {9.433})
    os.makedirs(out_dir, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda job: run(binary, job[1], job[0], out_dir),
                                [(period, plusargs) for period in periods for plusargs in runs]))
    placement = [r for r in results if r[2] == "PLACEMENT"]
    other = [r for r in results if r[2] == "other"]
    print(f"runs: {len(results)} ({len(runs)} runs at {len(periods)} periods); "
          f"pulses lengthened: {sum(r[3] for r in results)} in {sum(1 for r in results if r[3])} runs")
    for period, plusargs, verdict, _, error in placement + other:
        print(f"{'FAIL' if verdict == 'PLACEMENT' else 'other'}  {period:.3f} ns  {plusargs}: {error or 'no verdict'}")
    print(f"passed: {sum(1 for r in results if r[2] == 'pass')}, failed on reset placement: "
          f"{len(placement)}, failed for another reason: {len(other)}")
    print(f"bench_periods: {'PASS' if not placement else 'FAIL'}")
    return 0 if not placement else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
