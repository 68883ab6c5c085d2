# -----------------------------------------------------------------------------
# test_model.py  Sequence and holdover rules on worked cases
# -----------------------------------------------------------------------------
import sys
from pathlib import Path

import numpy as np

from model import datapath
from model.tables import nominal_tables

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_model  # noqa: E402

MASK = 0xFFFFFFFF


def blank_entries(count):
    entries = dict(kind=np.zeros(count, dtype=np.int64), tile=np.zeros(count, dtype=np.int64),
                   seq=np.zeros(count, dtype=np.int64), tag=np.zeros(count, dtype=np.int64),
                   coarse=np.zeros(count, dtype=np.int64), arrival=np.zeros(count),
                   epoch_invalid=np.zeros(count, dtype=bool), valid=np.zeros((count, 16), dtype=bool))
    for name in ("phase", "delta", "fine", "count"):
        entries[name] = np.zeros((count, 16), dtype=np.int64)
    return entries


def test_sequence_gap_through_realignment():
    entries = blank_entries(5)
    entries["tile"][:] = 2
    entries["seq"][:] = [100, 101, 115, 3, 9]
    entries["realigned"] = np.array([False, False, True, False, False])
    entries["restart"] = np.array([False, False, False, True, False])
    counters = datapath.new_counters()
    datapath.correct(entries, nominal_tables(), counters)
    assert counters["lost_hits"][2] == 13 + 5


def test_holdover_kept_through_reset():
    # a dp reset (restart) in holdover changes no offset
    entries = blank_entries(4)
    entries["kind"][:] = 1
    entries["tile"][:] = 5
    entries["coarse"][:] = [1000, 1000, 1100, 1100]
    entries["epoch_invalid"][:] = [False, True, True, True]
    entries["restart"] = np.array([False, False, False, True])
    local_time = np.array([4000, 4000, 4000, 4000])
    offsets = datapath.holdover_offsets(entries, entries["epoch_invalid"], local_time)
    assert list(offsets) == [0, 0, 6, 12]


# -----------------------------------------------------------------------------
# Trace replay
# -----------------------------------------------------------------------------
class Trace:
    """Trace lines of a group, each event some cycles after the one before.
    A mark job takes step 1, its O update and its P step 5 cycles later."""

    def __init__(self):
        self.lines = []
        self.cycle = 100

    def mark(self, tile, coarse, local_time, valid, epoch, phase=0, pulse=None, untimed=None):
        start = self.cycle
        untimed = not valid if untimed is None else untimed
        self.lines.append(f"B {tile} {epoch} {start}")
        if pulse is not None:
            self.lines.append(f"S {pulse[0] & MASK} {pulse[1]} {start + 2}")
        self.lines.append(f"M {tile} {coarse} {local_time} {int(valid)} {epoch} {phase} {int(untimed)}")
        self.lines.append(f"W {tile} 0 {start + 5}")
        self.cycle += 20

    def sync(self, jump, known=1):
        self.lines.append(f"S {jump & MASK} {known} {self.cycle}")
        self.cycle += 20

    def loss(self, phase, tiles):
        self.lines.append(f"F {phase} {self.cycle}")
        for tile in tiles:
            self.lines += [f"R {tile}", f"C {tile} {phase}"]
        self.cycle += 20

    def align(self, tile):
        self.lines.append(f"A {tile}")

    def run(self):
        result, error = check_model.replay(self.lines)
        assert error is None and result.differ == 0, (error, result and result.problems)
        return result


def step(coarse, local_time):
    return ((5 * coarse - local_time) & 0xFFFFFFF) << 4


def test_offset_rules():
    # O0 from the first mark of an invalid epoch, filtered updates after it
    trace = Trace()
    trace.mark(0, 1000, 4000, False, 0)
    trace.mark(0, 1002, 4000, False, 0)
    tile = trace.run().tiles[0]
    assert (tile.offset, tile.base, tile.holdover()) == (16010, 16000, 0)

    # an alignment loss makes the next mark load O, and O0 stays
    trace.align(0)
    trace.mark(0, 1100, 4000, False, 0)
    trace.mark(0, 1300, 4000, False, 0)
    tile = trace.run().tiles[0]
    assert (tile.offset, tile.base, tile.holdover()) == (25000, 16000, 112)

    # the first mark of a new epoch loads O, in holdover O0 too
    trace.mark(0, 300, 5000, False, 1)
    tile = trace.run().tiles[0]
    assert tile.offset == tile.base == -16 * 3500 & MASK and tile.holdover() == 0
    assert tile.holdover(0) == 0


