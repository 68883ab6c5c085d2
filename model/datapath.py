# -----------------------------------------------------------------------------
# datapath.py  Bit-exact reference from tile frames to singles
# -----------------------------------------------------------------------------
import numpy as np

MT_BITS = 28
MT_MASK = (1 << MT_BITS) - 1
MT_HALF = 1 << (MT_BITS - 1)
DP_CYCLE_PS = 8000.0
JOB_PULSE_PS = (6.5 * DP_CYCLE_PS, 0.5 * DP_CYCLE_PS)

TILE_COUNTERS = ("rx_frames", "rx_marks", "rx_crc_errors", "rx_cut_frames", "lost_hits",
                 "drops", "inactive_hits")
MODULE_COUNTERS = ("events", "out_of_window", "gate_overflows", "singles")


class Settings:
    def __init__(self, **values):
        self.window = 4
        self.guard = 8
        self.silence = 800
        self.gate_m = 3
        self.gate_d = 256
        self.low = 250
        self.high = 750
        for name, value in values.items():
            setattr(self, name, value)


def new_counters():
    counters = {name: np.zeros(16, dtype=np.int64) for name in TILE_COUNTERS}
    counters.update({name: 0 for name in MODULE_COUNTERS})
    return counters


def later(a, b):
    """True where merge time a is later than b."""
    return ((np.asarray(b) - np.asarray(a)) & MT_MASK) >= MT_HALF


def mt_diff(a, b):
    """Signed difference a - b of merge times."""
    d = (np.asarray(a, dtype=np.int64) - b) & MT_MASK
    return np.where(d >= MT_HALF, d - (1 << MT_BITS), d)


# =============================================================================
# Frame payload
# =============================================================================

def pack_hit(seq, tag, coarse, valid, phase, delta, fine, count):
    field = 0
    for i in range(16):
        record = (int(valid[i]) << 27 | int(phase[i]) << 25 | int(delta[i]) << 19 |
                  int(fine[i]) << 12 | int(count[i])) if valid[i] else 0
        field = (field << 28) | record
    return (int(seq).to_bytes(2, "big") + bytes([int(tag), 0]) +
            (int(coarse) & 0xFFFFFFFF).to_bytes(4, "big") + field.to_bytes(56, "big"))


def pack_mark(tag, coarse):
    return bytes([int(tag), 0]) + (int(coarse) & 0xFFFFFFFF).to_bytes(4, "big")


def unpack_hit(payload):
    field = int.from_bytes(payload[8:64], "big")
    records = [(field >> (420 - 28 * i)) & ((1 << 28) - 1) for i in range(16)]
    records = np.array(records, dtype=np.int64)
    return dict(seq=int.from_bytes(payload[0:2], "big"), tag=payload[2],
                coarse=int.from_bytes(payload[4:8], "big"),
                valid=(records >> 27) & 1 == 1, phase=(records >> 25) & 3,
                delta=(records >> 19) & 63, fine=(records >> 12) & 127, count=records & 4095)


def unpack_mark(payload):
    return dict(tag=payload[0], coarse=int.from_bytes(payload[2:6], "big"))


