# -----------------------------------------------------------------------------
# test_model.py  Model holdover and sequence rules against worked cases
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


def test_holdover_base_rules():
    # O0 from the first mark of an invalid epoch
    state = datapath.HoldoverState()
    state.mark(1000, 4000, epoch_valid=False, epoch=0)
    assert (state.offset, state.base, state.base_known) == (16000, 16000, True)
    state.mark(1002, 4000, epoch_valid=False, epoch=0)
    assert state.offset == 16010 and state.holdover() == 0

    # an epoch loss during a retrain takes O0 from the last O, and the first
    # mark after realignment loads O without filtering
    state.alignment_loss()
    state.epoch_loss()
    assert (state.base, state.base_known) == (16010, True)
    state.mark(1100, 4000, epoch_valid=False, epoch=0)
    assert (state.offset, state.base) == (16 * 1500, 16010)
    state.mark(1300, 4000, epoch_valid=False, epoch=0)
    assert state.offset == 25000 and state.holdover() == 112

    # without any O since configuration, O0 is unknown until the next first mark
    state.reset()
    assert (state.offset_known, state.offset_held, state.base_known) == (False, False, False)
    state.epoch_loss()
    assert not state.base_known and state.holdover() == 0
    state.mark(1100, 4000, epoch_valid=False, epoch=0)
    assert (state.offset, state.base, state.holdover()) == (16 * 1500, 16 * 1500, 0)


def test_holdover_new_epoch():
    # A sync pulse restarts the coarse count from 46,330,724 with the other
    # epoch. The first mark of the new epoch loads O, in a valid epoch
    # without touching O0, and the next one filters again.
    state = datapath.HoldoverState()
    state.mark(46330724, 4000, epoch_valid=True, epoch=0)
    assert state.offset == 16 * (5 * 46330724 - 4000)
    state.mark(100, 4500, epoch_valid=True, epoch=1)
    assert (state.offset, state.base_known) == (-16 * 4000 & 0xFFFFFFFF, False)
    state.mark(200, 4900, epoch_valid=True, epoch=1)
    assert state.offset == -16 * 4000 + 100 & 0xFFFFFFFF

    # in holdover the load of a new epoch replaces O0 of the old epoch
    state.epoch_loss()
    assert state.base == -16 * 4000 + 100 & 0xFFFFFFFF
    state.mark(300, 5000, epoch_valid=False, epoch=0)
    assert (state.offset, state.base) == (-16 * 3500 & 0xFFFFFFFF, -16 * 3500 & 0xFFFFFFFF)
    assert state.holdover() == 0

    # configuration clears the epoch, and the first mark loads O and O0
    state.reset()
    state.epoch_loss()
    state.mark(1100, 4000, epoch_valid=False, epoch=1)
    assert (state.offset, state.base, state.epoch) == (16 * 1500, 16 * 1500, 1)


def test_holdover_two_epochs_without_mark():
    # Two sync pulses pass without a mark of the tile, so the parity is the
    # old one, and the epoch of the tag still makes the mark load O
    state = datapath.HoldoverState()
    state.mark(99990000, 4000, epoch_valid=True, epoch=4)
    state.mark(100, 4500, epoch_valid=True, epoch=6)
    assert state.offset == 16 * (500 - 4500) & 0xFFFFFFFF


def test_holdover_hit_of_a_new_epoch():
    # In holdover a hit of an epoch that O has not seen takes no offset
    state = datapath.HoldoverState()
    state.mark(1000, 4000, epoch_valid=True, epoch=1)
    state.epoch_loss()
    state.mark(1100, 4000, epoch_valid=False, epoch=1)
    assert state.holdover(1) == state.holdover() == 6
    assert state.holdover(2) == 0


def test_holdover_link_down_before_loss():
    # The tile marks on the reference with d = 1000 and 16 D = 800, so
    # P = 15200. While its link is down D moves by 10 periods (800 units),
    # and O0 takes d at the loss, 1050 steps. After realignment in holdover
    # the tile shows 25 more steps, 5 periods. O0 from the last O would
    # give 15 periods.
    state = datapath.HoldoverState()
    jump = datapath.HoldoverJump()
    state.mark(1000, 4000, epoch_valid=True, epoch=0, ref_phase=800, jump=jump)
    assert (state.offset, state.phase, state.phase_known) == (16000, 15200, True)
    state.alignment_loss()
    state.epoch_loss(1600, jump)
    assert (state.base, state.phase_known) == (16800, False)
    state.mark(1215, 5000, epoch_valid=False, epoch=0, jump=jump)
    assert (state.offset, state.base, state.holdover()) == (17200, 16800, 5)


