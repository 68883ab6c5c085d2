#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_model.py  Holdover offsets of a testbench trace against the rule
# -----------------------------------------------------------------------------
import sys
from pathlib import Path

MASK = 0xFFFFFFFF
MT_MASK = (1 << 28) - 1
EPOCH_MASK = 0x7F

# Trace lines, one per event, in the order of the reference. Within one
# cycle the order is B, R, C, F, M, W, S, A. S comes in the cycle in which
# the group acts on the pulse.
#   S  jump known cycle                   sync pulse seen by the group
#   B  tile epoch cycle                   step 1 of a mark job
#   M  tile coarse L epoch_valid epoch D untimed
#                                         O update, 16 D from step 1
#   W  tile pulse cycle                   P write step, pulse in the same cycle
#   F  D cycle                            epoch loss, 16 D as held for the captures
#   R  tile                               capture read, which decides P or O
#   C  tile D                             capture of O0 owed since a loss
#   A  tile                               alignment loss
#   H  tile offset epoch                  offset of a hit
#   K  tile offset                        offset of a mark
FIELDS = dict(S=3, B=3, M=7, W=3, F=2, R=1, C=2, A=1, H=3, K=2)
TILE_LINES = "BMWRCAHK"


def signed32(value):
    value &= MASK
    return value - (1 << 32) if value >> 31 else value


def drift_offset(offset, base):
    return ((signed32(offset - base) * 13107 + (1 << 19)) >> 20) & MT_MASK


class Tile:
    """O, O0 and P of one tile with the epochs of O and O0. Configuration
    clears them, and nothing else does."""

    def __init__(self):
        self.offset = 0
        self.offset_known = False
        self.offset_held = False
        self.epoch = 0
        self.base = 0
        self.base_known = False
        self.base_epoch = 0
        self.phase = 0
        self.phase_known = False

    def update(self, coarse, local_time, epoch_valid, epoch):
        step = ((5 * coarse - local_time) & 0xFFFFFFF) << 4
        new_epoch = epoch != self.epoch
        if self.offset_known and not new_epoch:
            self.offset = (self.offset + (signed32(step - self.offset) >> 4)) & MASK
        else:
            self.offset = step

        # in holdover O0 follows a mark of another epoch than its own
        if not epoch_valid and (not self.base_known or self.base_epoch != epoch):
            self.base = self.offset
            self.base_known = True
            self.base_epoch = epoch
        self.offset_known = True
        self.offset_held = True
        self.epoch = epoch

    def holdover(self, epoch=None):
        if not (self.offset_known and self.base_known):
            return 0
        if epoch is not None and epoch != self.epoch:
            return 0
        return drift_offset(self.offset, self.base)


class Sums:
    """Current epoch of the tiles and the sync sums S of that epoch and of
    the one before it."""

    def __init__(self):
        self.now = 0
        self.now_known = True
        self.previous = 0
        self.previous_known = False
        self.epoch = 0
        self.epoch_known = False

    def copy(self):
        other = Sums()
        other.__dict__.update(self.__dict__)
        return other

    def at_loss(self):
        if self.now_known:
            return self.now, self.epoch
        return self.previous, (self.epoch - 1) & EPOCH_MASK


class Job:
    def __init__(self, tile, epoch, sums, state):
        self.tile = tile
        self.current = not sums.epoch_known or epoch == sums.epoch
        previous = sums.epoch_known and epoch == (sums.epoch - 1) & EPOCH_MASK
        if self.current:
            self.sum, self.sum_known = (sums.now, True) if sums.now_known else (0, False)
        elif previous and sums.previous_known:
            self.sum, self.sum_known = sums.previous, True
        else:
            self.sum, self.sum_known = 0, False
        self.phase_known = state.phase_known
        self.phase_old = state.phase
        self.strobed = False
        self.updated = False
        self.new_phase = 0
        self.write = self.take = False


