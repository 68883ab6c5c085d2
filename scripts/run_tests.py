#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_tests.py  Run every test suite side by side
# -----------------------------------------------------------------------------
import argparse
import os
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name, command ({build} is the suite's own build folder), time limit in s
SUITES = [
    ("model",         "python3 -m pytest -q model/tests",                          900),
    ("primitives",    "python3 tb/primitives/test/run_tests.py --build {build}",     600),
    ("clock_reset",   "python3 tb/top_smoke/run_smoke.py --build {build}",           900),
    ("control",       "bash tb/control/run.sh {build}",                              900),
    ("link",          "bash tb/link/run.sh {build}",                                 1200),
    ("correct_group", "bash tb/correct_group/run.sh {build}",                        900),
    ("builder",       "bash tb/builder/run_tests.sh {build}",                        1200),
    ("estimate",      "bash tb/estimate/run.sh {build}",                             1200),
    ("output",        "OUTPUT_TB_BUILD={build} bash tb/output/run.sh",               1200),
    ("fifo",          "bash tb/fifo/run.sh {build}",                                 900),
    ("crossings",     "python3 scripts/flow/check_crossings.py --selftest",          300),
    ("top_selftest",  "python3 tb/top/run_top.py --selftest --build {build}",        900),
    ("top_short",     "python3 tb/top/run_top.py --scenario short --build {build}",  1500),
    ("top_resets",    "python3 tb/top/run_top.py --scenario resets --build {build}", 1500),
    ("top_quiet",     "python3 tb/top/run_top.py --scenario quiet_resets --build {build}", 900),
    ("random_start",  "python3 tb/random_start/run_random_start.py --seeds 3,9 --jobs 2 --build {build}",
     1500),
]


def known_misses():
    """Suites listed in tests/known_misses.tsv, with their reasons."""
    misses = {}
    table = ROOT / "tests" / "known_misses.tsv"
    for line in table.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, reason = line.split("\t", 1)
        misses[name] = reason
    return misses


def run_suite(suite, build):
    name, command, limit = suite
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "suite.log"
    began = time.time()
    with open(log, "w") as out:
        # Own process group, so a time-out also ends the simulators the shell started
        process = subprocess.Popen(command.format(build=folder), shell=True, cwd=ROOT,
                                   stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            out.write(f"\nrun_tests: time-out after {limit} s\n")
            code = 124
    return name, code, time.time() - began, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/test")
    parser.add_argument("--only", default="", help="comma-separated suite names")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    misses = known_misses()
    for name in misses:
        if name not in [suite[0] for suite in SUITES]:
            sys.exit(f"run_tests: known miss {name} names no suite")
    chosen = [suite for suite in SUITES if not args.only or suite[0] in args.only.split(",")]
    if not chosen:
        sys.exit("run_tests: no suite chosen")

    build = Path(args.build).resolve()
    os.environ.setdefault("TMPDIR", "/tmp")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda suite: run_suite(suite, build), chosen))

    passed = failed = missed = 0
    for name, code, seconds, log in results:
        if code == 0 and name in misses:
            verdict = "FAIL (passes, but is listed as a known miss: remove it)"
            failed += 1
        elif code == 0:
            verdict = "pass"
            passed += 1
        elif name in misses:
            verdict = f"known miss: {misses[name]}"
            missed += 1
        else:
            verdict = f"FAIL (exit {code})"
            failed += 1
        print(f"{name:14s} {seconds:6.0f} s  {verdict}")
        if code != 0:
            lines = log.read_text(errors="replace").splitlines()
            print("\n".join("    " + line for line in lines[-15:]))

    print(f"known misses that failed as listed: {missed}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