def test_holdover_link_down_across_a_sync():
    # Tiles A and B count together on the reference in epoch 4 with
    # d = 231,646,000. B goes down, a sync pulse restarts the count after
    # 46,330,100 periods, and the first mark of A in epoch 5 measures
    # J = -80 times that count. At the loss D has moved by 80 units, and B
    # takes O0 = P + 16 D_loss + J in epoch 5. Its first mark after
    # realignment, 25 steps on, loads O alone, so its offset is 5.
    count = 46330100
    jump = datapath.HoldoverJump()
    tile_a, tile_b = datapath.HoldoverState(), datapath.HoldoverState()
    tile_a.mark(46330000, 4000, epoch_valid=True, epoch=4, ref_phase=800, jump=jump)
    tile_b.mark(46330000, 4000, epoch_valid=True, epoch=4, ref_phase=800, jump=jump)
    tile_b.alignment_loss()
    tile_a.mark(100, 5000, epoch_valid=True, epoch=5, ref_phase=800, jump=jump)
    assert (jump.valid, jump.value, jump.source, jump.target) == (True, -80 * count & MASK, 4, 5)

    tile_b.epoch_loss(880, jump)
    assert (tile_b.base, tile_b.base_epoch) == ((-16 * 4500 + 80) & MASK, 5)
    tile_b.mark(200, 5470, epoch_valid=False, epoch=5, jump=jump)
    assert tile_b.base == (-16 * 4500 + 80) & MASK
    assert tile_b.holdover() == tile_b.holdover(5) == 5


def test_holdover_silent_across_two_syncs():
    # Tile C sends no mark across two sync pulses, so J runs from epoch 5 to
    # 6 and C, with O in epoch 4, takes none. O0 = P + 16 D_loss stays in
    # epoch 4, and C's first mark of epoch 6 in holdover loads O0 again.
    jump = datapath.HoldoverJump()
    tile_a, tile_c = datapath.HoldoverState(), datapath.HoldoverState()
    tile_a.mark(1000, 4000, epoch_valid=True, epoch=4, ref_phase=800, jump=jump)
    tile_c.mark(1000, 4000, epoch_valid=True, epoch=4, ref_phase=800, jump=jump)
    tile_a.mark(100, 5000, epoch_valid=True, epoch=5, ref_phase=800, jump=jump)
    assert (jump.source, jump.target) == (4, 5)
    tile_a.mark(100, 6500, epoch_valid=True, epoch=6, ref_phase=800, jump=jump)
    assert (jump.source, jump.target) == (5, 6)

    tile_c.epoch_loss(800, jump)
    assert (tile_c.base, tile_c.base_epoch) == (16000, 4)
    tile_c.mark(200, 7000, epoch_valid=False, epoch=6, jump=jump)
    assert tile_c.offset == tile_c.base == -16 * 6000 & MASK
    assert (tile_c.base_epoch, tile_c.holdover()) == (6, 0)

    # a tile whose own epoch skips one measures no J
    jump = datapath.HoldoverJump()
    tile_a = datapath.HoldoverState()
    tile_a.mark(1000, 4000, epoch_valid=True, epoch=4, ref_phase=800, jump=jump)
    tile_a.mark(100, 6500, epoch_valid=True, epoch=6, ref_phase=800, jump=jump)
    assert not jump.valid


def test_holdover_no_phase_since_loss():
    # The first loss spends P. Marks in holdover store none, so after the
    # epoch returns and falls again without a mark O0 = O, although D has
    # moved from 800 to 960.
    state = datapath.HoldoverState()
    state.mark(1000, 4000, epoch_valid=True, epoch=2, ref_phase=800)
    state.epoch_loss(800)
    assert (state.base, state.phase_known) == (16000, False)
    state.mark(1010, 4000, epoch_valid=False, epoch=2, ref_phase=880)
    state.mark(1030, 4000, epoch_valid=False, epoch=2, ref_phase=920)
    assert (state.offset, state.phase_known) == (16196, False)
    state.epoch_loss(960)
    assert (state.base, state.base_epoch, state.holdover()) == (16196, 2, 0)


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