def entries_from_hits(hits, tag):
    """Received entries straight from ASIC tile hits (no link), in trigger
    order per tile, between one time mark per tile before the first hit and
    one after the last, all arriving at once."""
    count = len(hits["tile"])
    order = np.lexsort((hits["trigger"], hits["tile"]))
    first, final = int(hits["coarse"].min()) - 1, int(hits["coarse"].max()) + 1000
    tiles = np.arange(16)
    entries = dict(kind=np.concatenate([np.ones(16, dtype=np.int64), np.zeros(count, dtype=np.int64),
                                        np.ones(16, dtype=np.int64)]),
                   tile=np.concatenate([tiles, hits["tile"][order], tiles]),
                   coarse=np.concatenate([np.full(16, first), hits["coarse"][order], np.full(16, final)]),
                   source=np.concatenate([np.full(16, -1), order, np.full(16, -1)]))
    total = count + 32
    entries["tag"] = np.full(total, tag)
    entries["arrival"] = np.zeros(total)
    entries["epoch_invalid"] = np.zeros(total, dtype=bool)
    entries["seq"] = np.zeros(total, dtype=np.int64)
    for name in ("valid", "phase", "delta", "fine", "count"):
        blank = np.zeros((16,) + hits[name].shape[1:], dtype=hits[name].dtype)
        entries[name] = np.concatenate([blank, hits[name][order], blank])
    for tile in range(16):
        mine = (entries["tile"] == tile) & (entries["kind"] == 0)
        entries["seq"][mine] = np.arange(mine.sum()) & 0xFFFF
    regroup = np.lexsort((np.arange(total), entries["tile"]))
    return {name: value[regroup] for name, value in entries.items()}


# =============================================================================
# Correction
# =============================================================================