def test_offset_wrap():
    # O crosses bit 31, a drift of 40 rounds to zero and one of 77 to one
    top = 1 << 27
    trace = Trace()
    trace.mark(0, top, 4 * top + 8, True, 0)
    trace.loss(0, [0])
    trace.mark(0, top + 8, 4 * top + 8, False, 0)
    tile = trace.run().tiles[0]
    assert tile.base == (1 << 31) - 128
    assert tile.offset == (1 << 31) - 88 and tile.holdover() == 0
    trace.mark(0, top + 8, (1 << 30) + 4 * top + 8, False, 0)
    tile = trace.run().tiles[0]
    assert tile.offset == (1 << 31) - 51 and tile.holdover() == 1

    # a negative drift across zero
    trace = Trace()
    trace.mark(0, 10, 0, True, 0)
    trace.loss(0, [0])
    trace.mark(0, (10 - 800) & MASK, 0, False, 0)
    tile = trace.run().tiles[0]
    assert tile.offset == (800 - 4000) & MASK
    assert tile.holdover() == -50 & check_model.MT_MASK


# Tiles A (0) and B (1) count together on the reference in epoch 4 with
# d = 231,646,000 and 16 D = 800. B goes down, and a sync pulse restarts the
# count after N = 46,330,100 periods. At the loss D has moved by 80 units,
# so B takes O0 = P + 16 D_loss - 80 N in epoch 5, d at the loss. Its first
# mark after realignment, 25 steps on, loads O alone, so its offset is 5.
COUNT = 46330100
BASE_B = (-16 * 4500 + 80) & MASK


def two_tiles_then_down():
    trace = Trace()
    trace.mark(0, 46330000, 4000, True, 4, 800)
    trace.mark(1, 46330000, 4000, True, 4, 800)
    trace.align(1)
    return trace


def test_down_across_a_pulse():
    trace = two_tiles_then_down()
    trace.sync(-80 * COUNT)
    trace.mark(0, 100, 5000, True, 5, 800)
    trace.loss(880, [0, 1])
    replay = trace.run()
    assert (replay.tiles[1].base, replay.tiles[1].base_epoch) == (BASE_B, 5)
    trace.mark(1, 200, 5470, False, 5)
    tile = trace.run().tiles[1]
    assert tile.base == BASE_B and tile.holdover() == tile.holdover(5) == 5


def test_pulse_without_marks_before_a_loss():
    # no mark of the group between the pulse and the loss
    trace = two_tiles_then_down()
    trace.sync(-80 * COUNT)
    trace.loss(880, [0, 1])
    replay = trace.run()
    assert (replay.tiles[1].base, replay.tiles[1].base_epoch) == (BASE_B, 5)


def test_two_pulses_before_a_loss():
    # the count restarts again after 1000 periods, so d at the loss is
    # -5 * 1000 steps further on than after one pulse
    trace = two_tiles_then_down()
    trace.sync(-80 * COUNT)
    trace.sync(-80 * 1000)
    trace.loss(880, [0, 1])
    tile = trace.run().tiles[1]
    assert (tile.base, tile.base_epoch) == ((BASE_B - 80 * 1000) & MASK, 6)


def test_phase_kept_across_losses():
    # P of B survives a loss and a return, and a second loss 100 periods
    # (D 80 units on) takes it again
    trace = two_tiles_then_down()
    trace.sync(-80 * COUNT)
    trace.loss(880, [0, 1])
    trace.sync(-80 * 2000)
    trace.loss(960, [0, 1])
    replay = trace.run()
    tile = replay.tiles[1]
    assert tile.phase_known
    assert (tile.base, tile.base_epoch) == ((BASE_B + 80 - 80 * 2000) & MASK, 6)


def test_sum_from_a_mark():
    # N of the pulse is unknown, A's first mark of epoch 5 gives S, and B
    # then takes the same O0 as with a known N
    trace = two_tiles_then_down()
    trace.sync(0, known=0)
    trace.mark(0, 100, 5000, True, 5, 800)
    replay = trace.run()
    assert replay.taken == 1 and replay.sums.now == -80 * COUNT & MASK
    trace.loss(880, [0, 1])
    tile = trace.run().tiles[1]
    assert (tile.base, tile.base_epoch) == (BASE_B, 5)


