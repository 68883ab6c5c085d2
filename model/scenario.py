# -----------------------------------------------------------------------------
# scenario.py  Stimulus sets for the top-level testbench
# -----------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

from model import asic as asic_model
from model import datapath, link, physics
from model import params as p
from model import trace as testbench_trace
from model.tables import read_tables

RECEIVE_LATENCY_PS = 300e3
RETRAIN_PS = 20e6
RELOCK_PS = 60e6
CUT_LEAD_PS = 1e6
CHECK_MARGIN_PS = 5e6
RISK_MARGIN_PS = 600e3
RISK_REJOIN_PERIODS = 20
CHUNK_PS = 100e6
CHUNK_OVERLAP_PS = 1e6
CAPTURE_TILE = 5
SYNC_LATENCY_PS = 100e3
TIGHT_PS = 10e3
WINDOW_ADDRESS = 0x200000
BUSY_GAP_PS = (0.9e6, 1.0e6)
SETS = ("short", "resets", "steady", "burst", "stall", "stall_short", "ref_loss", "ref_reset", "retrain",
        "silence", "errors", "access", "sync_loss", "quiet_resets", "sync_down", "down_loss", "reset_down",
        "sync_busy")


# =============================================================================
# Tile clocks
# =============================================================================

class TileClock:
    """Piecewise-linear map between reference time and tile-local time."""

    def __init__(self):
        self.reference = [0.0]
        self.local = [0.0]
        self.ppm = [0.0]

    def change(self, reference_time, ppm):
        self.local.append(self.to_local(reference_time))
        self.reference.append(reference_time)
        self.ppm.append(ppm)

    def to_local(self, time):
        time = np.asarray(time, dtype=float)
        index = np.searchsorted(self.reference, time, side="right") - 1
        index = np.maximum(index, 0)
        base = np.asarray(self.reference)[index]
        return np.asarray(self.local)[index] + (time - base) * (1 + np.asarray(self.ppm)[index] * 1e-6)

    def to_reference(self, local):
        local = np.asarray(local, dtype=float)
        index = np.maximum(np.searchsorted(self.local, local, side="right") - 1, 0)
        base = np.asarray(self.local)[index]
        return np.asarray(self.reference)[index] + (local - base) / (1 + np.asarray(self.ppm)[index] * 1e-6)


# =============================================================================
# Scenario definitions
# =============================================================================

