#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_top.py  Build and run the top-level testbench
# -----------------------------------------------------------------------------
import argparse
import bisect
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Scenario: model stimulus set, plusargs of the testbench, simulated time
# limit (us), wall-clock limit (s) and the checks made on its results
BOUND_US = 20.0
RELEASE_ZERO = "+zero_us=1000"
SCENARIOS = {
    "short":     ("short",     ["+stall_per_mille=50", "+reject_per_mille=150"], 2000, 1500, {}),
    "resets":    ("resets",    ["+stall_per_mille=20", "+reject_per_mille=50", "+resets=1"],
                  3000, 1500, {}),
    "steady":    ("steady",    ["+stall_per_mille=20", "+reject_per_mille=20", RELEASE_ZERO],
                  3300, 7200, {"bound": True, "warm_up_us": 100.0}),
    "burst":     ("burst",     ["+stall_per_mille=0", RELEASE_ZERO], 2400, 5400,
                  {"burst": (100.0, 200.0)}),
    "stall":     ("stall",     ["+stall_per_mille=0", "+reject_per_mille=20", "+capture=1", RELEASE_ZERO],
                  17000, 43200, {"bound": True, "stall": True}),
    "stall_short": ("stall_short", ["+stall_per_mille=0", "+reject_per_mille=20", "+capture=1", RELEASE_ZERO],
                    8000, 14400, {"bound": True, "stall": True, "stalled_minimum": 4000}),
    "ref_loss":  ("ref_loss",  ["+stall_per_mille=20", "+reject_per_mille=20", "+faults=1", "+traced=1",
                                "+flush_us=1500", RELEASE_ZERO],
                  4800, 14400, {"bound": True, "reference": True, "traced": True}),
    "retrain":   ("retrain",   ["+stall_per_mille=20", "+reject_per_mille=20", "+faults=1", "+traced=1",
                                RELEASE_ZERO],
                  2600, 5400, {"bound": True, "traced": True}),
    "silence":   ("silence",   ["+stall_per_mille=20", "+reject_per_mille=20", RELEASE_ZERO],
                  2200, 3600, {"bound": True}),
    "errors":    ("errors",    ["+stall_per_mille=20", "+reject_per_mille=20", RELEASE_ZERO],
                  2400, 5400, {"bound": True}),
    "access":    ("access",    ["+stall_per_mille=20", "+reject_per_mille=300", "+access=1", "+zero_us=1400"],
                  2600, 5400, {"bound": True}),
    "ref_reset": ("ref_reset", ["+stall_per_mille=20", "+reject_per_mille=20", "+resets=1",
                                "+reset_domains=1", "+reset_first_us=200", "+traced=1", RELEASE_ZERO],
                  2600, 5400, {"reference": True, "traced": True}),
    "sync_loss": ("sync_loss", ["+stall_per_mille=20", "+reject_per_mille=20", "+traced=1", "+flush_us=200",
                                RELEASE_ZERO],
                  2400, 5400, {"bound": True, "reference": True, "traced": True}),
    "quiet_resets": ("quiet_resets", ["+stall_per_mille=20", "+reject_per_mille=300", "+reject_limit=13",
                                      "+quiet_resets=1", "+zero_us=300"], 1200, 1500, {}),
    "sync_down": ("sync_down", ["+stall_per_mille=20", "+reject_per_mille=20", "+faults=1", "+traced=1",
                                RELEASE_ZERO],
                  2800, 5400, {"bound": True, "reference": True, "traced": True, "down_tile": 12}),
    "down_loss": ("down_loss", ["+stall_per_mille=20", "+reject_per_mille=20", "+faults=1", "+traced=1",
                                RELEASE_ZERO],
                  2800, 5400, {"bound": True, "reference": True, "traced": True, "down_tile": 9}),
    "reset_down": ("reset_down", ["+stall_per_mille=20", "+reject_per_mille=20", "+faults=1", "+traced=1",
                                  "+resets=1", "+reset_domains=1", "+reset_first_us=130", RELEASE_ZERO],
                   2900, 5400, {"bound": True, "reference": True, "traced": True, "down_tile": 5,
                                "holdover_singles": 10, "window_rewrite": True}),
    "sync_busy": ("sync_busy", ["+stall_per_mille=20", "+reject_per_mille=20", "+faults=1", "+traced=1",
                                RELEASE_ZERO],
                  2900, 5400, {"bound": True, "reference": True, "traced": True, "down_tile": 5,
                               "holdover_singles": 10, "quiet_tiles": (4, 6, 7)}),
}
# Oscillator offset (ppm of period against simulation time, TB_OSC_PPM) of
# the scenarios that do not run at -35. The reference runs at +15, so the
# positive values put osc_25 49.9, 97.4 and 49.1 ppm slow against it, and
# -84.0 puts it 99.0 ppm fast.
OSCILLATOR_PPM = {"sync_down": 64.9, "down_loss": 112.4, "reset_down": -84.0, "sync_busy": 64.1}
CI_SCENARIOS = ["short", "resets", "quiet_resets"]
RELEASE_SCENARIOS = list(SCENARIOS)


def fail(message):
    print(f"run_top: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=ROOT, limit=None, env=None):
    """Run a command with its output in log; a time-out is a failure."""
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(str(c) for c in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(c) for c in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit, env=env)
        except FileNotFoundError as error:
            handle.write(f"{error}\n")
            return 127
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {limit} s\n")
            return 124
    return result.returncode


def tail(log, count=30):
    lines = Path(log).read_text(errors="replace").splitlines()
    return "\n".join(lines[-count:])


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def rtl_sources():
    files = sorted(ROOT.glob("rtl/**/*.v"))
    if not any(path.name == "betimes_pet_top.v" for path in files):
        fail("rtl/top/betimes_pet_top.v is missing")
    return files


def primitive_sources():
    files = sorted(ROOT.glob("tb/primitives/*.v")) + sorted(ROOT.glob("tb/primitives/*.sv"))
    if not files:
        fail("no ECP5 primitive models in tb/primitives")
    return files


def testbench_sources():
    folder = ROOT / "tb" / "top"
    files = sorted(folder.glob("tb_*.sv"))
    top = folder / "tb_top.sv"
    if top not in files:
        fail("tb/top/tb_top.sv is missing")
    files.remove(top)
    return files + [top]


def yosys_cells():
    """ECP5 cell models and the generic cells (the tristate buffer) of Yosys."""
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys-config --datdir failed")
    share = Path(result.stdout.strip())
    cells = [share / "ecp5" / "cells_sim.v", share / "simcells.v"]
    for path in cells:
        if not path.is_file():
            fail(f"{path} is missing")
    return cells


def netlist_sources(build, log):
    """Synthesized netlist written as Verilog, with the project's block RAM model."""
    json_path = build / "synth" / "betimes_pet.json"
    if run(["bash", "scripts/flow/synth.sh", build / "synth"], log, limit=3600) != 0:
        fail("synthesis failed, see " + str(log))
    netlist = build / "netlist" / "betimes_pet_netlist.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)

    # Yosys's DP16KD is an empty black box, so its cells take the model's
    # name. The model is first checked against Yosys's own block RAM mapping.
    model = ROOT / "tb" / "top" / "netlist" / "dp16kd_model.v"
    if not model.is_file():
        fail(f"{model} is missing")
    check = [sys.executable, ROOT / "tb" / "top" / "netlist" / "run_ram_check.py",
             "--build", build / "ram_check"]
    if run(check, log, limit=1200) != 0:
        fail("DP16KD model check failed, see " + str(log))
    script = (f"read_json {json_path}; chtype -map DP16KD dp16kd_model; "
              f"write_verilog -noattr -norename {netlist}")
    stamp = netlist.parent / "netlist.stamp"
    key = digest([json_path], script)
    if not netlist.is_file() or not stamp.is_file() or stamp.read_text() != key:
        stamp.unlink(missing_ok=True)
        if run(["yosys", "-q", "-p", script], log, limit=1200) != 0 or not netlist.is_file():
            fail("netlist export failed, see " + str(log))
        stamp.write_text(key)
    if re.search(r"^\s*DP16KD\b", netlist.read_text(errors="replace"), re.M):
        fail("DP16KD cells left in the netlist")
    return [netlist, model]


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------
def stimulus_folder(name, build, log, extra=()):
    """The committed stimulus set, or one written by the model into the build."""
    committed = ROOT / "tests" / "cases" / "model" / name
    if (committed / "singles.hex").is_file():
        return committed
    folder = build / "stimulus" / name
    if not (folder / "singles.hex").is_file():
        command = [sys.executable, "-m", "model.scenario", name, folder]
        if run(command, log, limit=1800) != 0:
            fail("stimulus generation failed, see " + str(log))
    for required in ("singles.hex", "singles_info.txt", "lanes.txt", "control.txt",
                     "registers.txt", "windows.txt", "counters.txt") + extra:
        if not (folder / required).is_file():
            fail(f"{required} is missing in {folder}")
    return folder


# -----------------------------------------------------------------------------
# Simulators
# -----------------------------------------------------------------------------
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "tb_top", "-O3"]