class Replay:
    """Group rules of the correction engine: the sync sums, P kept from
    mark to loss, captures made one tile at a time with D_loss and S_loss
    held until the last one, and an offset of zero from a loss up to the
    next mark of every tile that owes O0."""

    def __init__(self):
        self.tiles = [Tile() for _ in range(4)]
        self.sums = Sums()
        self.history = []
        self.owed = [False] * 4
        self.zeroed = [False] * 4
        self.fall_phase = self.fall_sum = self.fall_epoch = 0
        self.job = None
        self.capture_phased = [None] * 4
        self.learned_cycle = None
        self.last_pulse = None
        self.ahead = None
        self.missed = False
        self.written = None
        self.marks = self.compared = self.nonzero = self.differ = self.zero_rule = 0
        self.pulses = self.phase_writes = self.taken = self.strobed = self.restarts = self.empty = 0
        self.problems = []

    def problem(self, number, text):
        self.differ += 1
        if len(self.problems) < 10:
            self.problems.append(f"line {number}: {text}")

    def remember(self, cycle):
        self.history.append((cycle, self.sums.copy()))
        del self.history[:-8]

    def sums_before(self, cycle):
        """The sums as they were at the start of the given cycle."""
        state = self.sums
        for changed, before in reversed(self.history):
            if changed < cycle:
                break
            state = before
        return state

    def phased_before(self, cycle):
        """Whether a tile had a P at the start of the cycle."""
        phased = [state.phase_known for state in self.tiles]
        if self.written is not None and self.written[0] == cycle:
            phased[self.written[1]] = self.written[2]
        return any(phased)

    def pulse(self, jump, known, cycle):
        self.remember(cycle)
        self.last_pulse = cycle
        sums = self.sums
        if sums.now_known and not known and not self.phased_before(cycle):
            # no P rests on the sum, so it restarts at once
            sums.previous_known = False
            self.empty += 1
        elif sums.now_known:
            sums.previous, sums.previous_known = sums.now, True
            sums.now = (sums.now + jump) & MASK
            sums.now_known = known
        else:
            # the sum restarts, and no P rests on it any more
            sums.previous_known = False
            sums.now_known = True
            for state in self.tiles:
                state.phase_known = False
            self.restarts += 1
        if sums.epoch_known and cycle != self.learned_cycle:
            sums.epoch = (sums.epoch + 1) & EPOCH_MASK
        if self.job is not None:
            self.job.strobed = True

    def line(self, number, kind, values):
        # A mark one epoch ahead acts in the cycle after its step 1, unless
        # a sync pulse acts in that cycle or the one before
        if self.ahead is not None:
            step, self.ahead = self.ahead, None
            if not (kind == "S" and values[2] in (step, step + 1)):
                self.pulse(0, False, step + 1)
                self.missed = True

        if kind == "S":
            # after a missed pulse the count of the next one spans two epochs
            jump, known, cycle = values
            self.pulses += 1
            self.pulse(jump, bool(known) and not self.missed, cycle)
            self.missed = False

        elif kind == "B":
            tile, epoch, cycle = values
            sums = self.sums
            ahead = sums.epoch_known and epoch == (sums.epoch + 1) & EPOCH_MASK
            self.job = Job(tile, epoch, sums, self.tiles[tile])
            # a pulse in the cycle before step 1 stops the job too
            self.job.strobed = self.last_pulse == cycle - 1
            if not sums.epoch_known:
                self.remember(cycle)
                sums.epoch, sums.epoch_known = epoch, True
                self.learned_cycle = cycle
            elif ahead and not self.job.strobed:
                self.ahead = cycle

        elif kind == "M":
            tile, coarse, local_time, epoch_valid, epoch, ref_phase, untimed = values
            state = self.tiles[tile]
            state.update(coarse, local_time, bool(epoch_valid), epoch)
            self.zeroed[tile] = False
            self.marks += 1
            job = self.job
            if job is None or job.tile != tile:
                self.problem(number, f"tile {tile} O update without step 1")
                return
            settling = any(self.owed)
            job.updated = True
            job.new_phase = (state.offset - ref_phase - job.sum) & MASK
            # a mark with the holdover bit counted on the tile's own clock
            timed = bool(epoch_valid) and not untimed
            job.write = timed and job.sum_known
            job.take = timed and not settling and job.current and not job.sum_known and job.phase_known

        elif kind == "W":
            tile, pulse, cycle = values
            job, self.job = self.job, None
            if job is None or job.tile != tile or not job.updated:
                self.problem(number, f"tile {tile} P step without an O update")
                return
            if job.strobed:
                self.strobed += job.write or job.take
                return
            if job.write:
                state = self.tiles[tile]
                self.written = (cycle, tile, state.phase_known)
                state.phase, state.phase_known = job.new_phase, True
                self.phase_writes += 1
            if job.take and not pulse:
                self.remember(cycle)
                self.sums.now = (job.new_phase - job.phase_old) & MASK
                self.sums.now_known = True
                self.taken += 1

        elif kind == "F":
            fall_phase, cycle = values
            # D_loss and S_loss come from the last valid cycle and hold
            # while captures are owed
            if not any(self.owed):
                self.fall_phase = fall_phase
                self.fall_sum, self.fall_epoch = self.sums_before(cycle - 1).at_loss()
            elif fall_phase != self.fall_phase:
                self.problem(number, f"D at the loss {fall_phase} while {self.fall_phase} is held")
            for tile, state in enumerate(self.tiles):
                if state.offset_held:
                    self.owed[tile] = self.zeroed[tile] = True

        elif kind == "R":
            self.capture_phased[values[0]] = self.tiles[values[0]].phase_known

        elif kind == "C":
            tile, fall_phase = values
            state = self.tiles[tile]
            phased, self.capture_phased[tile] = self.capture_phased[tile], None
            if not self.owed[tile]:
                self.problem(number, f"tile {tile} captured without a debt")
            if phased is None:
                self.problem(number, f"tile {tile} captured without a read")
            if fall_phase != self.fall_phase:
                self.problem(number, f"tile {tile} capture with D {fall_phase}, held {self.fall_phase}")
            if phased:
                state.base = (state.phase + self.fall_phase + self.fall_sum) & MASK
                state.base_epoch = self.fall_epoch
            else:
                state.base = state.offset
                state.base_epoch = state.epoch
            state.base_known = True
            self.owed[tile] = False

        elif kind == "A":
            self.tiles[values[0]].offset_known = False

        else:
            tile, offset = values[:2]
            model = self.tiles[tile].holdover(*values[2:])
            self.compared += 1
            self.nonzero += offset != 0
            if self.zeroed[tile] or self.owed[tile]:
                self.zero_rule += model != 0
                model = 0
            if model != offset:
                self.problem(number, f"tile {tile} {kind} offset {offset}, model {model}")


def replay(lines):
    """The replay of trace lines, or the number and text of the first line
    that is not understood."""
    result = Replay()
    for number, line in enumerate(lines, 1):
        kind, *words = line.split() or [""]
        try:
            values = [int(word) for word in words]
        except ValueError:
            values = None
        if (values is None or FIELDS.get(kind) != len(values) or
                (kind in TILE_LINES and not 0 <= values[0] < 4)):
            return None, f"line {number}: not understood: {line}"
        result.line(number, kind, values)
    return result, None


def main(path):
    result, error = replay(Path(path).read_text().splitlines())
    if error:
        print(error)
        return 1

    for text in result.problems:
        print(text)
    print(f"model check: {result.marks} offset updates, {result.compared} offsets compared, "
          f"{result.nonzero} not zero, {result.differ} differ, {result.zero_rule} zero after a loss "
          f"where the offset of O - O0 is not")
    print(f"model sums: {result.pulses} pulses, {result.phase_writes} P written, {result.taken} S taken, "
          f"{result.strobed} stopped by a pulse, {result.restarts} restarts, {result.empty} without P")
    if result.differ or result.compared == 0 or result.nonzero == 0:
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_model.py TRACE")
    sys.exit(main(sys.argv[1]))