def test_loss_before_the_sum():
    # without a mark of the new epoch the loss takes S of epoch 4, O0
    # belongs to epoch 4, and the first mark of epoch 5 loads O0 again
    trace = two_tiles_then_down()
    trace.sync(0, known=0)
    trace.loss(880, [0, 1])
    tile = trace.run().tiles[1]
    assert (tile.base, tile.base_epoch) == ((16 * (5 * 46330000 - 4000) + 80) & MASK, 4)
    trace.mark(1, 200, 5470, False, 5)
    tile = trace.run().tiles[1]
    assert tile.base == tile.offset and tile.base_epoch == 5 and tile.holdover() == 0


def test_pulse_without_sum_clears_phase():
    # a second pulse while S is unknown clears every P, so O0 = O
    trace = two_tiles_then_down()
    trace.sync(0, known=0)
    trace.sync(-80 * 1000)
    trace.loss(880, [0, 1])
    replay = trace.run()
    assert replay.restarts == 1 and replay.sums.now_known
    assert [tile.base for tile in replay.tiles[:2]] == [16 * (5 * 46330000 - 4000)] * 2


def test_old_mark_after_a_pulse():
    # A's mark of epoch 4, read after the pulse, stores P with S of epoch 4
    trace = two_tiles_then_down()
    phase = trace.run().tiles[0].phase
    trace.sync(-80 * COUNT)
    trace.mark(0, 46330010, 4050, True, 4, 800)
    tile = trace.run().tiles[0]
    assert tile.phase == phase

    # a mark two epochs old stores none
    trace.sync(-80 * 1000)
    trace.mark(0, 46330020, 4100, True, 4, 800)
    replay = trace.run()
    assert replay.phase_writes == 3


def test_pulse_during_a_job():
    # the pulse between step 1 and the P step stops the P write
    trace = two_tiles_then_down()
    phase = trace.run().tiles[0].phase
    trace.mark(0, 46330010, 4000, True, 4, 800, pulse=(-80 * COUNT, 1))
    replay = trace.run()
    assert replay.tiles[0].phase == phase and replay.strobed == 1


def test_mark_ahead():
    # A's mark of epoch 5 without a pulse seen acts as a pulse of unknown N
    # in the cycle after its step 1, and stores no P itself
    trace = two_tiles_then_down()
    trace.mark(0, 100, 5000, True, 5, 800)
    trace.mark(0, 100, 5000, True, 5, 800)
    replay = trace.run()
    assert (replay.sums.epoch, replay.taken, replay.strobed) == (5, 1, 0)
    assert replay.sums.now == -80 * COUNT & MASK


def test_holdover_mark_stores_no_phase():
    # a mark with the holdover bit in a valid epoch counted on its own clock
    trace = two_tiles_then_down()
    phase = trace.run().tiles[0].phase
    trace.mark(0, 46330010, 4000, True, 4, 800, untimed=True)
    replay = trace.run()
    assert replay.tiles[0].phase == phase and replay.phase_writes == 2


def test_unknown_pulse_without_phase():
    # with no P in the group a pulse of unknown N restarts the sum at once,
    # so a mark of the new epoch stores P and one of the epoch before none
    trace = Trace()
    trace.mark(0, 1000, 4000, False, 4)
    trace.mark(1, 1000, 4000, False, 4)
    trace.sync(0, known=0)
    trace.mark(0, 10, 4000, True, 5, 800)
    trace.mark(1, 1010, 4000, True, 4, 800)
    replay = trace.run()
    assert (replay.empty, replay.sums.now_known, replay.sums.previous_known) == (1, True, False)
    assert [tile.phase_known for tile in replay.tiles[:2]] == [True, False]


def test_pulse_after_a_mark_ahead():
    # the monitor's next count spans two epochs, so its N counts as unknown
    trace = two_tiles_then_down()
    trace.mark(0, 100, 5000, True, 5, 800)
    trace.mark(0, 100, 5000, True, 5, 800)
    assert trace.run().sums.now_known
    trace.sync(-80 * 1000)
    replay = trace.run()
    assert not replay.sums.now_known and replay.sums.epoch == 6


