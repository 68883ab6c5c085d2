#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_random_start.py  Short top-level scenario from random start values
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tb" / "top"))
import run_top  # noqa: E402

# Seed 7 is the one that the top-level runner uses for every scenario
SEEDS = [1, 2, 3, 4, 5, 6, 8, 9]
SCENARIO = "short"
TOP = "tb_random_start"
TABLE_LINE = re.compile(r"^tb_random_start: (\d+) table checks, (\d+) entries differ", re.M)


def fail(message):
    print(f"run_random_start: FAIL {message}")
    sys.exit(1)


def build(folder, log, jobs):
    """The top-level testbench under tb_random_start, with random start values."""
    wrapper = ROOT / "tb" / "random_start" / "tb_random_start.sv"
    if not wrapper.is_file():
        fail(f"{wrapper} is missing")
    sources = run_top.rtl_sources() + run_top.primitive_sources() + run_top.testbench_sources() + [wrapper]
    flags = list(run_top.VERILATOR_FLAGS)
    if "--top-module" not in flags or "--x-initial" not in flags:
        fail("the top-level Verilator flags no longer name a top module and --x-initial")
    flags[flags.index("--top-module") + 1] = TOP
    flags += ["-j", str(jobs)]

    binary = folder / "obj_dir" / f"V{TOP}"
    stamp = run_top.digest(sources, " ".join(flags))
    if binary.is_file() and (folder / "stamp").is_file() and (folder / "stamp").read_text() == stamp:
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stamp").unlink(missing_ok=True)
    command = (["verilator"] + flags + ["--Mdir", folder / "obj_dir", "-o", f"V{TOP}",
                                        "-I" + str(ROOT / "tb" / "top")] + sources)
    if run_top.run(command, log, limit=3600) != 0 or not binary.is_file():
        fail("verilator build failed, see " + str(log))
    (folder / "stamp").write_text(stamp)
    return binary


def run_seed(binary, build_folder, seed):
    model_set, plusargs, limit_us, wall_limit, _ = run_top.SCENARIOS[SCENARIO]
    folder = build_folder / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "verilator.log"
    log.write_text("")
    stimulus = run_top.stimulus_folder(model_set, build_folder, log)
    command = [binary] + plusargs + [f"+stimulus={stimulus}/", f"+scenario={SCENARIO}",
                                     f"+limit_us={limit_us}", f"+results={folder}/",
                                     "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    code, verdicts, seconds = run_top.simulate(command, log, wall_limit)
    text = log.read_text(errors="replace")
    tables = TABLE_LINE.findall(text)
    checks, differences = (int(tables[-1][0]), int(tables[-1][1])) if tables else (0, -1)
    verdict = verdicts[-1] if verdicts else "no verdict"
    good = code == 0 and verdicts == ["PASS"] and checks > 0 and differences == 0
    table_text = f"{checks} table checks, {differences} entries differ" if tables else "no table line"
    report = (f"run_random_start: {SCENARIO} seed {seed:<3d} {'PASS' if good else 'FAIL'} "
              f"(exit {code}, verdict {verdict}, {table_text}, {seconds:.0f} s, log {log})")
    if not good:
        report += "\n" + run_top.tail(log, 20)
    return good, report


def main():
    parser = argparse.ArgumentParser(description="Short top-level scenario from random start values")
    parser.add_argument("--build", default="build/random_start")
    parser.add_argument("--seeds", default=",".join(str(seed) for seed in SEEDS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--parallel", type=int, default=2, help="seeds run side by side")
    args = parser.parse_args()

    seeds = [int(seed) for seed in args.seeds.split(",") if seed.strip()]
    if not seeds:
        fail("no seed given")
    build_folder = Path(args.build).resolve()
    build_folder.mkdir(parents=True, exist_ok=True)
    log = build_folder / "build.log"
    log.write_text("")
    binary = build(build_folder / "verilator", log, args.jobs)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        results = list(pool.map(lambda seed: run_seed(binary, build_folder, seed), seeds))
    for good, report in results:
        print(report, flush=True)
    failures = sum(1 for good, _ in results if not good)
    print(f"run_random_start: {len(seeds) - failures} of {len(seeds)} seeds pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
