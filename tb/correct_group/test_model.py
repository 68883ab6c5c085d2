# -----------------------------------------------------------------------------
# test_model.py  Model holdover and sequence rules against worked cases
# -----------------------------------------------------------------------------
import numpy as np

from model import datapath
from model.tables import nominal_tables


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
