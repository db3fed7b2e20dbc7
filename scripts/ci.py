#!/usr/bin/env python3
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

LOGS = Path("build/ci/logs")
STEP_LIMIT_S = 1800
MAKE_SETTINGS = ["THREADS=4", "LAYOUT_THREADS=4", "EQUIVALENCE_BUDGET_S=1200"]

# STEPS
# The first steps run alone, since every lane reads what they write. Each lane
# then runs its steps in order, and the lanes run side by side. A step is a
# make target; a failed step fails CI, and the steps after it still run.
FIRST = [("patched sources of the base levels", "pready-src")]
LANES = [
    [
        ("generated files", "ci-generated"),
        ("register setup check on run r27's ECO top", "own-register-setup-fault"),
        ("flow of dcn_tile", "ci-flow-dcn_tile"),
        ("layout checks of dcn_tile", "ci-layout-dcn_tile"),
        ("constraint matches of dcn_tile", "ci-constraints-dcn_tile"),
        ("floorplan and scan targets of dcn_tile", "ci-floorplan-dcn_tile"),
        ("equivalence of placed dcn_tile", "equivalence-place-dcn_tile"),
        ("early sign-off of dcn_tile", "ci-early-dcn_tile"),
        ("early sign-off of dcn_offset", "ci-early-dcn_offset"),
        ("early sign-off of dcn_top", "ci-early-dcn_top"),
    ],
    [("sign-off of dcn_tile", "ci-signoff-dcn_tile")],
    [("sign-off of dcn_offset", "ci-signoff-dcn_offset")],
    [("sign-off of dcn_top", "ci-signoff-dcn_top")],
]

results = []
printing = threading.Lock()


def run_step(name, target):
    log = LOGS / f"{target}.log"
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(["make", "--no-print-directory", target, *MAKE_SETTINGS],
                                   stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=STEP_LIMIT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            out.write(f"\nstopped after {STEP_LIMIT_S} s\n")
            status = "time-out"
    seconds = time.monotonic() - start
    passed = status == 0
    with printing:
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {seconds:.0f} s, {log}", flush=True)
        if not passed:
            # The log's misses, without the lines that passed or that count
            lines = [line for line in log.read_text(errors="replace").splitlines()
                     if not re.search(r"\bPASS\b|^\s*\d+ passed, \d+ failed", line)]
            for line in lines[-20:]:
                print(f"    {line}")
            print(f"    exit {status}", flush=True)


def run_lane(steps):
    for name, target in steps:
        run_step(name, target)


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    run_lane(FIRST)
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    failed = results.count(False)
    expected = len(FIRST) + sum(len(lane) for lane in LANES)
    if len(results) != expected:
        print(f"{expected - len(results)} steps did not report")
        failed += expected - len(results)
    print(f"CI took {time.monotonic() - start:.0f} s")
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
