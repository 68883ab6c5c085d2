# -----------------------------------------------------------------------------
# trace.py  Testbench trace for the model's second pass
# -----------------------------------------------------------------------------
import math

import numpy as np

from model import params

ALIGN_BEFORE_PS = 5e6
ALIGN_AFTER_PS = 1e6
RESET_MARGIN_PS = 1e6
JOB_MARGIN_PS = 100e3
FALL_MARGIN_PS = 100e3
RETURN_CYCLES = 2048
DP_CYCLE_PS = 8000.0
SYNC_MARGIN_PS = 100e3
SYNC_DELAY_PS = 100e3
LATE_MARK_PS = 5e6


class TraceError(Exception):
    pass


class Timebase:
    """Map between model time (ps of the scanner reference) and simulation
    time (ns), the same map as model_to_sim of the testbench."""

    def __init__(self, zero_ns, ppm, wander_ppm, wander_us):
        self.zero_ns = zero_ns
        self.scale = 1.0 + ppm * 1e-6
        self.wander = wander_ppm * 1e-6
        self.period_ns = wander_us * 1e3

    def to_sim(self, model_ps):
        t_ns = np.asarray(model_ps, dtype=float) * 1e-3
        phase = 2 * math.pi * t_ns / self.period_ns
        return (self.zero_ns + t_ns * self.scale
                - self.wander * self.period_ns / (2 * math.pi) * (np.cos(phase) - 1.0))

    def to_model(self, sim_ns):
        sim_ns = np.asarray(sim_ns, dtype=float)
        t_ns = (sim_ns - self.zero_ns) / self.scale
        for _ in range(4):
            phase = 2 * math.pi * t_ns / self.period_ns
            slope = self.scale + self.wander * np.sin(phase)
            t_ns = t_ns - (self.to_sim(t_ns * 1e3) - sim_ns) / slope
        return t_ns * 1e3