def build_verilator(sources, folder, log, coverage, jobs, defines):
    flags = VERILATOR_FLAGS + ["-j", str(jobs)]
    flags += ["+define+" + d for d in defines]
    if coverage:
        flags += ["--coverage-line"]
    stamp = digest(sources, " ".join(flags))
    binary = folder / "obj_dir" / "Vtb_top"
    if binary.is_file() and (folder / "stamp").is_file() and (folder / "stamp").read_text() == stamp:
        return binary
    if (folder / "obj_dir").exists():
        shutil.rmtree(folder / "obj_dir")
    folder.mkdir(parents=True, exist_ok=True)
    includes = ["-I" + str(ROOT / "tb" / "top")]
    includes += ["-I" + str(path.parent) for path in sources if path.name == "cells_sim.v"]
    command = (["verilator"] + flags + ["--Mdir", folder / "obj_dir", "-o", "Vtb_top"] +
               includes + sources)
    if run(command, log, limit=3600) != 0 or not binary.is_file():
        fail("verilator build failed, see " + str(log))
    (folder / "stamp").write_text(stamp)
    return binary


def build_icarus(sources, folder, log, defines):
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "tb_top.vvp"
    includes = ["-I" + str(ROOT / "tb" / "top")]

    # Yosys's cells_sim.v includes its flip-flop and I/O files twice, which
    # Icarus refuses, and the netlist uses neither
    for path in sources:
        if path.name == "cells_sim.v":
            includes += ["-I" + str(path.parent), "-DNO_INCLUDES"]

    # The RTL four-state run adds a second top module that checks the
    # control outputs from each domain's reset release on
    tops = ["-s", "tb_top"]
    if "TB_FOUR_STATE" in defines and "TB_NETLIST" not in defines:
        watcher = ROOT / "tb" / "top" / "netlist" / "tb_unknown_outputs.sv"
        if not watcher.is_file():
            fail(f"{watcher} is missing")
        sources = sources + [watcher]
        tops += ["-s", "tb_unknown_outputs"]

    command = (["iverilog", "-g2012"] + tops + ["-o", image] + includes +
               ["-D" + d for d in defines] + sources)
    if run(command, log, limit=1800) != 0 or not image.is_file():
        fail("iverilog build failed, see " + str(log))
    return image


def verdicts_of(log):
    return re.findall(r"^tb_top: (PASS|FAIL)\b.*$", Path(log).read_text(errors="replace"), re.M)


def simulate(command, log, limit):
    start = time.time()
    code = run(command, log, limit=limit)
    return code, verdicts_of(log), time.time() - start


# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
def line_coverage(data, folder, log):
    """Share of RTL lines hit, from verilator_coverage annotation."""
    annotate = folder / "annotate"
    if annotate.exists():
        shutil.rmtree(annotate)
    if run(["verilator_coverage", "--annotate", annotate, "--annotate-min", "1", "--annotate-all", data], log) != 0:
        fail("verilator_coverage failed, see " + str(log))
    hit = total = 0
    per_file = []
    for path in sorted(annotate.rglob("*.v")):
        if "rtl" not in path.parts and not any(part == "rtl" for part in path.parts):
            source = next(ROOT.glob(f"rtl/**/{path.name}"), None)
            if source is None:
                continue
        file_hit = file_total = 0
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"^([ %])(\d{6,})\s", line)
            if match:
                file_total += 1
                if match.group(1) == " ":
                    file_hit += 1
        hit += file_hit
        total += file_total
        per_file.append((path.name, file_hit, file_total))
    return hit, total, per_file


# -----------------------------------------------------------------------------
# Results of a release scenario
# -----------------------------------------------------------------------------
def read_received(folder):
    """Every single the board took: record, late, expected index, arrival
    (us after time zero, simulation time) and latency (us, -1 if unmatched)."""
    path = folder / "received.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 5:
            fail(f"unreadable line {number} in {path}")
        rows.append((int(parts[0], 16), int(parts[1]), int(parts[2]), float(parts[3]), float(parts[4])))
    return rows


def read_info(stimulus):
    rows = []
    for line in (stimulus / "singles_info.txt").read_text().splitlines():
        at, flag = line.split()
        rows.append((float(at) / 1000.0, int(flag)))
    return rows


def read_actions(stimulus):
    actions = []
    for line in (stimulus / "control.txt").read_text().splitlines():
        at, name = line.split()
        actions.append((float(at) / 1000.0, name))
    return actions


def stall_intervals(actions):
    stalls = []
    begin = None
    for at, action in actions:
        if action == "bus_stall":
            begin = at
        elif action == "bus_ready" and begin is not None:
            stalls.append((begin, at))
            begin = None
    return stalls


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def latency_line(label, values):
    if not values:
        return f"{label:28s} none"
    return (f"{label:28s} {len(values):6d} singles  mean {sum(values) / len(values):7.2f} us  "
            f"99.9% {percentile(values, 0.999):7.2f} us  max {max(values):7.2f} us")