def correct(entries, tables, counters, local_time=None):
    """Corrected fields of every received entry, section 5 of the
    specification. Entries are grouped by tile in arrival order. L comes
    from local_time, else from the entries' own local_time, else from the
    arrival times."""
    tile = entries["tile"]
    valid = entries["valid"]
    pixel = np.arange(16)[None, :]

    # Timestamps and counts
    ts = entries["delta"] * 1024 + entries["phase"] * 256 + tables["tdc"][tile[:, None], pixel, entries["fine"]]
    ts = np.where(valid, np.minimum(ts, (1 << 18) - 1), 0)
    counts = np.where(valid, np.minimum(65535, (entries["count"] * tables["gain"][tile[:, None], pixel]) >> 14), 0)
    gx = 4 * (tile[:, None] % 4) + pixel % 4
    gy = 4 * (tile[:, None] // 4) + pixel // 4
    hit = entries["kind"] == 0
    energy = np.where(hit, counts.sum(axis=1), 0)
    x_moment = np.where(hit, (counts * gx).sum(axis=1), 0)
    y_moment = np.where(hit, (counts * gy).sum(axis=1), 0)

    # Sequence gaps, kept through alignment losses and restarted by a dp reset
    for t in range(16):
        seq = entries["seq"][hit & (tile == t)]
        restart = entries.get("restart", np.zeros(len(tile), dtype=bool))[hit & (tile == t)]
        if seq.size > 1:
            gap = (seq[1:] - seq[:-1] - 1) & 0xFFFF
            counters["lost_hits"][t] += int(gap[~restart[1:]].sum())

    # Untimed flag and holdover offset
    untimed = ((entries["tag"] >> 7) & 1 == 1) | entries["epoch_invalid"]
    offset = np.zeros(len(tile), dtype=np.int64)
    if local_time is None:
        local_time = entries.get("local_time")
    if untimed.any():
        offset = holdover_offsets(entries, untimed, local_time)
    mt = (entries["coarse"] + (entries["tag"] & 1) * (1 << 27) - offset) & MT_MASK

    return dict(entries, ts=ts, counts=counts, energy=energy, x_moment=x_moment,
                y_moment=y_moment, untimed=untimed, mt=mt, holdover=offset)


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >= 1 << 31 else value


class HoldoverState:
    """Offset estimate O, tile phase P and stored offset O0 of one tile,
    section 5.5, in the widths of the RTL."""

    def __init__(self):
        self.reset()

    def reset(self):
        # configuration only, a dp reset keeps every field
        self.offset = 0
        self.offset_known = False
        self.offset_held = False
        self.epoch = 0
        self.base = 0
        self.base_known = False
        self.base_epoch = 0
        self.phase = 0
        self.phase_known = False

    def alignment_loss(self):
        self.offset_known = False

    def epoch_loss(self, fall_phase=0, fall_sum=0, fall_epoch=None):
        """O0 = P + 16 D_loss + S_loss in the epoch of S_loss, or O0 = O for
        a tile without P. P stays."""
        if not self.offset_held:
            return
        if self.phase_known:
            self.base = (self.phase + int(fall_phase) + int(fall_sum)) & 0xFFFFFFFF
            self.base_epoch = self.epoch if fall_epoch is None else int(fall_epoch) & 0x7F
        else:
            self.base = self.offset
            self.base_epoch = self.epoch
        self.base_known = True

    def mark(self, coarse, local_time, epoch_valid, epoch, ref_phase=0, sync_sum=0):
        """O update by a mark with the epoch of its tag (bits 6:0). The first
        mark of a new epoch loads O, because its coarse count restarted. In
        an invalid epoch O0 follows O when O0 is unknown or of another
        epoch. In a valid epoch P = O - 16 D - S is stored, unless sync_sum
        is None because S of the mark's epoch is not known."""
        step = ((5 * int(coarse) - int(local_time)) & 0xFFFFFFF) << 4
        epoch = int(epoch) & 0x7F
        if self.offset_known and epoch == self.epoch:
            self.offset = (self.offset + (signed32(step - self.offset) >> 4)) & 0xFFFFFFFF
        else:
            self.offset = step
        if not epoch_valid and (not self.base_known or self.base_epoch != epoch):
            self.base = self.offset
            self.base_known = True
            self.base_epoch = epoch
        if epoch_valid and sync_sum is not None:
            self.phase = (self.offset - int(ref_phase) - int(sync_sum)) & 0xFFFFFFFF
            self.phase_known = True
        self.offset_known = True
        self.offset_held = True
        self.epoch = epoch

    def holdover(self, epoch=None):
        """Holdover offset of an entry, zero for a hit of an epoch that O has
        not seen yet."""
        if not (self.offset_known and self.base_known):
            return 0
        if epoch is not None and int(epoch) & 0x7F != self.epoch:
            return 0
        return ((signed32(self.offset - self.base) * 13107 + (1 << 19)) >> 20) & MT_MASK


class SyncSum:
    """Current tile epoch of a correction group and the sync sum S of that
    epoch and of the one before it. At configuration S is zero and known
    and the epoch is unknown."""

    def __init__(self):
        self.epoch = 0
        self.epoch_known = False
        self.now = 0
        self.now_known = True
        self.before = 0
        self.before_known = False
        self.missed = False

    def pulse(self, jump=0, known=False, phased=True):
        """Sync pulse, or a mark one epoch ahead with known False. Returns
        True when S was unknown, so the sum restarts and every P goes. A
        pulse of unknown N while no tile has a P (phased False) restarts the
        sum at once."""
        restart = not self.now_known
        known = bool(known) and not self.missed
        if restart:
            self.before_known = False
            self.now_known = True
        elif not known and not phased:
            self.before_known = False
        else:
            self.before = self.now
            self.before_known = True
            self.now = (self.now + int(jump)) & 0xFFFFFFFF
            self.now_known = bool(known)
        if self.epoch_known:
            self.epoch = (self.epoch + 1) & 0x7F
        return restart

    def of(self, epoch):
        """S of a mark's epoch as (value, known, current). Before the first
        mark every epoch is taken as the current one."""
        if not self.epoch_known or epoch == self.epoch:
            return self.now, self.now_known, True
        if epoch == (self.epoch - 1) & 0x7F:
            return self.before, self.before_known, False
        return 0, False, False

    def at_loss(self):
        """S_loss and the epoch that O0 then belongs to. While S of the
        current epoch is unknown, the sum of the epoch before is taken."""
        if self.now_known:
            return self.now, self.epoch
        return self.before, (self.epoch - 1) & 0x7F


class HoldoverGroup:
    """The four tiles of a correction group with their shared sync sum."""

    def __init__(self):
        self.tiles = [HoldoverState() for _ in range(4)]
        self.sums = SyncSum()

    def pulse(self, jump=0, known=False):
        phased = any(state.phase_known for state in self.tiles)
        if self.sums.pulse(jump, known, phased):
            for state in self.tiles:
                state.phase_known = False

    def sync(self, jump=0, known=False):
        """Sync pulse of the monitor. After a pulse counted from a mark one
        epoch ahead, its N spans two epochs and counts as unknown."""
        self.pulse(jump, known)
        self.sums.missed = False

    def mark(self, tile, coarse, local_time, epoch_valid, epoch, ref_phase=0, strobed=False, holdover=False):
        """O update of one tile. S of the mark's epoch and the epoch state
        are read as at step 1. strobed marks a job that a sync pulse met
        between step 1 and its P write, which then stores no P and takes no
        S. A mark with the holdover bit counted on its own clock and gives
        neither."""
        epoch = int(epoch) & 0x7F
        sums = self.sums
        value, known, current = sums.of(epoch)
        if not sums.epoch_known:
            sums.epoch = epoch
            sums.epoch_known = True
        elif epoch == (sums.epoch + 1) & 0x7F:
            self.pulse()
            sums.missed = True
            strobed = True
        if holdover:
            strobed = True

        state = self.tiles[tile]
        phase, phase_known = state.phase, state.phase_known
        state.mark(coarse, local_time, epoch_valid, epoch, ref_phase,
                   value if known and not strobed else None)

        # S of an epoch with unknown N, as the S that leaves P unchanged
        if epoch_valid and current and not known and phase_known and not strobed:
            sums.now = (state.offset - int(ref_phase) - phase) & 0xFFFFFFFF
            sums.now_known = True

    def epoch_loss(self, fall_phase=0):
        fall_sum, fall_epoch = self.sums.at_loss()
        for state in self.tiles:
            state.epoch_loss(fall_phase, fall_sum, fall_epoch)


def epoch_falls(entries, order, when):
    """Epoch losses of the entries where no traced ones are given, as
    (time, 16 D of each group, rank): one before every entry, in the given
    order, whose epoch is invalid after one whose epoch is valid, with D
    taken as zero."""
    falls, was_invalid = [], False
    for rank, index in enumerate(order):
        invalid = bool(entries["epoch_invalid"][index])
        if invalid and not was_invalid:
            falls.append((float(when[index]), (0, 0, 0, 0), rank - 0.5))
        was_invalid = invalid
    return falls


def holdover_offsets(entries, untimed, local_time, syncs=None):
    """Holdover offset of every entry, section 5.5. local_time gives L of
    every entry, in 2 ns steps, from the cycle in which its first word
    reaches the head of the link FIFO, on a count that a dp reset does not
    restart. The epoch of an entry is bits 6:0 of its tag. An entry with
    realigned set follows an alignment loss of its tile. A dp reset
    (restart) changes none of the offsets. Entries of a correction group
    are taken in the order of when (traced mark jobs, else arrival), with
    ref_phase (16 D) of each mark and the group's epoch losses from falls,
    where the trace gives them. syncs lists the sync pulses as each group
    takes them, (time, group, jump, known) with the jump -80 N modulo 2^32.
    Without them only a mark one epoch ahead counts as a pulse."""
    if local_time is None:
        local_time = 4 * np.floor(entries["arrival"] / DP_CYCLE_PS).astype(np.int64)
    count = len(untimed)
    realigned = entries.get("realigned", np.zeros(count, dtype=bool))
    when = entries.get("when", entries.get("arrival", np.zeros(count)))
    ref_phase = entries.get("ref_phase", np.zeros(count, dtype=np.int64))
    if syncs is None:
        syncs = entries.get("syncs", ())
    order = np.lexsort((np.arange(count), when))
    rank = np.empty(count, dtype=np.int64)
    rank[order] = np.arange(count)
    falls = entries.get("falls")
    if falls is None:
        falls = epoch_falls(entries, order, when)
    else:
        falls = [(time, phases, -1) for time, phases in falls]
    offset = np.zeros(count, dtype=np.int64)
    for group in range(4):
        holdover = HoldoverGroup()
        rows = np.flatnonzero(entries["tile"] // 4 == group)
        pulses = sorted((float(time), int(jump), bool(known)) for time, number, jump, known in syncs
                        if number == group)
        pulse_times = np.array([time for time, _, _ in pulses])

        # A traced loss comes before the entries of its own time, and a pulse
        # after the loss of its own time. The group acts on a pulse a cycle
        # after its line, and stops every job whose O write follows the line
        # by one to six cycles (seven when a host read holds step 2). Such a
        # job read the sums before the pulse, so it is taken just before it.
        steps = [(time, float(position), 0, number) for number, (time, _, position) in enumerate(falls)]
        steps += [(time, -1.0, 1, number) for number, (time, _, _) in enumerate(pulses)]
        strobed = set()
        for index in rows:
            time = float(when[index])
            if entries["kind"][index] == 1 and pulse_times.size:
                met = pulse_times[(pulse_times > time - JOB_PULSE_PS[0]) & (pulse_times < time - JOB_PULSE_PS[1])]
                if met.size:
                    strobed.add(int(index))
                    steps.append((float(met[0]), -1.0, 0.5, int(index)))
                    continue
            steps.append((time, float(rank[index]), 2, int(index)))

        for _, _, kind, index in sorted(steps):
            if kind == 0:
                holdover.epoch_loss(falls[index][1][group])
                continue
            if kind == 1:
                holdover.sync(pulses[index][1], pulses[index][2])
                continue
            tile = int(entries["tile"][index]) % 4
            epoch = int(entries["tag"][index]) & 0x7F
            if realigned[index]:
                holdover.tiles[tile].alignment_loss()
            if entries["kind"][index] == 1:
                holdover.mark(tile, entries["coarse"][index], local_time[index],
                              not entries["epoch_invalid"][index], epoch, ref_phase[index], index in strobed,
                              bool(int(entries["tag"][index]) >> 7 & 1))
            if untimed[index]:
                offset[index] = holdover.tiles[tile].holdover(epoch)
    return offset


# =============================================================================
# Merge
# =============================================================================

def merge(fields, settings, counters, inactive_at_start=(), trace=None, epoch_returns=(), alignment=()):
    """Release order of the entries, section 6.1 and 6.2.

    Entries arrive at the merge at their arrival time (ps). Decisions take
    no time, which gives the same order as the RTL while every tile's entries
    are in merge time order. Returns the indices of released entries in
    order, with marks included. trace, when given, collects the drops,
    rejoins and quiet intervals with their margins. epoch_returns lists the
    times (ps) at which the merge sees the epoch return, and alignment the
    changes (time, tile, level) of the receivers' aligned levels."""
    tile = fields["tile"]
    mt = fields["mt"]
    kind = fields["kind"]
    arrival = fields["arrival"]
    silence_ps = (settings.silence or 0) * DP_CYCLE_PS

    order = np.lexsort((np.arange(len(tile)), arrival))
    queues = [[] for _ in range(16)]
    heads = [0] * 16
    last = [None] * 16
    quiet_since = [0.0] * 16
    active = [t not in inactive_at_start for t in range(16)]
    release_point = None
    released = []
    dropped_at = [None] * 16
    untimed = fields.get("untimed", np.zeros(len(tile), dtype=bool))
    need_timed = [False] * 16
    aligned = [True] * 16
    events = sorted([(when, 0, -1, 1) for when in epoch_returns] +
                    [(when, 1, t, level) for when, t, level in alignment])

    def empty(t):
        return heads[t] >= len(queues[t])

    def drain_inactive(t):
        nonlocal release_point
        while not empty(t) and not active[t]:
            index = queues[t][heads[t]]
            heads[t] += 1
            if (kind[index] == 1 and aligned[t] and (release_point is None or later(mt[index], release_point))
                    and not (need_timed[t] and untimed[index])):
                active[t] = True
                need_timed[t] = False
                if trace is not None and release_point is not None:
                    trace.append((arrival[index], t, "rejoin", int(mt_diff(mt[index], release_point))))
            elif kind[index] == 0:
                counters["inactive_hits"][t] += 1

    def release_all(now):
        nonlocal release_point
        while True:
            best = None
            for t in range(16):
                if active[t] and not empty(t):
                    index = queues[t][heads[t]]
                    if best is None or later(mt[best], mt[index]):
                        best = index
            if best is None:
                return
            head_tile = tile[best]
            for t in range(16):
                if t != head_tile and active[t] and empty(t):
                    if last[t] is None or later(mt[best], last[t]):
                        return
            heads[head_tile] += 1
            if empty(head_tile):
                quiet_since[head_tile] = max(quiet_since[head_tile], now)
            release_point = int(mt[best])
            released.append(best)

    def drop(when, t):
        active[t] = False
        counters["drops"][t] += 1
        dropped_at[t] = when
        if trace is not None:
            trace.append((when, t, "drop", 0))

    def check_silence(until):
        # Tiles that time out before the next arrival, in time order
        while True:
            due = [(quiet_since[t] + silence_ps, t) for t in range(16) if active[t] and empty(t)]
            due = [item for item in due if item[0] <= until]
            if not due:
                return
            when, t = min(due)
            drop(when, t)
            release_all(when)

    def alignment_change(when, t, level):
        # A tile that loses alignment leaves at once and its queue is drained
        aligned[t] = bool(level)
        if not level and active[t]:
            drop(when, t)
        drain_inactive(t)
        release_all(when)

    def epoch_return(when):
        # Holdover entries go as lost hits and every tile waits for a timed mark
        nonlocal release_point
        for t in range(16):
            if active[t]:
                active[t] = False
                counters["drops"][t] += 1
                dropped_at[t] = when
                if trace is not None:
                    trace.append((when, t, "drop", 0))
            need_timed[t] = True
        release_point = None
        for t in range(16):
            drain_inactive(t)
        release_all(when)

    def timed_events(until):
        while events and events[0][0] <= until:
            when, what, t, level = events.pop(0)
            if settings.silence is not None:
                check_silence(when)
            if what == 0:
                epoch_return(when)
            else:
                alignment_change(when, t, level)

    for index in order:
        now = arrival[index]
        timed_events(now)
        if settings.silence is not None:
            check_silence(now)
        t = tile[index]
        if trace is not None:
            if active[t] and empty(t) and last[t] is not None:
                trace.append((now, t, "quiet", now - quiet_since[t]))
            if not active[t] and dropped_at[t] is not None:
                trace.append((now, t, "after_drop", now - dropped_at[t]))
                dropped_at[t] = None
        queues[t].append(index)
        if last[t] is None or mt[index] != last[t]:
            quiet_since[t] = now
        last[t] = int(mt[index])
        drain_inactive(t)
        release_all(now)
    timed_events(np.inf)
    if settings.silence is not None:
        check_silence(np.inf)
    return np.array(released, dtype=np.int64)


# =============================================================================
# Event window
# =============================================================================

def build_events(fields, released, settings):
    events = []
    current = None
    previous_start = None
    for index in released:
        if fields["kind"][index] == 1:
            if current is not None and not later(current["start"] + settings.window, fields["mt"][index]):
                events.append(current)
                current = None
            continue
        mt = int(fields["mt"][index])
        if current is not None and (((mt - current["start"]) & MT_MASK) >= settings.window or
                                    len(current["members"]) == 16):
            events.append(current)
            current = None
        if current is None:
            pileup = previous_start is not None and ((mt - previous_start) & MT_MASK) < settings.guard
            current = dict(start=mt, members=[], pileup=bool(pileup))
            previous_start = mt
        current["members"].append(int(index))
    if current is not None:
        events.append(current)

    for event in events:
        members = np.array(event["members"])
        event["members"] = members
        event["untimed"] = bool(fields["untimed"][members].any())
        event["energy"] = int(fields["energy"][members].sum()) & 0xFFFFFF
        event["x_moment"] = int(fields["x_moment"][members].sum()) & 0xFFFFFFF
        event["y_moment"] = int(fields["y_moment"][members].sum()) & 0xFFFFFFF
    return events


def event_keys(fields, event):
    members = event["members"]
    valid = fields["valid"][members]
    rows, pixels = np.nonzero(valid)
    index = members[rows]
    offset = (fields["mt"][index] - event["start"]) & MT_MASK
    time = np.minimum(65535, offset * 1024 + fields["ts"][index, pixels])
    return (time << 8) | (fields["tile"][index] << 4) | pixels


# =============================================================================
# Estimator lane
# =============================================================================

def estimate(keys, weights, energy_bin, settings):
    """t_est, gate overflow, gate start j and kept keys of one event."""
    kept = np.sort(keys)[:32]
    n = kept.size
    if n == 0:
        return 0, True, 0, kept
    times = kept >> 8
    j = None
    for start in range(16):
        if start + settings.gate_m - 1 < n and times[start + settings.gate_m - 1] - times[start] <= settings.gate_d:
            j = start
            break
    overflow = j is None
    j = 0 if overflow else j
    m = min(16, n - j)
    x = times[j + np.minimum(np.arange(16), m - 1)]
    acc = int((weights[energy_bin].astype(np.int64) * x).sum())
    acc = ((acc + (1 << 37)) & ((1 << 38) - 1)) - (1 << 37)
    t_est = min(65535, max(0, (acc + (1 << 15)) >> 16))
    return t_est, overflow, j, kept


# =============================================================================
# Position, crystal and energy
# =============================================================================

def position(event, tables, settings):
    energy = event["energy"]
    if energy > 0:
        xbin = min(127, (8 * event["x_moment"]) // energy + 4)
        ybin = min(127, (8 * event["y_moment"]) // energy + 4)
    else:
        xbin = ybin = 0
    crystal = int(tables["crystal_map"][ybin * 128 + xbin])
    kev = min(1023, (energy * int(tables["crystal_gain"][crystal]) + (1 << 15)) >> 16)
    inside = settings.low <= kev <= settings.high
    return crystal, kev, inside, min(7, kev >> 7)


# =============================================================================
# Whole datapath
# =============================================================================

def single_word(start, t_est, crystal, energy, untimed, pileup, overflow, late=False):
    time = (start * 1024 + t_est) & ((1 << 38) - 1)
    return (time << 26 | crystal << 14 | energy << 4 | int(untimed) << 3 | int(late) << 2 |
            int(pileup) << 1 | int(overflow))


def run(entries, tables, settings=None, counters=None, inactive_at_start=(), epoch_returns=(), alignment=()):
    """Singles and counters of received entries. Returns (singles, events,
    fields, counters); every event dict gets its lane and position results.
    epoch_returns and alignment pass to the merge."""
    settings = settings or Settings()
    counters = counters if counters is not None else new_counters()
    fields = correct(entries, tables, counters)
    released = merge(fields, settings, counters, inactive_at_start, epoch_returns=epoch_returns,
                     alignment=alignment)
    events = build_events(fields, released, settings)
    singles = []
    for event in events:
        crystal, kev, inside, energy_bin = position(event, tables, settings)
        keys = event_keys(fields, event)
        t_est, overflow, j, kept = estimate(keys, tables["weights"], energy_bin, settings)
        event.update(crystal=crystal, kev=kev, inside=inside, bin=energy_bin, t_est=t_est,
                     overflow=overflow, gate_start=j, kept=kept)
        counters["events"] += 1
        counters["gate_overflows"] += int(overflow)
        if inside:
            counters["singles"] += 1
            event["single"] = single_word(event["start"], t_est, crystal, kev, event["untimed"],
                                          event["pileup"], overflow)
            singles.append(event["single"])
        else:
            counters["out_of_window"] += 1
    return singles, events, fields, counters