def read(path):
    """Events of a trace file, with every time in model ps."""
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("timebase "):
        raise TraceError(f"{path}: no time base line")
    timebase = Timebase(*[float(value) for value in lines[0].split()[1:5]])
    result = dict(timebase=timebase, aligned=[], epoch=[], dp_reset=[], marks=[], falls=[], syncs=[],
                  counters={}, windows=[], end=None)
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            kind = words[0]
            if kind == "aligned" and len(words) == 4:
                result["aligned"].append((float(timebase.to_model(float(words[3]))), int(words[1]),
                                          int(words[2])))
            elif kind in ("epoch", "dp_reset") and len(words) == 3:
                result[kind].append((float(timebase.to_model(float(words[2]))), int(words[1])))
            elif kind == "mark" and len(words) == 8:
                tile, parity, coarse, local_time, offset, phase = [int(word) for word in words[1:7]]
                result["marks"].append(dict(tile=tile, parity=parity, coarse=coarse, local_time=local_time,
                                            offset=offset, phase=phase,
                                            time=float(timebase.to_model(float(words[7])))))
            elif kind == "fall" and len(words) == 4:
                result["falls"].append((float(timebase.to_model(float(words[3]))), int(words[1]),
                                        int(words[2])))
            elif kind == "sync" and len(words) == 5:
                group, jump, known = [int(word) for word in words[1:4]]
                if not (0 <= group < 4 and 0 <= jump < 1 << 32 and known in (0, 1)):
                    raise ValueError
                result["syncs"].append((float(timebase.to_model(float(words[4]))), group, jump, bool(known)))
            elif kind == "counter" and len(words) == 4:
                result["counters"][(words[1], int(words[2]))] = int(words[3])
            elif kind == "window" and len(words) == 3:
                result["windows"].append((int(words[1]), int(words[2])))
            elif kind == "end" and len(words) == 2:
                result["end"] = float(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise TraceError(f"{path}: unreadable line {number}: {line}")
    if result["end"] is None:
        raise TraceError(f"{path}: no end line, the run did not finish")
    if not result["marks"]:
        raise TraceError(f"{path}: no time mark was traced")
    return result


def intervals(changes, tile=None, low=0):
    """Intervals (ps) in which a traced level equals low. The level starts
    at the other value."""
    spans = []
    begin = None
    level = 1 - low
    for event in changes:
        when, value = (event[0], event[-1]) if tile is None else (event[0], event[2])
        if tile is not None and event[1] != tile:
            continue
        if value == low and level != low:
            begin = when
        elif value != low and level == low:
            spans.append((-np.inf if begin is None else begin, when))
        level = value
    if level == low:
        spans.append((-np.inf if begin is None else begin, np.inf))
    return spans


def epoch_returns(trace):
    """Rises of epoch_valid after at least 2,048 dp cycles without it."""
    return [high for low, high in intervals(trace["epoch"])
            if high > 0 and high != np.inf and high - low >= RETURN_CYCLES * DP_CYCLE_PS]


def alignment_changes(trace):
    """(time, tile, level) from time zero on. Earlier changes are left out,
    because the set-up waits until every tile is aligned."""
    return [(when, tile, value) for when, tile, value in trace["aligned"] if when >= 0]


def apply(entries, trace):
    """Entries of the model's first pass with the traced L stamps, epoch
    states and alignment losses. Marks that never updated O in the RTL are
    removed. Returns the entries, the events for the merge and a list of
    problems, each a sentence."""
    problems = []
    tile = entries["tile"]
    kind = entries["kind"]
    count = len(tile)
    arrival = entries["arrival"]

    # Marks by tile, epoch parity and coarse time, so the tag of a kept mark
    # carries the traced parity into the offset rule. The same key comes
    # back two sync pulses later, so each traced mark goes to the stimulus
    # mark nearest to it in time, and to that one only.
    marks = trace["marks"]
    traced = {}
    for number, mark in enumerate(marks):
        traced.setdefault((mark["tile"], mark["parity"], mark["coarse"]), []).append(number)
    pairs = []
    for index in np.flatnonzero(kind == 1):
        key = (int(tile[index]), int(entries["tag"][index]) & 1, int(entries["coarse"][index]) & 0xFFFFFFF)
        pairs += [(abs(marks[number]["time"] - arrival[index]), int(index), number)
                  for number in traced.get(key, ())]
    chosen, claimed = {}, set()
    for _, index, number in sorted(pairs):
        if index not in chosen and number not in claimed:
            chosen[index] = number
            claimed.add(number)
    keep = np.ones(count, dtype=bool)
    local_time = 4 * np.floor(arrival / DP_CYCLE_PS).astype(np.int64)
    when = arrival.copy()
    mark_offset = np.full(count, -1, dtype=np.int64)
    ref_phase = np.zeros(count, dtype=np.int64)
    unaligned = {t: intervals(trace["aligned"], tile=t) for t in range(16)}
    resets = intervals(trace["dp_reset"], low=1)
    missing = []
    for index in np.flatnonzero(kind == 1):
        if int(index) not in chosen:
            keep[index] = False
            excused = (any(low - ALIGN_BEFORE_PS <= arrival[index] <= high + ALIGN_AFTER_PS
                           for low, high in unaligned[int(tile[index])]) or
                       any(low - RESET_MARGIN_PS <= arrival[index] <= high + RESET_MARGIN_PS
                           for low, high in resets))
            if not excused and arrival[index] < trace_end_ps(trace):
                missing.append((arrival[index], int(tile[index])))
            continue
        mark = marks[chosen[int(index)]]
        local_time[index] = mark["local_time"]
        ref_phase[index] = mark["phase"]
        when[index] = mark["time"]
        # The traced offset is read a few cycles after the O update, so for
        # an update just before a dp reset or an alignment loss of the tile
        # it can show the reset or the loss instead, and it is not compared.
        # A job read before an alignment loss that writes O just after it
        # leaves O unknown, which the model does not follow either.
        if not any(low - JOB_MARGIN_PS <= mark["time"] < low for low, _ in resets) and \
                not any(low - JOB_MARGIN_PS <= mark["time"] < low + JOB_MARGIN_PS
                        for low, _ in unaligned[int(tile[index])]):
            mark_offset[index] = mark["offset"]
    unknown = [(mark["tile"], mark["parity"], mark["coarse"]) for number, mark in enumerate(marks)
               if number not in claimed]
    if missing:
        first = min(missing)
        problems.append(f"{len(missing)} time marks of the stimulus never updated O while their tile was "
                        f"aligned, the first of tile {first[1]} at {first[0] / 1e6:.3f} us")
    if unknown:
        problems.append(f"{len(unknown)} traced time marks are not in the stimulus, the first "
                        f"{unknown[0]}")

    # Epoch state of every entry at its traced time (marks) or arrival (hits)
    invalid = np.zeros(count, dtype=bool)
    for low, high in intervals(trace["epoch"]):
        invalid |= (when >= low) & (when < high)
    entries = dict(entries, local_time=local_time, epoch_invalid=invalid, mark_offset=mark_offset,
                   ref_phase=ref_phase, when=when)

    # First entry of each tile after each traced alignment loss, in the
    # order in which the offset pass takes them
    realigned = np.zeros(count, dtype=bool)
    for t in range(16):
        rows = np.flatnonzero((tile == t) & keep)
        for low, _ in unaligned[t]:
            if low < 0:
                continue
            later = rows[when[rows] >= low]
            if later.size:
                realigned[later[np.argmin(when[later])]] = True
    entries["realigned"] = realigned

    entries = {name: value[keep] for name, value in entries.items() if name != "syncs"}
    falls, unmatched = epoch_falls(trace)
    entries["falls"] = falls
    if unmatched:
        problems.append(f"{unmatched} epoch losses without the reference phase of every correction group")
    entries["syncs"] = list(trace["syncs"])
    problems += sync_problems(entries, trace["syncs"])
    events = dict(epoch_returns=epoch_returns(trace), alignment=alignment_changes(trace))
    return entries, events, problems


def epoch_falls(trace):
    """Every traced epoch loss with 16 D of each correction group, from the
    fall lines written one cycle after it. Returns the losses and the
    number of losses that lack a group's line."""
    falls, unmatched = [], 0
    for low, _ in intervals(trace["epoch"]):
        if low == -np.inf:
            continue
        phases = [[phase for when, number, phase in trace["falls"]
                   if number == group and low <= when <= low + FALL_MARGIN_PS] for group in range(4)]
        unmatched += not all(phases)
        falls.append((low, tuple(lines[0] if lines else 0 for lines in phases)))
    return falls, unmatched


def sync_problems(entries, syncs):
    """Sync lines that do not come as one line of every correction group
    with the same jump, and marks whose epoch disagrees with the number of
    traced pulses before them. A mark of the old epoch may still be read
    shortly after a pulse."""
    problems = []
    pulses = []
    for line in sorted(syncs):
        if pulses and line[0] - pulses[-1][0][0] <= SYNC_MARGIN_PS:
            pulses[-1].append(line)
        else:
            pulses.append([line])
    split = [lines for lines in pulses
             if sorted(group for _, group, _, _ in lines) != [0, 1, 2, 3] or
             len({(jump, known) for _, _, jump, known in lines}) != 1]
    if split:
        problems.append(f"{len(split)} sync pulses without one equal line of every correction group, the "
                        f"first at {split[0][0][0] / 1e6:.3f} us")

    for group in range(4):
        times = np.array(sorted(time for time, number, _, _ in syncs if number == group))
        rows = np.flatnonzero((entries["kind"] == 1) & (entries["tile"] // 4 == group))
        if rows.size == 0:
            continue
        when = entries["when"][rows]
        before = np.searchsorted(times, when, side="right")
        lead = (((entries["tag"][rows] & 0x7F) - before + 64) & 0x7F) - 64
        since = when - np.concatenate(([-np.inf], times))[before]
        wrong = (lead != lead.max()) & ~((lead == lead.max() - 1) & (since <= LATE_MARK_PS))
        if wrong.any():
            first = rows[np.flatnonzero(wrong)[0]]
            problems.append(f"{int(wrong.sum())} time marks of correction group {group} whose epoch does not "
                            f"follow the traced sync pulses, the first of tile {entries['tile'][first]} at "
                            f"{entries['when'][first] / 1e6:.3f} us")
    return problems


def stimulus_syncs(spec):
    """Sync pulses of a stimulus set as every correction group takes them,
    (time, group, jump, known), for a pass without a trace. N of the first
    pulse is unknown. The pass keeps D at zero, as if R ran on through a
    stop of the reference, so N of a later pulse is the whole spacing."""
    times = sorted(float(time) for time in spec["syncs"])
    if spec["ref_off"] is not None:
        times.append(float(spec["resync"]))
    pulses = []
    for number, time in enumerate(times):
        periods = 0 if number == 0 else int(round((time - times[number - 1]) / params.REF_PERIOD_PS))
        pulses += [(time + SYNC_DELAY_PS, group, (-80 * periods) & 0xFFFFFFFF, number > 0) for group in range(4)]
    return pulses


def trace_end_ps(trace):
    return float(trace["timebase"].to_model(trace["end"]))