def definition(name):
    # The silence time-out is left at its reset value in every set
    base = dict(seed=11, stop=20e6, rates=[], times=None, disabled=(), crc=(), cut=(), code=(),
                idle_code=(), crc_widest={}, lane_cut={}, silent={}, syncs=(0.0,), sync_coarse=None,
                ref_off=None, ref_on=None, resync=None, holdover_ppm=50.0, stalls=(), capture=False,
                registers=[], window=4, tile_counters=True, busy=None)
    if name == "short":
        base.update(seed=3, stop=20e6, times=[2.0e6, 3.1e6, 4.6e6, 4.66e6, 6.2e6, 8.0e6, 9.5e6,
                                            11.0e6, 12.4e6], disabled=(3, 12),
                    crc=((5, 2),), cut=((10, 1),))
    elif name == "resets":
        base.update(seed=5, stop=300e6, rates=[(2e6, 290e6, 2.0e6)])
    elif name == "steady":
        base.update(seed=5, stop=1210e6, rates=[(2e6, 1202e6, 2.0e6)])
    elif name == "burst":
        base.update(seed=7, stop=410e6, rates=[(2e6, 100e6, 2.0e6), (100e6, 200e6, 4.0e6),
                                               (200e6, 400e6, 2.0e6)])
    elif name == "stall":
        base.update(seed=15, stop=14000e6, rates=[(2e6, 13990e6, 2.0e6)], capture=True,
                    stalls=((50e6, 10050e6), (10900e6, 11400e6)))
    elif name == "stall_short":
        base.update(seed=15, stop=4800e6, rates=[(2e6, 4790e6, 2.0e6)], capture=True,
                    stalls=((50e6, 3500e6), (3550e6, 3750e6)))
    elif name == "ref_loss":
        # Tiles alternate between +50 and -50 ppm in holdover, and tile 6
        # loses its lanes for 10 us in the middle of it
        base.update(seed=9, stop=2710e6, rates=[(2e6, 2700e6, 2.0e6)], ref_off=100e6,
                    ref_on=2300e6, resync=2400e6,
                    holdover_ppm=[50.0 if tile % 2 == 0 else -50.0 for tile in range(16)],
                    lane_cut={6: [(1000e6, 1010e6, 1110e6)]})
    elif name == "ref_reset":
        base.update(seed=19, stop=610e6, rates=[(2e6, 600e6, 2.0e6)], ref_off=60e6,
                    ref_on=360e6, resync=420e6,
                    holdover_ppm=[50.0 if tile % 2 == 0 else -50.0 for tile in range(16)])
    elif name == "retrain":
        base.update(seed=21, stop=610e6, rates=[(2e6, 600e6, 2.0e6)],
                    lane_cut={5: [(200e6, 230e6, 330e6)]})
    elif name == "silence":
        base.update(seed=13, stop=160e6, rates=[(2e6, 150e6, 2.0e6)], silent={5: [(30e6, 40e6)]})
    elif name == "errors":
        # Tile 5 sits at the centre of the block and is among the busiest
        base.update(seed=23, stop=410e6, rates=[(2e6, 400e6, 2.0e6)],
                    crc=tuple((5, ordinal) for ordinal in range(20, 200, 12)), crc_widest={5: 6},
                    code=tuple((5, ordinal) for ordinal in range(26, 200, 24)),
                    idle_code=tuple((5, ordinal) for ordinal in range(30, 200, 24)))
    elif name == "access":
        base.update(seed=17, stop=160e6, rates=[(2e6, 150e6, 2.0e6)])
    elif name == "sync_loss":
        # The tiles' epoch began before the run, so no sync pulse is sent at
        # time zero and the one at 60 us restarts a coarse count of
        # 46,330,724. The reference stops 54 us later, and the tiles spread
        # from -50 to +50 ppm in holdover.
        base.update(seed=25, stop=420e6, rates=[(2e6, 410e6, 2.0e6)], syncs=(60e6,), sync_coarse=46330724,
                    ref_off=114e6, ref_on=300e6, resync=360e6,
                    holdover_ppm=[-50.0 + 100.0 * tile / 15 for tile in range(16)])
    elif name == "quiet_resets":
        # Module counters only, which shortens the reading before time zero
        base.update(seed=27, stop=70e6, rates=[(2e6, 60e6, 2.0e6)], tile_counters=False)
    elif name == "sync_down":
        # Tile 12 is down across a sync pulse and the reference loss after it,
        # so its O is of the old epoch when its lanes return in holdover. Its
        # frames resume at 430 us, 110 us before the reference returns.
        holdover = [-50.0 + 100.0 * tile / 15 for tile in range(16)]
        holdover[12] = 45.0
        base.update(seed=29, stop=660e6, rates=[(2e6, 650e6, 2.0e6)], syncs=(40e6,), sync_coarse=23871406,
                    ref_off=50e6, ref_on=540e6, resync=600e6, holdover_ppm=holdover, window=6,
                    lane_cut={12: [(30e6, 330e6, 430e6)]})
    elif name == "down_loss":
        # Tile 9 is down for 300 us on the reference before it is lost and
        # returns 5 us into holdover. The cut is placed so that the last hit
        # of tile 9 is released 2 us before the alignment loss, because a
        # release close to the loss depends on receive latencies that the
        # model does not follow.
        base.update(seed=31, stop=669e6, rates=[(2e6, 659e6, 2.0e6)], ref_off=334e6, ref_on=549e6,
                    resync=609e6, holdover_ppm=[-50.0 + 50.0 * tile / 15 for tile in range(16)], window=6,
                    lane_cut={9: [(34e6, 339e6, 439e6)]})
    elif name == "reset_down":
        # Tile 5 is down from 70 us to 375 us, and the reference is lost at
        # 370 us. The dp reset at 130 us comes from run_top.py (+resets),
        # late enough to follow the testbench's reg reset case. It sets
        # WINDOW back to 4, and the testbench writes 4 again just after it,
        # so 6 is written at 160 us.
        base.update(seed=33, stop=760e6, rates=[(2e6, 750e6, 2.0e6)], ref_off=370e6, ref_on=640e6,
                    resync=700e6, holdover_ppm=[50.0 * tile / 15 for tile in range(16)], window=6,
                    registers=[(160e3, WINDOW_ADDRESS, 6)], lane_cut={5: [(70e6, 375e6, 410e6)]})
    elif name == "sync_busy":
        # Tile 5 is down from 29 us across the sync pulse at 37 us and the
        # loss at 43 us. Tiles 4, 6 and 7 trigger about once a microsecond
        # from 33 us to 46 us, so that the group sends no mark between the
        # pulse and the loss. Other events pause meanwhile, because with
        # them the three links would run full. Tile 5 runs 98 ppm fast
        # against osc_25.
        holdover = [-50.0 + 100.0 * tile / 15 for tile in range(16)]
        holdover[5] = 48.9
        base.update(seed=35, stop=720e6, rates=[(2e6, 33e6, 2.0e6), (46e6, 710e6, 2.0e6)], syncs=(0.0, 37e6),
                    ref_off=43e6, ref_on=600e6, resync=660e6, holdover_ppm=holdover, window=6,
                    lane_cut={5: [(29e6, 323e6, 343e6)]}, busy=((4, 6, 7), 33e6, 46e6))
    else:
        raise SystemExit(f"unknown scenario {name}")
    return base


def epoch_starts(spec):
    """Reference times (ps) at which the tiles' epochs begin, epoch 1 first.
    With sync_coarse set, epoch 1 began before the run and the first sync
    pulse ends it at that coarse count."""
    starts = [float(time) for time in spec["syncs"]]
    if spec["sync_coarse"] is not None:
        starts.insert(0, starts[0] - spec["sync_coarse"] * p.REF_PERIOD_PS)
    if spec["ref_off"] is not None:
        starts.append(spec["resync"])
    return starts


def epoch_at(spec, time):
    """Number of the tiles' epoch at a reference time (ps)."""
    return int(np.searchsorted(epoch_starts(spec), time, side="right"))