def test_pulse_in_the_cycle_before_a_loss():
    # S at the loss is that of the last valid cycle, before the pulse
    trace = two_tiles_then_down()
    trace.lines.append(f"S {-80 * COUNT & MASK} 1 {trace.cycle}")
    trace.lines.append(f"F 880 {trace.cycle + 1}")
    trace.lines += ["R 1", "C 1 880"]
    tile = trace.run().tiles[1]
    assert tile.base_epoch == 4


def test_holdover_two_seconds():
    # 2.2 s of time marks every 1 us from two tiles drifting by +-50 ppm,
    # with L on the RTL's 26-bit cycle counter. The coarse times pass 2^27,
    # 2^28 and 2^32, L wraps four times and O passes bit 31 on one tile and
    # zero on the other. The bound of 1.5 periods is the 10 ns coarse step
    # between O and O0 and the rounding of the offset.
    for first_coarse, first_step, ppm in (((1 << 32) - 10 ** 8, (1 << 27) - 20000, 50.0),
                                          ((1 << 27) - 5 * 10 ** 7, 20000, -50.0)):
        tile = check_model.Tile()
        start = ((5 * first_coarse - first_step) // 4) % (1 << 26)
        rate = 0.8 * (1 + ppm * 1e-6)
        loss = 100
        worst = 0.0
        crossed = set()
        for n in range(2_200_000):
            if n == loss:
                tile.base, tile.base_known = tile.offset, True
            before = tile.offset
            tile.update((first_coarse + int(125 * n * rate)) & 0xFFFFFFFF,
                        (4 * (start + 125 * n)) & 0xFFFFFFF, n < loss, 0)
            if n > loss and (before ^ tile.offset) >> 31:
                crossed.add(before >> 31)
            if n >= loss:
                held = tile.holdover()
                held -= (1 << 28) if held >= 1 << 27 else 0
                worst = max(worst, abs(held - 0.8 * ppm * 1e-6 * 125 * (n - loss)))
        assert worst <= 1.5
        assert crossed


# -----------------------------------------------------------------------------
# Trace check
# -----------------------------------------------------------------------------
# The tiles of the pulse case above. Tile 0 has O in epoch 5, and its hit
# after the loss takes the zero of its capture.
GOOD_TRACE = f"""B 0 4 100
M 0 46330000 4000 1 4 800 0
W 0 0 105
K 0 0
B 1 4 120
M 1 46330000 4000 1 4 800 0
W 1 0 125
A 1
S {-80 * COUNT & MASK} 1 140
B 0 5 160
M 0 100 5000 1 5 800 0
W 0 0 165
K 0 0
F 880 180
R 0
C 0 880
H 0 0 5
R 1
C 1 880
B 1 5 200
M 1 200 5470 0 5 880 1
W 1 0 205
K 1 5
B 0 5 220
M 0 126 5000 0 5 880 1
W 0 0 225
K 0 1
H 0 1 5
"""


def run_check(tmp_path, text):
    trace = tmp_path / "run.trace"
    trace.write_text(text)
    return check_model.main(trace)


def test_check_model_passes_a_good_trace(tmp_path):
    assert run_check(tmp_path, GOOD_TRACE) == 0


def test_check_model_fails_bad_traces(tmp_path):
    pulse = f"S {-80 * COUNT & MASK} 1 140"
    bad = [GOOD_TRACE.replace("K 1 5", "K 1 4"),                     # offset off by one
           GOOD_TRACE.replace(pulse, f"S {-80 * (COUNT + 1) & MASK} 1 140"),  # N off by one
           GOOD_TRACE.replace(pulse + "\n", ""),                     # pulse missing
           GOOD_TRACE.replace("A 1", "X 1"),                        # unknown line
           GOOD_TRACE.replace("C 0 880\n", "C 2 880\n"),            # capture without a debt
           GOOD_TRACE.replace("R 1\n", ""),                         # capture without a read
           GOOD_TRACE.replace("B 1 5 200\n", ""),                   # O update without step 1
           GOOD_TRACE.replace("H 0 0 5", "H 0 1 5"),                 # hit after the loss not zero
           GOOD_TRACE + "M 0 1 2\n",                                # short line
           "",                                                     # nothing compared
           "B 0 4 1\nM 0 1000 4000 1 4 800 0\nW 0 0 5\nK 0 0\n"]     # no offset other than zero
    for text in bad:
        assert run_check(tmp_path, text) == 1, text