def analyse(name, checks, stimulus, folder, log, trace=None):
    """Figures and scenario checks from the files of one run. Returns the
    number of misses, each printed with its reason."""
    lines = []
    misses = 0

    def miss(text):
        nonlocal misses
        misses += 1
        lines.append("MISS " + text)

    received = read_received(folder)
    info = read_info(stimulus)
    if checks.get("traced"):
        received, info, traced_misses = traced_check(name, folder, trace or folder / "trace.txt", lines)
        misses += traced_misses
    actions = read_actions(stimulus)
    end_us = max(at for at, action in actions if action == "end")
    text = Path(log).read_text(errors="replace")

    # Delivered rate and latency
    matched = [row for row in received if row[2] >= 0]
    warm_up = checks.get("warm_up_us", 0.0)
    traffic = [row for row in matched if warm_up <= info[row[2]][0] <= end_us]
    if traffic:
        span = max(info[row[2]][0] for row in traffic) - min(info[row[2]][0] for row in traffic)
        rate = len(traffic) / span if span > 0 else 0.0
        lines.append(f"{'delivered singles':28s} {len(traffic):6d} from {warm_up:.0f} us on, "
                     f"{rate:.3f} M/s over {span:.1f} us")
    # The bound holds while the bus is not stalled, so a single that waited
    # through a stall of the scenario is left out of it
    stalls = stall_intervals(actions)

    def unstalled(row):
        arrival, hit = row[3], info[row[2]][0]
        return not any(hit < high and arrival > low for low, high in stalls)

    live = [row[4] for row in matched if row[1] == 0 and row[4] >= 0 and unstalled(row)]
    late = [row[4] for row in matched if row[1] == 1 and row[4] >= 0]
    held = [row[4] for row in matched if row[1] == 0 and row[4] >= 0 and not unstalled(row)]
    lines.append(latency_line("latency, live singles", live))
    lines.append(latency_line("latency, late singles", late))
    if stalls:
        lines.append(latency_line("latency, live through stall", held))
    over = [row for row in matched if row[1] == 0 and row[4] > BOUND_US and unstalled(row)]
    lines.append(f"{'live singles over 20 us':28s} {len(over):6d}")
    if checks.get("bound") and over:
        worst = max(over, key=lambda row: row[4])
        miss(f"{len(over)} live singles over {BOUND_US} us, worst {worst[4]:.2f} us "
             f"(last hit at {info[worst[2]][0]:.2f} us)")

    # Burst
    if "burst" in checks:
        low, high = checks["burst"]
        inside = [row[4] for row in matched if low <= info[row[2]][0] <= high and row[4] >= 0]
        after = [row[4] for row in matched if high < info[row[2]][0] <= high + 100.0 and row[4] >= 0]
        lines.append(latency_line("latency, burst singles", inside))
        lines.append(latency_line("latency, 100 us after", after))
        lines.append(f"{'burst singles over 20 us':28s} {sum(1 for v in inside if v > BOUND_US):6d}")

    # Stall, drain and capture
    if checks.get("stall"):
        if len(stalls) < 2:
            miss("the stimulus set holds fewer than two bus stalls")
        else:
            misses += stall_checks(stalls, received, matched, info, folder, text, lines,
                                   checks.get("stalled_minimum", 10000))
        misses += capture_checks(stimulus, folder, lines)

    # Reference loss: untimed until the sync after the return, timed after it
    if checks.get("reference"):
        off = next(at for at, action in actions if action == "ref_off")
        starts, loss = epochs_of(SCENARIOS[name][0])
        sync = starts[loss]
        epochs = [epoch_of(row[0], starts, end_us, row[3]) for row in received]
        holdover = [row for row, (epoch, at) in zip(received, epochs) if epoch == loss and at > off + 60.0]
        after = [row for row, (epoch, _) in zip(received, epochs) if epoch == loss + 1]
        lines.append(f"{'singles of no epoch':28s} {sum(1 for epoch, _ in epochs if epoch is None):6d}")
        timed_in_holdover = sum(1 for row in holdover if not row[0] >> 3 & 1)
        untimed_after = sum(1 for row in after if row[0] >> 3 & 1)
        loose = sum(1 for row in matched if info[row[2]][1] == 2)
        lines.append(f"{'singles in holdover':28s} {len(holdover):6d}, {timed_in_holdover} without the untimed flag")
        lines.append(f"{'singles after the sync':28s} {len(after):6d}, {untimed_after} with the untimed flag")
        lines.append(f"{'holdover singles matched':28s} {loose:6d} on crystal, energy and untimed flag")
        exact = sum(1 for row in holdover if row[2] >= 0 and info[row[2]][1] == 1)
        lines.append(f"{'holdover singles exact':28s} {exact:6d} of {len(holdover)}")
        if timed_in_holdover:
            miss(f"{timed_in_holdover} singles in holdover without the untimed flag")
        if untimed_after:
            miss(f"{untimed_after} singles after the sync at {sync:.0f} us with the untimed flag")
        if not holdover or not after:
            miss("no single in holdover or after the sync")
        misses += holdover_check(stimulus, folder, lines, checks.get("down_tile"))
        if checks.get("traced"):
            misses += physical_check(folder, received, starts, loss, end_us, checks.get("down_tile"), lines,
                                     checks.get("holdover_singles", 1))
        if "quiet_tiles" in checks:
            misses += quiet_check(stimulus, trace or folder / "trace.txt", checks["quiet_tiles"], lines)

    if checks.get("window_rewrite"):
        misses += rewrite_check(stimulus, text, lines)

    lines += re.findall(r"^tb_top: tile \d+ lanes cut.*$", text, re.M)
    report = "\n".join(lines)
    (folder / "report.txt").write_text(report + "\n")
    print(report)
    return misses


# The SOFT_RESET write, the reset and the testbench's write and read-back
# of WINDOW after it take about 8 us
ACCESS_SPAN_US = 10.0


def rewrite_check(stimulus, text, lines):
    """A dp reset returns WINDOW to 4, and the testbench writes 4 again
    just after it, so the timed write of the scenario's window must come
    after that write or the run goes on with 4."""
    writes = []
    for line in (stimulus / "registers.txt").read_text().splitlines():
        at, address, _ = line.split()
        if float(at) > 0 and int(address, 16) == 0x200000:
            writes.append(float(at) / 1e3)
    reset = re.search(r"^tb_top: reset of domain bit 0 at ([\d.]+) us", text, re.M)
    access = re.search(r"^tb_top: dp access (\d+) ns after the release", text, re.M)
    if not writes or reset is None or access is None:
        lines.append("MISS no timed WINDOW write, dp reset or access after the reset to put in order")
        return 1
    done = float(reset.group(1)) + float(access.group(1)) / 1e3 + ACCESS_SPAN_US
    lines.append(f"{'WINDOW after the dp reset':28s} written at {writes[0]:.1f} us, the reset at "
                 f"{float(reset.group(1)):.1f} us and its access done by about {done:.1f} us")
    if writes[0] <= done:
        lines.append(f"MISS the WINDOW write at {writes[0]:.1f} us may come before the access after the dp reset")
        return 1
    return 0


# -----------------------------------------------------------------------------
# Epochs and holdover
# -----------------------------------------------------------------------------
HOLDOVER_BOUND = 2.0


def epochs_of(model_set):
    """Epoch starts (us) of a stimulus set and the number of the epoch in
    which the reference is lost, from the model's own definition."""
    sys.path.insert(0, str(ROOT))
    from model import scenario as stimulus_model

    spec = stimulus_model.definition(model_set)
    starts = [time / 1e6 for time in stimulus_model.epoch_starts(spec)]
    return starts, stimulus_model.epoch_at(spec, spec["ref_off"])