def busy_deposits(rng, spec, first_event):
    """Events of the busy tiles, 0.9 to 1.0 us apart, each with one 511 keV
    photon into the centre of every busy tile at the same time."""
    if spec["busy"] is None:
        return None
    tiles, start, stop = spec["busy"]
    gaps = rng.uniform(*BUSY_GAP_PS, int((stop - start) / BUSY_GAP_PS[0]) + 1)
    times = start + np.cumsum(gaps) - gaps[0]
    times = times[times < stop]
    parts = []
    for tile in tiles:
        x = 16.0 * (tile % 4) + 4.0
        y = 16.0 * (tile // 4) + 4.0
        part = physics.annihilation_deposits(rng, times, (x, x + 8.0), (y, y + 8.0))
        part["event"] = first_event + part["event"]
        parts.append(part)
    return physics.merge_deposits(*parts)


def event_times(rng, spec):
    if spec["times"] is not None:
        return np.array(spec["times"], dtype=float)
    parts = []
    for start, stop, rate in spec["rates"]:
        count = rng.poisson(rate * (stop - start) * 1e-12)
        parts.append(rng.uniform(start, stop, count))
    return np.sort(np.concatenate(parts))


# =============================================================================
# Generation
# =============================================================================

def generate(name, trace_path=None, physical_path=None):
    """Stimulus and expected results of one set. With trace_path, the second
    pass takes the alignment changes, epoch changes and mark stamps of a
    testbench trace instead of the estimates from the stimulus. With
    physical_path, the holdover record of the same run, a third pass gives
    every untimed entry its tile's drift since the epoch loss as offset."""
    spec = definition(name)
    rng = np.random.default_rng(spec["seed"])
    stop = spec["stop"]
    tables = read_tables("data/tables")
    asic = asic_model.make_asic()

    # Tile clocks, epochs and holdover
    clocks = [TileClock() for _ in range(16)]
    syncs_ref = epoch_starts(spec)
    if spec["ref_off"] is not None:
        if np.isscalar(spec["holdover_ppm"]):
            offsets = rng.uniform(-spec["holdover_ppm"], spec["holdover_ppm"], 16)
        else:
            offsets = np.asarray(spec["holdover_ppm"], dtype=float)
        for tile in range(16):
            clocks[tile].change(spec["ref_off"], offsets[tile])
            clocks[tile].change(spec["ref_on"], 0.0)

    # Physics and digitization in chunks, carrying the detections after each
    # chunk's last trigger into the next chunk
    times = event_times(rng, spec)
    busy = busy_deposits(rng, spec, len(times))
    tile_hits = [[] for _ in range(16)]
    ready = np.zeros(16)
    carry = None
    previous_cut = -np.inf
    background_event = len(times) if busy is None else int(busy["event"].max()) + 1
    for chunk_start in np.arange(0.0, stop, CHUNK_PS):
        chunk_stop = min(stop, chunk_start + CHUNK_PS)
        chosen = (times >= chunk_start) & (times < chunk_stop)
        deposits = physics.annihilation_deposits(rng, times[chosen])
        deposits["event"] = np.flatnonzero(chosen)[deposits["event"]]
        if busy is not None:
            inside = (busy["time"] >= chunk_start) & (busy["time"] < chunk_stop)
            deposits = physics.merge_deposits(deposits, {key: value[inside] for key, value in busy.items()})
        background = physics.lutetium_deposits(rng, chunk_start, chunk_stop, background_event)
        background_event += background["time"].size
        parts = [physics.photons(rng, physics.merge_deposits(deposits, background), asic["pde"]),
                 physics.dark_counts(rng, chunk_start - (1e6 if chunk_start == 0 else 0), chunk_stop)]
        if carry is not None:
            parts.append(carry)
        detected = physics.merge_photons(*parts)
        cut = chunk_stop - CHUNK_OVERLAP_PS if chunk_stop < stop else np.inf
        tile_of, _ = physics.pixel_tile(detected["pixel"])
        for tile in range(16):
            clock = clocks[tile]
            mine = tile_of == tile
            local = dict(time=clock.to_local(detected["time"][mine]), pixel=detected["pixel"][mine],
                         event=detected["event"][mine])
            syncs = clock.to_local(np.array(syncs_ref))
            start_after = np.full(16, max(float(syncs[0]), ready[tile], float(clock.to_local(previous_cut))))
            hits = asic_model.digitize(local, asic, spec["disabled"], syncs, start_after,
                                       float(clock.to_local(cut)))
            if hits is not None:
                tile_hits[tile].append(hits)
                ready[tile] = hits["trigger"][-1] + p.INTEGRATION_PS + p.BUSY_PS
        later_part = detected["time"] >= cut
        carry = {key: value[later_part] for key, value in detected.items()}
        previous_cut = cut

    # Per tile: link schedule and symbols
    phases = rng.uniform(0.0, p.SYMBOL_PS, 16)
    lane_skews = rng.uniform(-1000.0, 1000.0, 16)
    lanes, streams = [], {}
    origins = {}
    code_errors = np.zeros(16, dtype=np.int64)
    for tile in range(16):
        clock = clocks[tile]
        syncs = clock.to_local(np.array(syncs_ref))
        if tile_hits[tile]:
            hits = {key: np.concatenate([part[key] for part in tile_hits[tile]]) for key in tile_hits[tile][0]}
        else:
            hits = dict(trigger=np.zeros(0), tile=np.zeros(0, dtype=np.int64))
        start = phases[tile]
        first_mark = 100e3 + 50e3 * tile
        intervals = list(spec["silent"].get(tile, []))
        intervals += [(low - CUT_LEAD_PS, resume) for low, _, resume in spec["lane_cut"].get(tile, [])]
        silent = [tuple(clock.to_local(np.array(interval))) for interval in intervals]
        frames, marks = asic_model.schedule(hits["trigger"], start, clock.to_local(stop), first_mark, silent)

        def epoch_tag(local_time):
            epoch = int(np.searchsorted(syncs, local_time, side="right"))
            reference_time = float(clock.to_reference(local_time))
            holdover = (spec["ref_off"] is not None and spec["ref_off"] <= reference_time < spec["resync"])
            return (int(holdover) << 7) | (epoch & 0x7F), syncs[epoch - 1]

        # Frames in slot order, sequence numbers in trigger order
        records = []
        for sequence, (index, slot) in enumerate(frames):
            if slot < 0:
                continue
            tag, _ = epoch_tag(hits["trigger"][index])
            payload = datapath.pack_hit(sequence & 0xFFFF, tag, hits["coarse"][index], hits["valid"][index],
                                        hits["phase"][index], hits["delta"][index], hits["fine"][index],
                                        hits["count"][index])
            records.append((slot, "hit", payload))
            origins[(tile, sequence & 0xFFFF)] = (int(hits["event"][index]),
                                                  float(clock.to_reference(hits["trigger"][index])))
        for slot, stamp in marks:
            tag, sync = epoch_tag(stamp)
            coarse = int(np.floor((stamp - sync) / p.REF_PERIOD_PS))
            records.append((slot, "mark", datapath.pack_mark(tag, coarse)))
        records.sort()

        # Faults: CRC errors, frames cut short and code errors
        crc = {ordinal for t, ordinal in spec["crc"] if t == tile}
        crc |= widest_gaps(records, spec["crc_widest"].get(tile, 0))
        cut = {ordinal for t, ordinal in spec["cut"] if t == tile}
        code = {ordinal for t, ordinal in spec["code"] if t == tile}
        idle_code = {ordinal for t, ordinal in spec["idle_code"] if t == tile}
        corrupt = []
        last_slot = int(np.ceil((clock.to_local(stop) - start) / p.SYMBOL_PS))
        lane0, lane1 = link.LaneEncoder(), link.LaneEncoder()
        cursor = 0
        ordinal = -1
        for slot, kind, payload in records:
            lane0.idle(slot - cursor)
            lane1.idle(slot - cursor)
            body = link.frame_bytes(payload)
            if kind == "hit":
                ordinal += 1
                if ordinal in crc:
                    body = body[:20] + bytes([body[20] ^ 0x10]) + body[21:]
                if ordinal in code:
                    corrupt.append(slot + 1 + 12)
                if ordinal in idle_code and slot > cursor:
                    corrupt.append(slot - 1)
            start_pair = link.K27_7 if kind == "hit" else link.K23_7
            lane0.control(start_pair)
            lane1.control(start_pair)
            pairs = len(body) // 2
            for pair in range(pairs):
                if kind == "hit" and ordinal in cut and pair >= 20:
                    lane0.idle(1)
                    lane1.idle(1)
                else:
                    lane0.data(body[2 * pair])
                    lane1.data(body[2 * pair + 1])
            cursor = slot + 1 + pairs
        lane0.idle(max(0, last_slot - cursor))
        lane1.idle(max(0, last_slot - cursor))
        for index in corrupt:
            lane0.symbols[index] = invalid_symbol(lane0.symbols[index])
        code_errors[tile] = len(corrupt)
        streams[tile] = (lane0.symbols, lane1.symbols)

        # Clock segments of both lanes
        for lane, lane_start in ((0, start), (1, max(0.0, start + lane_skews[tile]))):
            lane_offset = lane_start - start
            for segment, (reference, local_time, ppm) in enumerate(zip(clock.reference, clock.local, clock.ppm)):
                first = 0 if segment == 0 else int(np.ceil((local_time - start) / p.SYMBOL_PS))
                symbol_time = float(clock.to_reference(start + first * p.SYMBOL_PS)) + lane_offset
                lanes.append((tile, lane, first, int(round(symbol_time)), ppm))

    # Receiver, as the RTL sees the lanes
    counters = datapath.new_counters()
    received = []
    for tile in range(16):
        symbols0, symbols1 = streams[tile]
        clock = clocks[tile]
        for pair, kind, payload, reason in link.decode_pairs(symbols0, symbols1):
            pairs = 34 if kind == "hit" else 5
            arrival = float(clock.to_reference(phases[tile] + (pair + pairs) * p.SYMBOL_PS)) + RECEIVE_LATENCY_PS
            if reason == "crc":
                counters["rx_crc_errors"][tile] += 1
                continue
            if reason == "cut":
                counters["rx_cut_frames"][tile] += 1
                continue
            counters["rx_frames" if kind == "hit" else "rx_marks"][tile] += 1
            received.append((tile, arrival, kind, payload))

    entries = entries_from_received(received, spec)
    entries["syncs"] = testbench_trace.stimulus_syncs(spec)
    entries["source"] = np.full(len(entries["kind"]), -1, dtype=np.int64)
    entries["trigger_time"] = np.full(len(entries["kind"]), np.nan)
    for row in np.flatnonzero(entries["kind"] == 0):
        entries["source"][row], entries["trigger_time"][row] = origins[(int(entries["tile"][row]),
                                                                         int(entries["seq"][row]))]
    timing = estimated_timing(spec)
    problems = []
    if trace_path is not None:
        testbench = testbench_trace.read(trace_path)
        entries, timing, problems = testbench_trace.apply(entries, testbench)
    settings = datapath.Settings(window=spec["window"])
    singles, events, fields, counters = datapath.run(entries, tables, settings, counters,
                                                     inactive_at_start=range(16), **timing)
    physical = None
    if physical_path is not None:
        offsets = physical_offsets(entries, clocks, testbench, read_oscillator(physical_path))
        physical = physical_pass(entries, offsets, tables, settings, timing)
    trace = []
    datapath.merge(fields, settings, datapath.new_counters(), range(16), trace, **timing)
    capture = [(arrival, kind, payload) for tile, arrival, kind, payload in sorted(received)
               if tile == CAPTURE_TILE]
    return dict(spec=spec, lanes=lanes, streams=streams, singles=singles, events=events, fields=fields,
                counters=counters, code_errors=code_errors, capture=capture, stop=stop,
                risks=timing_risks(trace, settings, stop), traced=trace_path is not None,
                problems=problems, physical=physical)


# =============================================================================
# Physical holdover offsets
# =============================================================================

def read_oscillator(path):
    """Period (ns), offset and wander (ppm) and wander period (us) of the
    local oscillator, from the oscillator line of a holdover record."""
    for line in open(path).read().splitlines():
        words = line.split()
        if words and words[0] == "oscillator" and len(words) == 5:
            return tuple(float(word) for word in words[1:])
    raise testbench_trace.TraceError(f"{path}: no oscillator line")


def local_periods(sim_ns, oscillator):
    """Reference periods counted by L / 5 from simulation time zero. The
    oscillator period is stretched by 1 + x with x = offset + wander
    sin(2 pi t / wander period), and 1 / (1 + x) is taken to second order."""
    period, offset, wander, wander_us = oscillator
    a, b = offset * 1e-6, wander * 1e-6
    omega = 2 * np.pi / (wander_us * 1e3)
    t = np.asarray(sim_ns, dtype=float)
    first = a * t + b * (1 - np.cos(omega * t)) / omega
    second = (a * a * t + 2 * a * b * (1 - np.cos(omega * t)) / omega +
              b * b * (t / 2 - np.sin(2 * omega * t) / (4 * omega)))
    return (t - first + second) / (period / 4)


def physical_offsets(entries, clocks, testbench, oscillator):
    """Holdover offset of every entry equal to its tile's drift against
    L / 5 from the last traced fall of epoch_valid to its arrival, rounded
    to whole periods. Zero before the first fall."""
    timebase = testbench["timebase"]
    falls = np.array(sorted(when for when, level in testbench["epoch"] if level == 0))
    arrival = entries["arrival"]
    since = np.searchsorted(falls, arrival, side="right") - 1
    offsets = np.zeros(len(arrival), dtype=np.int64)

    def drift(tile, time):
        return clocks[tile].to_local(time) / p.REF_PERIOD_PS - local_periods(timebase.to_sim(time), oscillator)

    for tile in range(16):
        rows = np.flatnonzero((entries["tile"] == tile) & (since >= 0))
        if rows.size:
            periods = drift(tile, arrival[rows]) - drift(tile, falls[since[rows]])
            offsets[rows] = np.rint(periods).astype(np.int64) & datapath.MT_MASK
    return offsets


def physical_pass(entries, offsets, tables, settings, timing):
    """Singles, each with the hits of its event, when every untimed entry
    takes the given holdover offset instead of the one formed from O and O0."""
    fields = datapath.correct(entries, tables, datapath.new_counters())
    holdover = np.where(fields["untimed"], offsets, 0)
    fields["holdover"] = holdover
    fields["mt"] = (fields["coarse"] + (fields["tag"] & 1) * (1 << 27) - holdover) & datapath.MT_MASK
    released = datapath.merge(fields, settings, datapath.new_counters(), range(16), **timing)
    singles = []
    for event in datapath.build_events(fields, released, settings):
        crystal, kev, inside, energy_bin = datapath.position(event, tables, settings)
        if not inside:
            continue
        keys = datapath.event_keys(fields, event)
        t_est, overflow, _, _ = datapath.estimate(keys, tables["weights"], energy_bin, settings)
        word = datapath.single_word(event["start"], t_est, crystal, kev, event["untimed"], event["pileup"],
                                    overflow)
        singles.append((word, event_hits(fields, event)))
    return singles


def event_hits(fields, event):
    """Tile and sequence number of every hit of an event, as TILE:SEQ."""
    return " ".join(f"{fields['tile'][index]}:{fields['seq'][index]}" for index in event["members"])


def whole_check(result):
    """Untimed interactions seen by two or more tiles, with triggers within
    one reference period, whose earliest tile hit opens an event. With
    right holdover offsets their hits lie well inside the event window of
    four periods, so none may be split over several events. An event opened
    by an earlier hit can end inside an interaction, so those are left out."""
    fields = result["fields"]
    mt = fields["mt"]
    found = {}
    for number, event in enumerate(result["events"]):
        for index in event["members"]:
            if fields["source"][index] >= 0 and fields["untimed"][index]:
                found.setdefault(int(fields["source"][index]), []).append((number, int(index)))
    checked = split = widest = 0
    first = None
    for hits in found.values():
        times = [fields["trigger_time"][index] for _, index in hits]
        if len({int(fields["tile"][index]) for _, index in hits}) < 2 or max(times) - min(times) > TIGHT_PS:
            continue
        number, leader = min(hits, key=lambda hit: int(datapath.mt_diff(mt[hit[1]], mt[hits[0][1]])))
        if result["events"][number]["start"] != mt[leader]:
            continue
        checked += 1
        widest = max(widest, max(int(datapath.mt_diff(mt[index], mt[leader])) for _, index in hits))
        if len({number for number, _ in hits}) > 1:
            split += 1
            first = min(times) if first is None else min(first, min(times))
    lines = [f"holdover events whole        {checked:6d} untimed interactions on two or more tiles within one "
             f"period, {split} split, merge times at most {widest} periods apart"]
    if split:
        lines.append(f"MISS {split} untimed interactions split over several events, the first at "
                     f"{first / 1e6:.3f} us")
    if checked == 0:
        lines.append("MISS no untimed interaction on two or more tiles opened an event")
    return lines


def estimated_timing(spec):
    """Epoch returns and alignment changes as far as the stimulus tells
    them: the return at the sync pulse, and a lane outage from its cut to
    the return of the lanes."""
    returns = [spec["resync"] + SYNC_LATENCY_PS] if spec["ref_off"] is not None else []
    alignment = []
    for tile, cuts in spec["lane_cut"].items():
        for low, high, _ in cuts:
            alignment += [(low, tile, 0), (high, tile, 1)]
    return dict(epoch_returns=returns, alignment=sorted(alignment))


def offset_check(result):
    """Holdover offset of every traced mark against the model's."""
    fields = result["fields"]
    rows = np.flatnonzero((fields["kind"] == 1) & (fields.get("mark_offset", np.full(len(fields["kind"]), -1)) >= 0))
    differ = rows[fields["holdover"][rows] != fields["mark_offset"][rows]]
    lines = [f"marks traced                 {rows.size:6d}, {rows.size - differ.size} holdover offsets equal "
             f"to the model, {int((fields['holdover'][rows] != 0).sum())} of them not zero"]
    for index in differ[:8]:
        lines.append(f"MISS mark of tile {fields['tile'][index]} at {fields['arrival'][index] / 1e6:.3f} us: "
                     f"holdover offset {fields['mark_offset'][index]} in the RTL, "
                     f"{fields['holdover'][index]} in the model")
    if differ.size > 8:
        lines.append(f"MISS {differ.size - 8} more marks with another holdover offset")
    return lines


def widest_gaps(records, count):
    """Ordinals of the hit frames whose loss leaves the longest gap between
    entries, each followed by a hit frame that held back the next mark."""
    if count == 0:
        return set()
    gaps = []
    ordinal = -1
    for index, (slot, kind, _) in enumerate(records):
        if kind != "hit":
            continue
        ordinal += 1
        if 0 < index < len(records) - 1 and records[index + 1][1] == "hit":
            previous_end = records[index - 1][0] + (p.HIT_PAIRS if records[index - 1][1] == "hit" else p.MARK_PAIRS)
            gaps.append((records[index + 1][0] - previous_end, ordinal))
    gaps.sort(reverse=True)
    return {ordinal for _, ordinal in gaps[:count]}


# Every control symbol of 8b/10b, both running disparities
CONTROL_SYMBOLS = {(six << 4) | four for six, four in
                   [(0b001111, x) for x in (0b0100, 0b1001, 0b0101, 0b0011, 0b0010, 0b1010, 0b0110, 0b1000)] +
                   [(0b110000, x) for x in (0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111)] +
                   [(six, 0b1000) for six in (0b111010, 0b110110, 0b101110, 0b011110)] +
                   [(six, 0b0111) for six in (0b000101, 0b001001, 0b010001, 0b100001)]}


def invalid_symbol(symbol):
    """The symbol with two bits of one sub-block swapped into a code that is
    neither data nor control. Each sub-block keeps its count of ones, so the
    running disparity is the same before and after it."""
    for low, high in [(a, b) for a in range(4, 10) for b in range(a + 1, 10)] + \
                     [(a, b) for a in range(4) for b in range(a + 1, 4)]:
        if (symbol >> low) & 1 != (symbol >> high) & 1:
            swapped = symbol ^ (1 << low) ^ (1 << high)
            if link.DECODE_VALUE[swapped] < 0 and swapped not in CONTROL_SYMBOLS:
                return swapped
    raise ValueError(f"no invalid code near symbol {symbol:03x}")


def timing_risks(trace, settings, stop):
    """Merge decisions that a change of receiver latency could turn over."""
    timeout = settings.silence * datapath.DP_CYCLE_PS
    risks = []
    for when, tile, what, margin in trace:
        if when > stop:
            continue
        if what == "quiet" and timeout - RISK_MARGIN_PS <= margin < timeout:
            risks.append((when, tile, "arrived just before the silence time-out"))
        elif what == "after_drop" and margin < RISK_MARGIN_PS:
            risks.append((when, tile, "arrived just after the silence time-out"))
        elif what == "rejoin" and margin < RISK_REJOIN_PERIODS:
            risks.append((when, tile, "rejoin mark close to the release point"))
    return risks


def entries_from_received(received, spec):
    received.sort(key=lambda item: (item[0], item[1]))
    count = len(received)
    entries = dict(kind=np.zeros(count, dtype=np.int64), tile=np.zeros(count, dtype=np.int64),
                   seq=np.zeros(count, dtype=np.int64), tag=np.zeros(count, dtype=np.int64),
                   coarse=np.zeros(count, dtype=np.int64), arrival=np.zeros(count),
                   epoch_invalid=np.zeros(count, dtype=bool), restart=np.zeros(count, dtype=bool),
                   valid=np.zeros((count, 16), dtype=bool))
    for name in ("phase", "delta", "fine", "count"):
        entries[name] = np.zeros((count, 16), dtype=np.int64)
    for row, (tile, arrival, kind, payload) in enumerate(received):
        entries["tile"][row] = tile
        entries["arrival"][row] = arrival
        if kind == "mark":
            fields = datapath.unpack_mark(payload)
            entries["kind"][row] = 1
        else:
            fields = datapath.unpack_hit(payload)
            for name in ("seq", "valid", "phase", "delta", "fine", "count"):
                entries[name][row] = fields[name]
        entries["tag"][row] = fields["tag"]
        entries["coarse"][row] = fields["coarse"]
        if spec["ref_off"] is not None:
            entries["epoch_invalid"][row] = spec["ref_off"] <= arrival < spec["resync"]

    # Every lane realigns after a relock of the link PLLs and after an outage
    entries["realigned"] = np.zeros(count, dtype=bool)
    for tile in range(16):
        losses = [low for low, _, _ in spec["lane_cut"].get(tile, [])]
        if spec["ref_off"] is not None:
            losses += [spec["ref_off"], spec["ref_on"]]
        rows = np.flatnonzero(entries["tile"] == tile)
        for when in losses:
            later_rows = rows[entries["arrival"][rows] >= when]
            if later_rows.size:
                entries["realigned"][later_rows[0]] = True
    return entries


# =============================================================================
# Files
# =============================================================================

def excused_intervals(spec):
    """Last-hit times (ps, epoch) around reference changes whose singles the
    model cannot predict, because every lane retrains after a relock."""
    if spec["ref_off"] is None:
        return []
    loss = epoch_at(spec, spec["ref_off"])
    return [(spec["ref_off"] - CHECK_MARGIN_PS, spec["ref_off"] + RELOCK_PS, loss),
            (spec["ref_on"] - CHECK_MARGIN_PS, spec["ref_on"] + RELOCK_PS, loss),
            (spec["resync"] - CHECK_MARGIN_PS, spec["stop"], loss),
            (spec["resync"], spec["resync"] + RETRAIN_PS + CHECK_MARGIN_PS, loss + 1)]


def check_flag(result, event):
    """1 exact, 2 crystal, energy and untimed flag only, 0 excused.

    Without the L stamps of a trace, the model's holdover offsets can differ
    from the RTL's by a period, so event times between the loss and the next
    sync are compared only in a traced pass."""
    spec = result["spec"]
    if spec["ref_off"] is None:
        return 1
    last = event_last_hit_ps(result, event)
    epoch = result["fields"]["tag"][event["members"][0]] & 0x7F
    for low, high, window_epoch in excused_intervals(spec):
        if epoch == window_epoch and low <= last <= high:
            return 0
    if epoch == epoch_at(spec, spec["ref_off"]) and last > spec["ref_off"] and not result.get("traced"):
        return 2
    return 1


def event_last_hit_ps(result, event):
    fields = result["fields"]
    coarse = fields["coarse"][event["members"]].max()
    epoch = fields["tag"][event["members"][0]] & 0x7F
    return epoch_starts(result["spec"])[epoch - 1] + coarse * p.REF_PERIOD_PS


def write(result, folder, command):
    os.makedirs(folder, exist_ok=True)
    spec = result["spec"]
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(f"Generated by \"{command}\" run from the repository root, with the tables of data/tables.\n")
    with open(os.path.join(folder, "lanes.txt"), "w") as handle:
        for tile, lane, first, start, ppm in result["lanes"]:
            handle.write(f"{tile} {lane} {first} {start} {ppm:.3f}\n")
    for tile, (symbols0, symbols1) in result["streams"].items():
        for lane, symbols in ((0, symbols0), (1, symbols1)):
            with open(os.path.join(folder, f"tile{tile}_lane{lane}.hex"), "w") as handle:
                handle.write("".join(f"{symbol:03x}\n" for symbol in symbols))

    actions = [(time, "sync") for time in spec["syncs"]]
    if spec["ref_off"] is not None:
        actions += [(spec["ref_off"], "ref_off"), (spec["ref_on"], "ref_on"), (spec["resync"], "sync")]
    for low, high in spec["stalls"]:
        actions += [(low, "bus_stall"), (high, "bus_ready")]
    actions.append((result["stop"], "end"))
    with open(os.path.join(folder, "control.txt"), "w") as handle:
        for time, action in sorted(actions):
            handle.write(f"{int(time // 1000)} {action}\n")
    writes = list(spec["registers"])
    if spec["window"] != datapath.Settings().window:
        writes.append((0, WINDOW_ADDRESS, spec["window"]))
    with open(os.path.join(folder, "registers.txt"), "w") as handle:
        for time, address, data in writes:
            handle.write(f"{time} {address:06x} {data:08x}\n")

    windows = []
    with open(os.path.join(folder, "singles.hex"), "w") as hex_file, \
            open(os.path.join(folder, "singles_info.txt"), "w") as info_file:
        for event in result["events"]:
            if not event["inside"]:
                continue
            hex_file.write(f"{event['single']:016x}\n")
            info_file.write(f"{int(event_last_hit_ps(result, event) // 1000)} {check_flag(result, event)}\n")
    for low, high, epoch in excused_intervals(spec):
        base = epoch_starts(spec)[epoch - 1]
        windows.append((time_field(max(0.0, low - base) / 1000, epoch), time_field((high - base) / 1000, epoch)))
    with open(os.path.join(folder, "windows.txt"), "w") as handle:
        for low, high in windows:
            handle.write(f"{low:010x} {high:010x}\n")

    # Counters: -1 where the model cannot predict the value
    counters = result["counters"]
    unpredicted = spec["ref_off"] is not None
    release = name_of(command) not in ("short", "resets") and spec["tile_counters"]
    with open(os.path.join(folder, "counters.txt"), "w") as handle:
        for name in datapath.TILE_COUNTERS if spec["tile_counters"] else ():
            for tile in range(16):
                value = -1 if unpredicted and name not in ("rx_crc_errors", "rx_cut_frames") else counters[name][tile]
                handle.write(f"{name} {tile} {value}\n")
        for name in datapath.MODULE_COUNTERS:
            handle.write(f"{name} -1 {-1 if unpredicted else counters[name]}\n")
        if release:
            for tile in range(16):
                cut = len(spec["lane_cut"].get(tile, []))
                code = -1 if unpredicted or cut else int(result["code_errors"][tile])
                handle.write(f"code_errors {tile} {code}\n")
                handle.write(f"full_drops {tile} 0\n")
                handle.write(f"retrains {tile} {-1 if unpredicted else cut}\n")

    # Hits of every expected single, and the singles of the physical pass
    if result.get("physical") is not None:
        with open(os.path.join(folder, "singles_hits.txt"), "w") as handle:
            for event in result["events"]:
                if event["inside"]:
                    handle.write(event_hits(result["fields"], event) + "\n")
        with open(os.path.join(folder, "physical.txt"), "w") as handle:
            for word, hits in result["physical"]:
                handle.write(f"{word:016x} {hits}\n")

    # Lane outages, bus stalls and the frames of the capture tile
    if spec["lane_cut"]:
        with open(os.path.join(folder, "faults.txt"), "w") as handle:
            for tile, cuts in sorted(spec["lane_cut"].items()):
                for low, high, resume in cuts:
                    handle.write(f"{tile} {int(low // 1000)} {int(high // 1000)} {int(resume // 1000)}\n")
    if spec.get("capture"):
        with open(os.path.join(folder, "capture.txt"), "w") as handle:
            for arrival, kind, payload in result["capture"]:
                data = bytes(payload) if kind == "hit" else bytes(payload) + bytes(2)
                handle.write(f"{int(arrival // 1000)} {kind} {data.hex()}\n")


def name_of(command):
    words = command.split()
    return words[words.index("model.scenario") + 1] if "model.scenario" in words else ""


def time_field(nanoseconds, epoch):
    periods = int(nanoseconds // 10)
    return ((epoch & 1) << 37) | (periods << 10)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.scenario")
    parser.add_argument("name", choices=SETS)
    parser.add_argument("outdir")
    parser.add_argument("--trace", help="testbench trace of a run, for the second pass")
    parser.add_argument("--physical", help="holdover record of the same run, for a third pass with the "
                                           "physical holdover offsets")
    args = parser.parse_args()
    if args.physical and not args.trace:
        parser.error("--physical needs --trace")
    try:
        result = generate(args.name, args.trace, args.physical)
    except (testbench_trace.TraceError, OSError) as error:
        print(f"model.scenario: {error}")
        return 2
    command = f"python3 -m model.scenario {args.name} {args.outdir}"
    if args.trace:
        command += f" --trace {args.trace}"
    if args.physical:
        command += f" --physical {args.physical}"
    write(result, args.outdir, command)
    if args.trace:
        lines = ["MISS " + problem for problem in result["problems"]] + offset_check(result)
        if result["spec"]["ref_off"] is not None:
            lines += whole_check(result)
        with open(os.path.join(args.outdir, "trace_check.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    counters = result["counters"]
    print(f"{args.name}: {len(result['singles'])} singles, {counters['events']} events, "
          f"{int(counters['rx_frames'].sum())} frames, {int(counters['rx_marks'].sum())} marks")
    if result["physical"] is not None:
        print(f"{args.name}: {len(result['physical'])} singles with the physical holdover offsets")
    for when, tile, text in result["risks"]:
        print(f"warning: tile {tile} at {when / 1e6:.3f} us: {text}")


if __name__ == "__main__":
    sys.exit(main())