def test_holdover_wrap():
    # O crosses bit 31, a drift of 40 rounds to zero and one of 77 to one
    state = datapath.HoldoverState()
    top = 1 << 27
    state.mark(top, 4 * top + 8, epoch_valid=True, epoch=0)
    state.epoch_loss()
    assert state.base == (1 << 31) - 128
    state.mark(top + 8, 4 * top + 8, epoch_valid=False, epoch=0)
    assert state.offset == (1 << 31) - 88 and state.holdover() == 0
    state.mark(top + 8, (1 << 30) + 4 * top + 8, epoch_valid=False, epoch=0)
    assert state.offset == (1 << 31) - 51 and state.holdover() == 1

    # a negative drift across zero
    state = datapath.HoldoverState()
    state.mark(10, 0, epoch_valid=True, epoch=0)
    state.epoch_loss()
    state.mark((10 - 800) & 0xFFFFFFFF, 0, epoch_valid=False, epoch=0)
    assert state.offset == (800 - 4000) & 0xFFFFFFFF
    assert state.holdover() == -50 & datapath.MT_MASK


def test_holdover_two_seconds():
    # 2.2 s of time marks every 1 us from two tiles drifting by +-50 ppm,
    # with L on the RTL's 26-bit cycle counter. The coarse times pass 2^27,
    # 2^28 and 2^32, L wraps four times and O passes bit 31 on one tile and
    # zero on the other. The bound of 1.5 periods is the 10 ns coarse step
    # between O and O0 and the rounding of the offset.
    for first_coarse, first_step, ppm in (((1 << 32) - 10 ** 8, (1 << 27) - 20000, 50.0),
                                          ((1 << 27) - 5 * 10 ** 7, 20000, -50.0)):
        state = datapath.HoldoverState()
        start = ((5 * first_coarse - first_step) // 4) % (1 << 26)
        rate = 0.8 * (1 + ppm * 1e-6)
        loss = 100
        worst = 0.0
        crossed = set()
        for n in range(2_200_000):
            if n == loss:
                state.epoch_loss()
            before = state.offset
            state.mark((first_coarse + int(125 * n * rate)) & 0xFFFFFFFF,
                       (4 * (start + 125 * n)) & 0xFFFFFFF, epoch_valid=n < loss, epoch=0)
            if n > loss and (before ^ state.offset) >> 31:
                crossed.add(int(before >> 31))
            if n >= loss:
                held = state.holdover()
                held -= (1 << 28) if held >= 1 << 27 else 0
                worst = max(worst, abs(held - 0.8 * ppm * 1e-6 * 125 * (n - loss)))
        assert worst <= 1.5
        assert crossed


# -----------------------------------------------------------------------------
# Trace check
# -----------------------------------------------------------------------------
# The tiles of the link-down case above. Tile 0 has O in epoch 5 and takes
# no J, and its hit after the loss takes the zero of its capture.
GOOD_TRACE = """M 0 46330000 4000 1 4 800
K 0 0
M 1 46330000 4000 1 4 800
A 1
M 0 100 5000 1 5 800
J 588559296 4 5
K 0 0
F 880
C 0 880
H 0 0 5
C 1 880
M 1 200 5470 0 5 880
K 1 5
M 0 126 5000 0 5 880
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
    bad = [GOOD_TRACE.replace("K 1 5", "K 1 4"),                     # offset off by one
           GOOD_TRACE.replace("J 588559296 4 5\n", ""),             # jump missing
           GOOD_TRACE.replace("C 0 880\n", "C 2 880\n"),            # capture without a debt
           GOOD_TRACE.replace("H 0 0 5", "H 0 1 5"),                 # hit after the loss not zero
           GOOD_TRACE + "M 0 1 2\n",                                # short line
           GOOD_TRACE + "X 0\n",                                    # unknown line
           "",                                                     # nothing compared
           "M 0 1000 4000 1 4 800\nK 0 0\n"]                       # no offset other than zero
    for text in bad:
        assert run_check(tmp_path, text) == 1, text