def epoch_of(record, starts, end_us, arrival):
    """Epoch number and event time (us) of a single, from its parity bit and
    the epoch whose span in the run, widened by 100 us, holds the time.
    (None, None) when none does. An epoch shorter than 100 us can leave two
    such epochs, and the one whose event time lies closest before the
    arrival (us) is taken."""
    parity = record >> 63 & 1
    periods = record >> 36 & (2**27 - 1)
    found = []
    for number, start in enumerate(starts, 1):
        close = starts[number] if number < len(starts) else end_us
        at = start + periods / 100.0
        if number & 1 == parity and max(start, 0.0) - 100.0 <= at <= close + 100.0:
            found.append((abs(arrival - at) if at <= arrival else math.inf, number, at))
    if not found:
        return None, None
    _, number, at = min(found)
    return number, at


def to_model_ns(sim_ns, timebase):
    """Model time of a simulation time, the inverse of model_to_sim of the
    testbench, by Newton steps."""
    zero, ppm, wander_ppm, wander_us = timebase
    scale = 1.0 + ppm * 1e-6
    period = wander_us * 1e3
    model = (sim_ns - zero) / scale
    for _ in range(4):
        phase = 2 * math.pi * model / period
        sim = zero + model * scale - wander_ppm * 1e-6 * period / (2 * math.pi) * (math.cos(phase) - 1.0)
        model -= (sim - sim_ns) / (scale + wander_ppm * 1e-6 * math.sin(phase))
    return model


def local_periods(sim_ns, oscillator):
    """Reference periods counted by L / 5 from simulation time zero. dp_clk
    runs at five times the oscillator, whose period is stretched by
    1 + ppm(t) 1e-6 with ppm(t) = offset + wander sin(2 pi t / wander period);
    1 / (1 + x) is taken to second order in x."""
    _, offset, wander, wander_us = oscillator
    a, b = offset * 1e-6, wander * 1e-6
    omega = 2 * math.pi / (wander_us * 1e3)
    t = sim_ns
    first = a * t + b * (1 - math.cos(omega * t)) / omega
    second = a * a * t + 2 * a * b * (1 - math.cos(omega * t)) / omega + \
        b * b * (t / 2 - math.sin(2 * omega * t) / (4 * omega))
    return (t - first + second) / 10.0


def tile_clocks(stimulus):
    """Lane 0 clock segments of every tile: model ps of the segment start,
    ppm, and the tile periods counted up to the start."""
    segments = {}
    for line in (stimulus / "lanes.txt").read_text().splitlines():
        tile, lane, _, start, ppm = line.split()
        if lane == "0":
            segments.setdefault(int(tile), []).append((float(start), float(ppm)))
    clocks = {}
    for tile, rows in segments.items():
        rows.sort()
        counted, table = rows[0][0] / 1e4, []
        for index, (start, ppm) in enumerate(rows):
            if index:
                before, rate = rows[index - 1]
                counted += (start - before) * (1 + rate * 1e-6) / 1e4
            table.append((start, ppm, counted))
        clocks[tile] = table
    return clocks


def tile_periods(table, model_ps):
    index = max(0, bisect.bisect_right([row[0] for row in table], model_ps) - 1)
    start, ppm, counted = table[index]
    return counted + (model_ps - start) * (1 + ppm * 1e-6) / 1e4


def holdover_check(stimulus, folder, lines, down_tile=None):
    """Every holdover offset taken by a mark or hit entry against the
    tile's drift from the local clock since the last epoch loss, from the
    clock definitions of the testbench (holdover.txt) and the tile clock
    segments (lanes.txt). A tile whose lanes were down must take offsets
    after their return."""
    path = folder / "holdover.txt"
    if not path.is_file():
        lines.append(f"MISS no holdover record at {path}")
        return 1
    timebase = oscillator = None
    falls, rows, end = [], [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "timebase" and len(words) == 5:
                timebase = tuple(float(word) for word in words[1:])
            elif words[0] == "oscillator" and len(words) == 5:
                oscillator = tuple(float(word) for word in words[1:])
            elif words[0] == "epoch" and len(words) == 3:
                if words[1] == "0":
                    falls.append(float(words[2]))
            elif words[0] in ("mark", "hit") and len(words) == 4:
                rows.append((words[0], int(words[1]), int(words[2]), float(words[3])))
            elif words[0] == "end" and len(words) == 2:
                end = float(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            lines.append(f"MISS unreadable line {number} in {path}: {line}")
            return 1
    if timebase is None or oscillator is None or end is None:
        lines.append(f"MISS {path} lacks its time base, oscillator or end line")
        return 1
    clocks = tile_clocks(stimulus)

    def drift(tile, sim_ns):
        return (tile_periods(clocks[tile], to_model_ns(sim_ns, timebase) * 1e3) -
                local_periods(sim_ns, oscillator))

    misses = 0
    errors = []
    unreferenced = 0
    counted = {"mark": 0, "hit": 0}
    for kind, tile, offset, sim_ns in rows:
        fall = bisect.bisect_right(falls, sim_ns) - 1
        if fall < 0 or tile not in clocks:
            unreferenced += 1
            continue
        expected = drift(tile, sim_ns) - drift(tile, falls[fall])
        signed = offset - (1 << 28) if offset >= 1 << 27 else offset
        errors.append((abs(signed - expected), kind, tile, signed, expected, sim_ns))
        counted[kind] += 1
    bad = [row for row in errors if row[0] > HOLDOVER_BOUND]
    worst = max(errors, default=None)
    lines.append(f"{'holdover offsets':28s} {counted['mark']:6d} marks and {counted['hit']} hits against the "
                 f"drift since the epoch loss, {len(bad)} off by more than {HOLDOVER_BOUND:.0f} periods" +
                 (f", largest error {worst[0]:.2f} periods" if worst else ""))
    for error, kind, tile, signed, expected, sim_ns in sorted(bad, key=lambda row: row[5])[:SHOW]:
        lines.append(f"MISS {kind} of tile {tile} at {(sim_ns - timebase[0]) / 1e3:.3f} us: holdover offset "
                     f"{signed} periods, drift since the epoch loss {expected:.2f}")
    if bad:
        misses += 1
        if len(bad) > SHOW:
            lines.append(f"MISS {len(bad) - SHOW} more holdover offsets off by more than {HOLDOVER_BOUND:.0f} periods")
    if unreferenced:
        misses += 1
        lines.append(f"MISS {unreferenced} holdover offsets before any epoch loss or of a tile without lanes")
    if counted["mark"] == 0:
        misses += 1
        lines.append("MISS no mark took a holdover offset")

    # Offsets of the tile that was down, after its lanes returned
    if down_tile is not None:
        returns = [float(words[2]) for words in
                   (line.split() for line in (stimulus / "faults.txt").read_text().splitlines())
                   if int(words[0]) == down_tile]
        if not returns:
            lines.append(f"MISS faults.txt has no outage of tile {down_tile}")
            return misses + 1
        later = [row for row in errors if row[2] == down_tile and to_model_ns(row[5], timebase) > max(returns)]
        late_bad = sum(1 for row in later if row[0] > HOLDOVER_BOUND)
        lines.append(f"{'holdover offsets, tile ' + str(down_tile):28s} {len(later):6d} after its lanes returned "
                     f"at {max(returns) / 1e3:.1f} us, {late_bad} off by more than {HOLDOVER_BOUND:.0f} periods" +
                     (f", largest error {max(row[0] for row in later):.2f} periods" if later else ""))
        if not later:
            misses += 1
            lines.append(f"MISS no holdover offset of tile {down_tile} after its lanes returned")
    return misses


def physical_check(folder, received, starts, loss, end_us, down_tile, lines, minimum=1):
    """Event time of every received holdover single against the single of
    the model's physical pass that holds the same hit. That pass gives every
    untimed entry its tile's drift since the epoch loss, rounded, as its
    offset. With a down tile only singles with a hit of it are compared, and
    fewer than minimum compared singles is a miss."""
    sys.path.insert(0, str(ROOT))
    from model.tables import read_tables

    traced = folder / "traced"
    for path in (traced / "singles_hits.txt", traced / "physical.txt"):
        if not path.is_file():
            lines.append(f"MISS no {path.name} from the model's physical pass")
            return 1
    hits = [line.split() for line in (traced / "singles_hits.txt").read_text().splitlines()]
    if len(hits) != len((traced / "singles.hex").read_text().split()):
        lines.append("MISS singles_hits.txt and singles.hex of the second pass differ in length")
        return 1
    physical, holder = [], {}
    for number, line in enumerate((traced / "physical.txt").read_text().splitlines()):
        words = line.split()
        physical.append((int(words[0], 16), words[1:]))
        for hit in words[1:]:
            holder[hit] = number

    # An offset within 2 periods of the drift is within 2 of the rounded
    # drift too, being whole. A weighted sum of order statistics with
    # weights summing to one moves by at most 2 periods times the sum of
    # the weights' magnitudes, plus one unit for the rounding of t_est.
    weights = read_tables(str(ROOT / "data" / "tables"))["weights"]
    if any(int(row.sum()) != 65536 for row in weights):
        lines.append("MISS the weights of an energy bin do not sum to one")
        return 1
    bounds = [HOLDOVER_BOUND * 1024 * sum(abs(int(value)) for value in row) / 65536 + 1 for row in weights]

    # The bound holds only for an event of the same hits in both passes. An
    # offset error that moves a hit across the window end regroups events at
    # any size, so regrouped singles are counted and not judged.
    candidates = checked = off = 0
    worst = 0.0
    shown = []
    for record, late, found, arrival, _ in received:
        if found < 0 or not record >> 3 & 1 or epoch_of(record, starts, end_us, arrival)[0] != loss:
            continue
        mine = [hit for hit in hits[found] if down_tile is None or hit.split(":")[0] == str(down_tile)]
        if not mine:
            continue
        candidates += 1
        number = holder.get(mine[0])
        if number is None or sorted(physical[number][1]) != sorted(hits[found]):
            continue
        checked += 1
        error = ((record >> 26) - (physical[number][0] >> 26)) % (1 << 38)
        error -= (1 << 38) if error >= 1 << 37 else 0
        bound = bounds[min(7, (record >> 4 & 1023) >> 7)]
        worst = max(worst, abs(error) / 1024)
        if abs(error) > bound:
            off += 1
            shown.append(f"MISS holdover single at {arrival:.3f} us: event time {error / 1024:+.3f} periods from "
                         f"the physical pass, bound {bound / 1024:.3f}, {describe(record)}")
    which = "any tile" if down_tile is None else f"tile {down_tile}"
    lines.append(f"{'holdover singles, physical':28s} {candidates:6d} with a hit of {which}, {checked} of the "
                 f"same hits in the physical pass, {off} of these off by more than their bound, largest error "
                 f"{worst:.2f} periods")
    lines += shown[:SHOW]
    if len(shown) > SHOW:
        lines.append(f"MISS {len(shown) - SHOW} more holdover singles off the physical pass")
    if checked < minimum:
        lines.append(f"MISS {checked} holdover singles with a hit of {which} and the same hits in the physical "
                     f"pass, fewer than {minimum}")
    return (off > 0) + (checked < minimum)


def quiet_check(stimulus, trace_path, tiles, lines):
    """No time mark of the given tiles updates O between the last sync pulse
    before the reference loss and the traced fall of epoch_valid, so that no
    mark of the new epoch reaches their correction group before the loss."""
    sys.path.insert(0, str(ROOT))
    from model import trace as testbench_trace

    actions = read_actions(stimulus)
    off = next((at for at, action in actions if action == "ref_off"), None)
    pulses = [at for at, action in actions if action == "sync" and off is not None and at < off]
    if not pulses:
        lines.append("MISS control.txt has no sync pulse before the reference loss")
        return 1
    try:
        trace = testbench_trace.read(trace_path)
    except (testbench_trace.TraceError, OSError) as error:
        lines.append(f"MISS no trace for the marks after the sync pulse: {error}")
        return 1
    pulse = pulses[-1] * 1e6
    falls = [when for when, level in trace["epoch"] if level == 0 and when > pulse]
    if not falls or falls[0] > pulse + QUIET_REACH_PS:
        lines.append(f"MISS no fall of epoch_valid traced within {QUIET_REACH_PS / 1e6:.0f} us of the sync pulse "
                     f"at {pulse / 1e6:.1f} us")
        return 1
    names = ", ".join(str(tile) for tile in tiles)
    marks = sorted((mark["time"], mark["tile"]) for mark in trace["marks"]
                   if mark["tile"] in tiles and pulse <= mark["time"] <= falls[0])
    before = [mark["time"] for mark in trace["marks"] if mark["tile"] in tiles and mark["time"] < pulse]
    lines.append(f"{'marks after the sync pulse':28s} {len(marks):6d} of tiles {names} from the pulse at "
                 f"{pulse / 1e6:.1f} us to the loss at {falls[0] / 1e6:.3f} us, the last before it at "
                 f"{max(before, default=float('nan')) / 1e6:.3f} us")
    for when, tile in marks[:SHOW]:
        lines.append(f"MISS mark of tile {tile} updated O at {when / 1e6:.3f} us, between the pulse and the loss")
    if not before:
        lines.append(f"MISS no mark of tiles {names} traced before the sync pulse")
    return int(bool(marks)) + int(not before)


# -----------------------------------------------------------------------------
# Traced scenarios
# -----------------------------------------------------------------------------
LOOSE_REACH = 64
SHOW = 8
QUIET_REACH_PS = 100e6


def traced_check(name, folder, trace_path, lines):
    """Singles and counters of a traced run against the model's second pass,
    which takes the run's alignment changes, epoch changes and mark stamps.
    Returns the received rows matched again, the check flags and the number
    of misses."""
    sys.path.insert(0, str(ROOT))
    from model import trace as testbench_trace

    misses = 0
    expected_folder = folder / "traced"
    log = folder / "traced.log"
    log.write_text("")
    if not Path(trace_path).is_file():
        lines.append(f"MISS no trace at {trace_path}")
        return [], [], 1
    command = [sys.executable, "-m", "model.scenario", SCENARIOS[name][0], expected_folder,
               "--trace", trace_path]
    if SCENARIOS[name][4].get("reference"):
        command += ["--physical", folder / "holdover.txt"]
    if run(command, log, limit=1800) != 0:
        lines.append(f"MISS the model's second pass failed: {tail(log, 3)}")
        return [], [], 1
    for line in (expected_folder / "trace_check.txt").read_text().splitlines():
        lines.append(line)
        misses += line.startswith("MISS")

    trace = testbench_trace.read(trace_path)
    expected = [int(line, 16) for line in (expected_folder / "singles.hex").read_text().split()]
    info = read_info(expected_folder)
    if len(info) != len(expected) or not expected:
        lines.append(f"MISS {len(expected)} expected singles and {len(info)} check flags")
        return [], [], misses + 1
    # Reference periods since the sync without the epoch bit, as in tb_checker
    windows = list(trace["windows"])
    for line in (expected_folder / "windows.txt").read_text().splitlines():
        low, high = line.split()
        windows.append((int(low, 16) >> 10 & (2**27 - 1), int(high, 16) >> 10 & (2**27 - 1)))

    def in_window(record):
        periods = record >> 36 & (2**27 - 1)
        return any(low <= periods <= high for low, high in windows)

    # Matching as in tb_checker: each queue in event order from its pointer
    seen = [False] * len(expected)
    pointers = {0: 0, 1: 0}
    rows = []
    wrong = unchecked = loose = 0
    for record, late, _, arrival, _ in read_received(folder):
        masked = record & ~4
        start = pointers[late]
        found = next((k for k in range(start, len(expected)) if not seen[k] and expected[k] == masked), -1)
        if found < 0:
            found = next((k for k in range(max(0, start - LOOSE_REACH), min(len(expected), start + LOOSE_REACH))
                          if not seen[k] and info[k][1] == 2 and expected[k] >> 3 & (2**23 - 1) ==
                          record >> 3 & (2**23 - 1)), -1)
            loose += found >= 0
        latency = -1.0
        if found >= 0:
            seen[found] = True
            pointers[late] = max(pointers[late], found + 1)
            sent = trace["timebase"].zero_ns + arrival * 1e3
            latency = (sent - float(trace["timebase"].to_sim(info[found][0] * 1e6))) / 1e3
        elif in_window(record):
            unchecked += 1
        else:
            wrong += 1
            if wrong <= SHOW:
                lines.append(f"MISS single {len(rows) + 1} ({'late' if late else 'live'} queue) at "
                             f"{arrival:.3f} us does not match: {describe(record)}")
                nearest = min((k for k in range(len(expected)) if not seen[k]),
                              key=lambda k: abs((expected[k] >> 26) - (record >> 26)), default=None)
                if nearest is not None:
                    lines.append(f"     nearest open expected single {nearest}: {describe(expected[nearest])}")
        rows.append((record, late, found, arrival, latency))
    missing = [k for k in range(len(expected)) if not seen[k] and info[k][1] != 0 and not in_window(expected[k])]
    excused = sum(1 for k in range(len(expected)) if not seen[k]) - len(missing)
    for k in missing[:SHOW]:
        lines.append(f"MISS expected single {k} never arrived: {describe(expected[k])}")
    lines.append(f"{'traced check':28s} {len(rows)} received, {len(expected)} expected, {len(missing)} missing, "
                 f"{excused} excused, {unchecked} unchecked, {wrong} mismatches, {loose} loose matches")
    misses += (wrong > 0) + (len(missing) > 0)

    # Counters read by the testbench against the second pass
    counted = wrong_counters = 0
    traced_counters = trace["counters"]
    for line in (expected_folder / "counters.txt").read_text().splitlines():
        counter, tile, value = line.split()
        if int(value) < 0:
            continue
        seen_value = traced_counters.get((counter, int(tile)))
        if seen_value is None:
            continue
        counted += 1
        if seen_value != int(value):
            wrong_counters += 1
            lines.append(f"MISS counter {counter} tile {tile} went up by {seen_value}, expected {value}")
    if "+resets=1" not in SCENARIOS[name][1]:
        lines.append(f"{'traced counters':28s} {counted:6d} compared, {wrong_counters} wrong")
        if counted == 0:
            lines.append("MISS no counter was traced")
            misses += 1
    misses += wrong_counters > 0
    return rows, info, misses


def describe(record):
    return (f"{record:016x} time {record >> 36 & (2**27 - 1)} periods + {record >> 26 & 1023} u, "
            f"crystal {record >> 14 & 4095}, energy {record >> 4 & 1023} keV, untimed {record >> 3 & 1}, "
            f"late {record >> 2 & 1}, pile-up {record >> 1 & 1}, gate {record & 1}")


def stall_checks(stalls, received, matched, info, folder, text, lines, stalled_minimum):
    misses = 0
    (first_from, first_to), (second_from, second_to) = stalls[0], stalls[1]
    margin = 25.0

    # Every single of the stall arrives once, late, after ready returns
    stalled = [index for index, (at, flag) in enumerate(info) if first_from + margin <= at <= first_to - margin]
    by_index = {}
    for row in matched:
        by_index.setdefault(row[2], []).append(row)
    not_late = [index for index in stalled if index in by_index and by_index[index][0][1] != 1]
    absent = [index for index in stalled if index not in by_index]
    early = [index for index in stalled if index in by_index and by_index[index][0][3] < first_to]
    lines.append(f"{'singles of the 10 ms stall':28s} {len(stalled):6d}, {len(absent)} missing, "
                 f"{len(not_late)} without the late flag, {len(early)} before ready returned")
    for count, what in ((len(absent), "missing"), (len(not_late), "without the late flag"),
                        (len(early), "sent before ready returned")):
        if count:
            misses += 1
            lines.append(f"MISS {count} singles of the stall {what}")
    if len(stalled) < stalled_minimum:
        misses += 1
        lines.append(f"MISS only {len(stalled)} singles in the stall")

    # Drain and the live singles during it
    late_rows = [row for row in received if row[1] == 1]
    drain_end = max((row[3] for row in late_rows), default=first_to)
    during = [row[4] for row in matched if row[1] == 0 and first_to <= row[3] <= drain_end and row[4] >= 0
              and info[row[2]][0] >= first_to and not second_from <= row[3] <= second_to + 25.0
              and not (info[row[2]][0] < second_to and row[3] > second_from)]
    lines.append(f"{'backlog drained':28s} {drain_end - first_to:8.1f} us after ready returned "
                 f"({len(late_rows)} late singles)")
    lines.append(latency_line("latency, live in the drain", during))
    over = sum(1 for value in during if value > BOUND_US)
    if over:
        misses += 1
        lines.append(f"MISS {over} live singles over {BOUND_US} us during the drain")
    levels = re.findall(r"^tb_top: (bus_stall|bus_ready) at ([\d.]+) us, RING_LEVEL (\d+)", text, re.M)
    for action, at, level in levels:
        lines.append(f"{'RING_LEVEL at ' + action:28s} {int(level):6d} at {float(at):.1f} us")
    second = [int(level) for action, at, level in levels if action == "bus_stall" and abs(float(at) - second_from) < 1.0]
    if not second or second[0] == 0:
        misses += 1
        lines.append("MISS the ring was empty when the second stall started")
    peak = re.findall(r"RING_PEAK (\d+) records", text)
    if peak:
        lines.append(f"{'RING_PEAK':28s} {int(peak[-1]):6d} records")
        if int(peak[-1]) <= 2048:
            misses += 1
            lines.append("MISS the spill ring was never used")
    else:
        misses += 1
        lines.append("MISS no RING_PEAK line in the log")

    # HyperRAM bandwidth per phase
    samples = []
    for line in (folder / "hyperram.txt").read_text().splitlines():
        at, written, read, _, _ = line.split()
        samples.append((float(at), int(written), int(read)))

    def bandwidth(low, high):
        inside = [s for s in samples if low <= s[0] <= high]
        if len(inside) < 2:
            return None
        first, last = inside[0], inside[-1]
        seconds = (last[0] - first[0]) * 1e-6
        return (2 * (last[1] - first[1]) / seconds / 1e6, 2 * (last[2] - first[2]) / seconds / 1e6)

    for label, low, high in (("stall", first_from, first_to), ("drain", first_to, min(second_from, drain_end)),
                             ("second stall", second_from, second_to), ("second drain", second_to, drain_end)):
        value = bandwidth(low, high)
        if high <= low:
            lines.append(f"{'HyperRAM, ' + label:28s} none, the backlog was empty")
        elif value is None:
            misses += 1
            lines.append(f"MISS no HyperRAM samples in the {label}")
        else:
            lines.append(f"{'HyperRAM, ' + label:28s} write {value[0]:6.1f} MB/s  read {value[1]:6.1f} MB/s  "
                         f"total {value[0] + value[1]:6.1f} of 140 MB/s")
    return misses


def capture_checks(stimulus, folder, lines):
    """Frames in the capture region against the frames the tile sent."""
    misses = 0
    expected = []
    for line in (stimulus / "capture.txt").read_text().splitlines():
        _, kind, data = line.split()
        expected.append((kind, bytes.fromhex(data)))
    dump_path = folder / "capture_dump.txt"
    if not dump_path.is_file():
        lines.append("MISS no capture dump")
        return 1
    records = [bytes.fromhex(line.strip()) for line in dump_path.read_text().splitlines()]
    position = 0
    compared = lost = wrong = 0
    index = 0
    while index < len(records):
        header = int.from_bytes(records[index], "big")
        if header >> 60 != 0xA or (header >> 56 & 15) != 5:
            wrong += 1
            lines.append(f"MISS record {index} of the capture region is not a header of tile 5: {header:016x}")
            break
        kind = "mark" if header >> 55 & 1 else "hit"
        size = 1 if kind == "mark" else 8
        lost += header >> 32 & 0xFFFF
        position += header >> 32 & 0xFFFF
        body = b"".join(records[index + 1:index + 1 + size])
        if index + 1 + size > len(records):
            lines.append(f"{'capture, last frame':28s} cut by the end of the last full burst")
            break
        if position >= len(expected) or expected[position][0] != kind or expected[position][1] != body[:len(expected[position][1])]:
            wrong += 1
            if wrong <= 4:
                lines.append(f"MISS captured frame {compared} ({kind}) differs from frame {position} the tile sent")
        compared += 1
        position += 1
        index += 1 + size
    lines.append(f"{'capture':28s} {compared:6d} frames compared, {lost} lost, {wrong} wrong, "
                 f"{len(expected)} sent by tile 5")
    if wrong:
        misses += 1
    if compared == 0:
        misses += 1
        lines.append("MISS no captured frame")

    # Records read through the capture registers against the dump
    registers = folder / "capture_registers.txt"
    checked = 0
    for line in registers.read_text().splitlines() if registers.is_file() else []:
        record, value = line.split()
        checked += 1
        if int(record) >= len(records) or records[int(record)] != bytes.fromhex(value):
            misses += 1
            lines.append(f"MISS capture record {record} reads {value} through the registers")
    lines.append(f"{'capture registers':28s} {checked:6d} records read through the host port")
    if checked == 0:
        misses += 1
        lines.append("MISS no capture record read through the host port")
    return misses


# -----------------------------------------------------------------------------
# Checker self-test
# -----------------------------------------------------------------------------
SELFTEST_CASES = [("singles", case) for case in
                  ("pass_order", "pass_backlog", "pass_cut_in_reset", "fail_wrong", "fail_missing",
                   "fail_order", "fail_replay", "fail_duplicate", "fail_cut", "fail_skid")]
SELFTEST_CASES += [("hyperram", case) for case in
                   ("pass_burst", "fail_data", "fail_tcsm", "fail_cut_word")]


def selftest(build, sim, jobs):
    """The checker must pass correct bus traffic and fail each planted error."""
    folder = build / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "build.log"
    log.write_text("")
    stimulus = folder / "stimulus"
    stimulus.mkdir(exist_ok=True)
    records, info = [], []
    for index in range(60):
        periods = 300 + 150 * index
        record = (1 << 63) | (periods << 36) | ((index * 37 % 1024) << 26) | \
                 ((index * 53 % 4096) << 14) | ((250 + index * 7 % 500) << 4) | (index % 2) << 1
        records.append(f"{record:016x}")
        info.append(f"{periods * 10 - 40} 1")
    (stimulus / "singles.hex").write_text("\n".join(records) + "\n")
    (stimulus / "singles_info.txt").write_text("\n".join(info) + "\n")

    selftest_folder = ROOT / "tb" / "top" / "selftest"
    benches = {
        "singles": ("tb_top", [ROOT / "tb" / "top" / "tb_board.sv",
                               ROOT / "tb" / "top" / "tb_checker.sv",
                               selftest_folder / "tb_top.sv"]),
        "hyperram": ("tb_hyperram_test", [ROOT / "tb" / "top" / "tb_hyperram.sv",
                                          selftest_folder / "tb_hyperram_test.sv"]),
    }
    commands = {}
    for bench, (top, sources) in benches.items():
        if sim == "verilator":
            flags = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--top-module", top, "-j", str(jobs), "-I" + str(ROOT / "tb" / "top")]
            if run(["verilator"] + flags + ["--Mdir", folder / f"obj_{bench}", "-o", "Vselftest"] +
                   sources, log, limit=900) != 0:
                fail("self-test build failed, see " + str(log))
            commands[bench] = [folder / f"obj_{bench}" / "Vselftest"]
        else:
            image = folder / f"{bench}.vvp"
            if run(["iverilog", "-g2012", "-s", top, "-o", image, "-I" + str(ROOT / "tb" / "top")] +
                   sources, log, limit=900) != 0:
                fail("self-test build failed, see " + str(log))
            commands[bench] = ["vvp", "-n", image]

    wrong = 0
    for bench, case in SELFTEST_CASES:
        case_log = folder / f"{bench}-{case}.log"
        case_log.write_text("")
        code, verdicts, _ = simulate(commands[bench] + [f"+stimulus={stimulus}/", f"+case={case}"],
                                     case_log, 300)
        want = "PASS" if case.startswith("pass") else "FAIL"
        got = verdicts[-1] if verdicts else "no verdict"
        good = got == want and (code == 0) == (want == "PASS")
        print(f"run_top: self-test {bench:8s} {case:17s} {got:10s} exit {code}  "
              f"{'ok' if good else 'WRONG'}")
        if not good:
            wrong += 1
            print(tail(case_log, 15))
        elif want == "FAIL":
            first = next((line for line in case_log.read_text().splitlines()
                          if "ERROR" in line), "")
            print("    " + first.strip())
    return wrong


def recheck(names, build, kind, trace):
    """Checks of section 4.2 on the files of an earlier run."""
    failures = 0
    for name in names:
        model_set, _, _, _, checks = SCENARIOS[name]
        folder = build / name
        run_log = folder / f"{kind}.log"
        if not run_log.is_file():
            fail(f"{run_log} is missing, nothing to check again")
        verdicts = verdicts_of(run_log)
        stimulus = stimulus_folder(model_set, build, folder / "recheck.log")
        misses = analyse(name, checks, stimulus, folder, run_log, Path(trace).resolve() if trace else None)
        good = verdicts == ["PASS"] and misses == 0
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"run_top: {name:14s} {kind:9s} {'PASS' if good else 'FAIL'} (checked again, verdict {verdict}, "
              f"{misses} misses)")
        failures += not good
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Top-level testbench runner")
    parser.add_argument("--scenario", default="ci",
                        help="scenario name, names joined by commas, 'ci' or 'release'")
    parser.add_argument("--sim", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--build", default=os.environ.get("TOP_BUILD", "build/top"))
    parser.add_argument("--netlist", action="store_true", help="simulate the synthesized netlist")
    parser.add_argument("--coverage", action="store_true", help="collect RTL line coverage")
    parser.add_argument("--coverage-goal", type=float, default=90.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--parallel", type=int, default=1, help="scenarios run side by side")
    parser.add_argument("--time-limit", type=int, default=0,
                        help="wall-clock limit of each run in seconds, 0 for the scenario's own")
    parser.add_argument("--plant", default="", help="plant a fault in the run: wrong_record")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if every run ends in a checker FAIL verdict")
    parser.add_argument("--selftest", action="store_true",
                        help="run the checker and board model on scripted bus traffic")
    parser.add_argument("--recheck", action="store_true",
                        help="check the results of an earlier run in the build folder again, without simulating")
    parser.add_argument("--trace", default=None, help="with --recheck, the trace file to use instead of the run's")
    args = parser.parse_args()

    os.chdir(ROOT)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if args.selftest:
        wrong = selftest(build, args.sim, args.jobs)
        print(f"run_top: self-test {len(SELFTEST_CASES) - wrong} right, {wrong} wrong")
        sys.exit(1 if wrong else 0)
    groups = {"ci": CI_SCENARIOS, "release": RELEASE_SCENARIOS}
    names = groups.get(args.scenario, args.scenario.split(","))
    for name in names:
        if name not in SCENARIOS:
            fail(f"unknown scenario {name}")
    kind = "netlist" if args.netlist else args.sim
    if args.recheck:
        sys.exit(recheck(names, build, kind, args.trace))
    log = build / f"{kind}-build.log"
    log.write_text("")

    # Design and testbench
    defines = []
    if args.sim == "icarus":
        defines.append("TB_FOUR_STATE")
    if args.netlist:
        defines.append("TB_NETLIST")
        design = netlist_sources(build, log) + yosys_cells()
        provided = " ".join(path.read_text(errors="replace") for path in primitive_sources())
        if "module MULT18X18D" not in provided:
            design.append(ROOT / "tb" / "top" / "netlist" / "MULT18X18D.v")
    else:
        design = rtl_sources()
    sources = design + primitive_sources() + testbench_sources()
    simulators = {}
    for ppm in dict.fromkeys(OSCILLATOR_PPM.get(name) for name in names):
        folder = build / kind if ppm is None else build / f"{kind}-osc{ppm:+g}"
        settings = defines if ppm is None else defines + [f"TB_OSC_PPM={ppm}"]
        if args.sim == "verilator":
            simulators[ppm] = [build_verilator(sources, folder, log, args.coverage, args.jobs, settings)]
        else:
            simulators[ppm] = ["vvp", "-n", build_icarus(sources, folder, log, settings)]

    # Scenarios of one oscillator offset share a binary and each runs in a
    # folder of its own, so several can run side by side
    printing = threading.Lock()

    def run_scenario(name):
        model_set, plusargs, limit_us, wall_limit, checks = SCENARIOS[name]
        folder = build / name
        run_log = folder / f"{kind}.log"
        folder.mkdir(parents=True, exist_ok=True)
        run_log.write_text("")
        extra = ()
        if "+faults=1" in plusargs:
            extra += ("faults.txt",)
        if "+capture=1" in plusargs and checks.get("stall"):
            extra += ("capture.txt",)
        stimulus = stimulus_folder(model_set, build, run_log, extra)
        plusargs = plusargs + [f"+stimulus={stimulus}/", f"+scenario={name}",
                               f"+limit_us={limit_us}", f"+results={folder}/"]
        if args.plant:
            plusargs.append(f"+plant={args.plant}")
        command = simulators[OSCILLATOR_PPM.get(name)] + plusargs
        if args.sim == "verilator":
            data = folder / "coverage.dat"
            command += ["+verilator+rand+reset+2", "+verilator+seed+7"]
            if args.coverage:
                command += [f"+verilator+coverage+file+{data}", "+finish_on_fail=1"]
        code, verdicts, seconds = simulate(command, run_log, args.time_limit or wall_limit)
        verdict = verdicts[-1] if verdicts else "no verdict"
        if args.expect_fail:
            good = code != 0 and verdicts == ["FAIL"] and "tb_checker: ERROR" in run_log.read_text()
        else:
            good = code == 0 and verdicts == ["PASS"]
            if checks and code in (0, 1) and verdicts:
                misses = analyse(name, checks, stimulus, folder, run_log)
                good = good and misses == 0
        report = (f"run_top: {name:14s} {kind:9s} {'PASS' if good else 'FAIL'} "
                  f"(exit {code}, verdict {verdict}, {seconds:.0f} s, log {run_log})")
        if not good:
            report += "\n" + tail(run_log)
        with printing:
            print(report, flush=True)
        return good

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        results = list(pool.map(run_scenario, names))
    failures = results.count(False)
    coverage_files = [build / name / "coverage.dat" for name in names] if args.coverage else []

    if args.coverage:
        merged = build / "coverage.dat"
        existing = [str(path) for path in coverage_files if path.is_file()]
        if not existing:
            fail("no coverage data written")
        if run(["verilator_coverage", "--write", merged] + existing, log) != 0:
            fail("coverage merge failed, see " + str(log))
        hit, total, per_file = line_coverage(merged, build, log)
        if total == 0:
            fail("no RTL line found in the coverage annotation")
        share = 100.0 * hit / total
        report = build / "coverage.txt"
        lines = [f"{name:32s} {h:6d} / {t:6d}  {100.0 * h / max(t, 1):5.1f}%"
                 for name, h, t in per_file]
        lines.append(f"{'total':32s} {hit:6d} / {total:6d}  {share:5.1f}%")
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        if share < args.coverage_goal:
            print(f"run_top: FAIL line coverage {share:.1f}% below {args.coverage_goal}%")
            failures += 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
