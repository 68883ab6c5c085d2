# -----------------------------------------------------------------------------
# test_datapath.py  Hand-worked cases of the datapath formulas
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


def flat_fields(mts, tiles=None, kinds=None):
    count = len(mts)
    return dict(mt=np.array(mts, dtype=np.int64),
                tile=np.array(tiles if tiles is not None else [0] * count),
                kind=np.array(kinds if kinds is not None else [0] * count),
                arrival=np.zeros(count), untimed=np.zeros(count, dtype=bool),
                energy=np.ones(count, dtype=np.int64), x_moment=np.zeros(count, dtype=np.int64),
                y_moment=np.zeros(count, dtype=np.int64))


# =============================================================================
# Correction
# =============================================================================

def test_timestamp_count_and_moments():
    tables = nominal_tables()
    tables["tdc"][6, 0, 5] = 1100
    tables["tdc"][6, 15, 127] = 262143
    tables["gain"][6, 0] = 3 << 14
    tables["gain"][6, 15] = 262143
    entries = blank_entries(1)
    entries["tile"][0] = 6
    entries["tag"][0] = 0x01
    entries["coarse"][0] = 1000
    entries["valid"][0, [0, 15]] = True
    entries["delta"][0, [0, 15]] = [2, 63]
    entries["phase"][0, [0, 15]] = [3, 3]
    entries["fine"][0, [0, 15]] = [5, 127]
    entries["count"][0, [0, 15]] = [100, 4095]
    fields = datapath.correct(entries, tables, datapath.new_counters())
    assert fields["ts"][0, 0] == 3916
    assert fields["ts"][0, 15] == 262143
    assert fields["ts"][0, 1] == 0
    assert fields["counts"][0, 0] == 300 and fields["counts"][0, 15] == 65519
    assert fields["energy"][0] == 65819
    assert fields["x_moment"][0] == 723109 and fields["y_moment"][0] == 459833
    assert fields["mt"][0] == 1000 + (1 << 27)
    assert not fields["untimed"][0]


def test_sequence_gaps():
    entries = blank_entries(5)
    entries["tile"][:] = 3
    entries["seq"][:] = [10, 11, 13, 0xFFFF, 1]
    counters = datapath.new_counters()
    datapath.correct(entries, nominal_tables(), counters)
    assert counters["lost_hits"][3] == 0 + 1 + 65521 + 1


def test_holdover_offset():
    entries = blank_entries(3)
    entries["kind"][:] = [1, 1, 0]
    entries["coarse"][:] = [1000, 2000, 2100]
    entries["tag"][:] = [0x01, 0x81, 0x81]
    entries["epoch_invalid"][:] = [False, True, True]
    local_time = np.array([5000, 9600, 9700])
    fields = datapath.correct(entries, nominal_tables(), datapath.new_counters())
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time)
    assert offsets[2] == 5
    assert list(fields["untimed"]) == [False, True, True]


def test_holdover_offset_new_epoch():
    # Marks at 1 us on the reference, a sync pulse that restarts the coarse
    # count from 46,330,724 with parity 1, and an epoch loss two marks later.
    # The mark after the loss moves d by 400, so O moves by 400 and the
    # offset is 5.
    entries = blank_entries(7)
    entries["kind"][:] = [1, 1, 1, 1, 1, 1, 0]
    entries["coarse"][:] = [46330524, 46330624, 46330724, 60, 160, 340, 350]
    entries["tag"][:] = [0x00, 0x00, 0x00, 0x01, 0x01, 0x81, 0x81]
    entries["epoch_invalid"][:] = [False] * 5 + [True] * 2
    local_time = np.array([0, 500, 1000, 1500, 2000, 2500, 2600])
    fields = datapath.correct(entries, nominal_tables(), datapath.new_counters())
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time)
    assert list(offsets) == [0, 0, 0, 0, 0, 5, 5]


def test_holdover_offset_link_down_before_loss():
    # Tile 0 marks with d = 0, its link goes down, and D moves by 10 steps
    # before the epoch loss. After realignment in holdover its d has moved
    # by 35, so the drift since the loss is 25 steps and the offset is 5.
    # O0 from the last O would leave out the 10 steps before the loss.
    entries = blank_entries(3)
    entries["kind"][:] = [1, 1, 0]
    entries["coarse"][:] = [1000, 2000, 2010]
    entries["tag"][:] = [0x01, 0x81, 0x81]
    entries["epoch_invalid"][:] = [False, True, True]
    entries["arrival"][:] = [0.0, 2.0, 3.0]
    entries["realigned"] = np.array([False, True, False])
    entries["falls"] = [(1.0, (160, 0, 0, 0))]
    local_time = np.array([5000, 9965, 10015])
    fields = datapath.correct(entries, nominal_tables(), datapath.new_counters())
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time)
    assert list(offsets) == [0, 5, 5]


MASK = 0xFFFFFFFF


def test_holdover_pulse_without_mark_before_loss():
    # Tiles 0 and 1 mark in epoch 4 with d = 5 * 46,330,000 - 4000 and
    # 16 D = 800. A sync pulse after 46,330,100 periods adds -80 N to S, and
    # the epoch falls with 16 D = 880 before any tile marks in epoch 5. Tile
    # 0 takes O0 = P + 16 D + S = 16 * -4495 in epoch 5, and its first mark
    # in holdover, 25 steps on, gives 5. Without a mark of epoch 5 before
    # the loss the jump rule had no J, so that mark loaded O0 and gave 0.
    count = 46330100
    entries = blank_entries(4)
    entries["kind"][:] = [1, 1, 1, 1]
    entries["tile"][:] = [0, 1, 0, 1]
    entries["coarse"][:] = [46330000, 46330000, 200, 210]
    entries["tag"][:] = [0x04, 0x04, 0x85, 0x85]
    entries["epoch_invalid"][:] = [False, False, True, True]
    entries["arrival"][:] = [0.0, 1e6, 4e6, 5e6]
    entries["ref_phase"] = np.array([800, 800, 0, 0])
    entries["falls"] = [(3e6, (880, 0, 0, 0))]
    syncs = [(2e6, group, -80 * count & MASK, True) for group in range(4)]
    local_time = np.array([4000, 4000, 1000 + 4470, 1050 + 4470])
    fields = datapath.correct(entries, nominal_tables(), datapath.new_counters())
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time, syncs)
    assert list(offsets) == [0, 0, 5, 5]

    # the same entries without the pulse list count only the marks
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time, [])
    assert list(offsets) == [0, 0, 0, 0]


def test_holdover_two_pulses_before_loss():
    # Tile 0 stores P in epoch 4 and loses its link. Two pulses of
    # 46,330,100 and 1000 periods pass, and the loss with 16 D = 880 gives
    # O0 = 16 * -9495 in epoch 6, so its first mark after realignment, 25
    # steps on, gives 5.
    group = datapath.HoldoverGroup()
    group.mark(0, 46330000, 4000, True, 4, 800)
    group.tiles[0].alignment_loss()
    group.pulse(-80 * 46330100 & MASK, True)
    group.pulse(-80 * 1000 & MASK, True)
    assert (group.sums.epoch, group.sums.now_known) == (6, True)
    group.epoch_loss(880)
    state = group.tiles[0]
    assert (state.base, state.base_epoch) == (-16 * 9495 & MASK, 6)
    group.mark(0, 400, 2000 + 9470, False, 6)
    assert state.offset == -16 * 9470 & MASK
    assert state.holdover() == state.holdover(6) == 5


def test_holdover_phase_kept_across_a_return():
    # P = 15200 from a mark of epoch 2 survives the first loss and the
    # marks in holdover. The return comes with a pulse of 20,000 periods.
    # The tile is down when the epoch falls again with 16 D = 960, so
    # O0 = P + 16 D + S in epoch 3, and its mark 25 steps on gives 5.
    # Spending P at the first loss would leave O0 = O of epoch 2.
    group = datapath.HoldoverGroup()
    state = group.tiles[0]
    group.mark(0, 1000, 4000, True, 2, 800)
    assert (state.offset, state.phase) == (16000, 15200)
    group.epoch_loss(800)
    assert (state.base, state.phase_known) == (16000, True)
    group.mark(0, 1010, 4000, False, 2, 880)
    assert (state.offset, state.phase) == (16050, 15200)

    group.pulse(-80 * 20000 & MASK, True)
    state.alignment_loss()
    group.mark(1, 50, 1000, True, 3, 960)
    group.epoch_loss(960)
    assert (state.base, state.base_epoch) == (15200 + 960 - 1600000 & MASK, 3)
    group.mark(0, 7, 35 + 98965, False, 3)
    assert state.holdover() == 5


def test_holdover_unknown_pulse_taken_from_mark():
    # Tiles 0 and 1 store P in epoch 1 with S = 0, tile 1 8 steps behind.
    # N of the first pulse is unknown, so S of epoch 2 comes from the first
    # valid mark of epoch 2 of a tile with a P, tile 1 at d = -4500. Tile 0
    # is down across the pulse and the loss, and takes O0 = 16 * -4487 in
    # epoch 2. Its mark 25 steps on gives 5.
    group = datapath.HoldoverGroup()
    group.mark(0, 46330000, 4000, True, 1, 800)
    group.mark(1, 46330000, 4008, True, 1, 800)
    group.tiles[0].alignment_loss()
    group.pulse(0, False)
    assert (group.sums.epoch, group.sums.now_known, group.sums.before_known) == (2, False, True)

    phase = group.tiles[1].phase
    group.mark(1, 100, 5000, True, 2, 800)
    assert group.tiles[1].phase == phase
    assert group.sums.now_known
    assert group.sums.now == (-16 * 4500 - 800 - phase) & MASK

    group.epoch_loss(880)
    assert (group.tiles[0].base, group.tiles[0].base_epoch) == (-71792 & MASK, 2)
    group.mark(0, 200, 1000 + 4462, False, 2)
    assert group.tiles[0].holdover() == 5


def test_holdover_loss_before_sum_taken():
    # The epoch falls after a pulse of unknown N before any tile sent a
    # mark of epoch 2. O0 = P + 16 D + S of epoch 1 belongs to epoch 1, so
    # the first mark of epoch 2 in holdover loads O0 again and gives 0.
    group = datapath.HoldoverGroup()
    group.mark(0, 1000, 4000, True, 1, 800)
    group.pulse(0, False)
    group.epoch_loss(880)
    state = group.tiles[0]
    assert (state.base, state.base_epoch) == (16080, 1)
    group.mark(0, 200, 1000, False, 2)
    assert (state.base, state.base_epoch, state.holdover()) == (0, 2, 0)

    # a mark of epoch 2 without a P stores none and takes no S
    group = datapath.HoldoverGroup()
    group.mark(0, 1000, 4000, True, 1, 800)
    group.pulse(0, False)
    group.mark(1, 200, 1000, True, 2, 800)
    assert not group.sums.now_known and not group.tiles[1].phase_known


def test_holdover_pulse_while_sum_unknown():
    # A second pulse while S is unknown clears every P and restarts the sum,
    # so the loss after it takes O0 = O
    group = datapath.HoldoverGroup()
    group.mark(0, 1000, 4000, True, 1, 800)
    group.pulse(0, False)
    group.pulse(-80 * 5000 & MASK, True)
    assert (group.sums.now_known, group.sums.before_known, group.tiles[0].phase_known) == (True, False, False)
    assert group.sums.epoch == 3
    group.epoch_loss(880)
    assert (group.tiles[0].base, group.tiles[0].base_epoch) == (16000, 1)


def test_holdover_mark_learns_epoch():
    # The first mark sets the current epoch, a pulse before it leaves the
    # epoch unknown, and a mark one epoch ahead counts as a pulse of
    # unknown N without storing P itself. A pulse of unknown N that finds
    # no P restarts the sum, so the first mark stores P.
    group = datapath.HoldoverGroup()
    group.pulse(0, False)
    assert not group.sums.epoch_known and group.sums.now_known
    group.mark(0, 1000, 4000, True, 7, 800)
    assert (group.sums.epoch, group.sums.epoch_known, group.tiles[0].phase_known) == (7, True, True)

    group = datapath.HoldoverGroup()
    group.mark(0, 1000, 4000, True, 7, 800)
    group.mark(1, 1000, 4000, True, 7, 800)
    phase = group.tiles[0].phase
    group.mark(0, 100, 500, True, 8, 800)
    assert (group.sums.epoch, group.sums.now_known, group.tiles[0].phase) == (8, False, phase)
    group.mark(1, 100, 500, True, 8, 800)
    assert group.sums.now_known and group.tiles[1].phase == phase

    # a mark of the epoch before the current one takes S of that epoch
    group.mark(2, 2000, 4000, True, 7, 800)
    assert group.tiles[2].phase == 16 * 6000 - 800

    # and a mark two epochs behind stores no P
    group.mark(3, 2000, 4000, True, 6, 800)
    assert not group.tiles[3].phase_known


def test_holdover_pulse_during_mark_job():
    # Tile 0 stores P = 15200 at 0 us. Its next mark of epoch 1 has 16 D =
    # 960 and writes O 16 ns after the line of a pulse of 10,000 periods, so
    # its job took S before the pulse and stores no P. O0 of the loss then rests on
    # the first P, and the mark in holdover 25 steps on gives 5. With the
    # pulse 1 us earlier the second mark stores P = 15040 with S of epoch
    # 1, and the offset is 7.
    entries = blank_entries(3)
    entries["kind"][:] = [1, 1, 1]
    entries["coarse"][:] = [1000, 1000, 10]
    entries["tag"][:] = [0x01, 0x01, 0x82]
    entries["epoch_invalid"][:] = [False, False, True]
    entries["arrival"][:] = [0.0, 1e6 + 16e3, 3e6]
    entries["ref_phase"] = np.array([800, 960, 0])
    entries["falls"] = [(2e6, (960, 0, 0, 0))]
    jump = -80 * 10000 & MASK
    local_time = np.array([4000, 4000, 50 + 48965])
    fields = datapath.correct(entries, nominal_tables(), datapath.new_counters())
    syncs = [(1e6, group, jump, True) for group in range(4)]
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time, syncs)
    assert list(offsets) == [0, 0, 5]
    syncs = [(0.5e6, group, jump, True) for group in range(4)]
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time, syncs)
    assert list(offsets) == [0, 0, 7]

    # The group acts on a line a cycle later, so a line one to six cycles
    # before the O write stops the job, and one at the O write or seven
    # cycles before it does not
    for cycles, offset in ((0, 7), (1, 5), (6, 5), (7, 7)):
        syncs = [(1e6 + 16e3 - 8e3 * cycles, group, jump, True) for group in range(4)]
        offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time, syncs)
        assert offsets[2] == offset, cycles


# =============================================================================
# Merge and window
# =============================================================================

def test_merge_order_and_ties():
    fields = flat_fields([10, 30, 50, 20, 50, 20, 50], tiles=[0, 0, 0, 1, 1, 2, 2],
                         kinds=[0, 0, 1, 0, 1, 0, 1])
    released = datapath.merge(fields, datapath.Settings(), datapath.new_counters())
    assert list(fields["mt"][released][:4]) == [10, 20, 20, 30]
    assert list(fields["tile"][released][1:3]) == [1, 2]


def test_merge_silence_and_rejoin():
    # Tile 0 times out at 2.704 us, loses a hit, ignores a stale mark of mt
    # 8, rejoins at its mark of mt 50 and times out again. Tile 1 times out
    # at 5.408 us, loses a hit and rejoins at mt 60, then drops at the end.
    fields = flat_fields([5, 10, 30, 20, 50, 60, 8], tiles=[0, 1, 0, 1, 0, 1, 0],
                         kinds=[1, 0, 0, 0, 1, 1, 1])
    fields["arrival"] = np.array([0.0, 0.0, 4e6, 10e6, 5e6, 11e6, 4.5e6])
    counters = datapath.new_counters()
    released = datapath.merge(fields, datapath.Settings(silence=338), counters, inactive_at_start=range(2, 16))
    assert list(fields["mt"][released]) == [5, 10]
    assert list(counters["drops"][:2]) == [2, 2]
    assert list(counters["inactive_hits"][:2]) == [1, 1]


def return_fields():
    # Holdover marks near 2^27 + 50,000 on four tiles, then the return at
    # 10 us and timed marks near 2^27 from 10.1 to 11.6 us. Tile 1 has one
    # holdover hit in flight past the return and tile 2 a timed hit.
    half = 1 << 27
    rows = []
    for tile in range(4):
        for k in range(10):
            rows.append((tile, half + 50_000 - 1000 + 100 * k + tile, 1, 0.0 + 1e6 * k + 1e5 * tile, True))
        switch = 10.1e6 + 5e5 * tile
        for k in range(40):
            rows.append((tile, half + 100 * k + 10 * tile, 1, switch + 1e6 * k, False))
    rows.append((1, half + 50_000 + 5, 0, 10.3e6, True))
    rows.append((2, half + 1005, 0, 20.9e6, False))
    rows.sort(key=lambda row: row[3])
    tile, mt, kind, arrival, untimed = (np.array(column) for column in zip(*rows))
    fields = flat_fields(mt, tiles=tile, kinds=kind)
    fields["arrival"] = arrival.astype(float)
    fields["untimed"] = untimed.astype(bool)
    return fields


def release_times(fields, returns):
    # Decisions take no time, so an entry leaves at the first arrival after
    # which the merge of the entries seen so far releases it
    settings = datapath.Settings(silence=None)
    leave = {}
    for now in np.unique(fields["arrival"]):
        seen = fields["arrival"] <= now
        part = {name: value[seen] for name, value in fields.items()}
        index = np.flatnonzero(seen)
        released = datapath.merge(part, settings, datapath.new_counters(),
                                  inactive_at_start=range(4, 16),
                                  epoch_returns=[r for r in returns if r <= now])
        for entry in index[released]:
            leave.setdefault(int(entry), now)
    return leave


def test_epoch_return():
    fields = return_fields()
    counters = datapath.new_counters()
    released = datapath.merge(fields, datapath.Settings(silence=None), counters,
                              inactive_at_start=range(4, 16), epoch_returns=[10e6])
    timed = ~fields["untimed"]
    after = released[timed[released]]
    assert set(np.flatnonzero(timed & (fields["kind"] == 0))) <= set(after)
    assert len(after) >= timed.sum() - 8
    assert not datapath.later(fields["mt"][after[:-1]], fields["mt"][after[1:]]).any()
    assert list(counters["inactive_hits"][:4]) == [0, 1, 0, 0]
    assert list(counters["drops"][:4]) == [1, 1, 1, 1]
    leave = release_times(fields, [10e6])
    waits = [leave[i] - fields["arrival"][i] for i in after]
    assert max(waits) <= 2e6

    # Without the return the timed entries wait for the holdover ones
    leave = release_times(fields, [])
    waits = [leave.get(i, np.inf) - fields["arrival"][i] for i in np.flatnonzero(timed)]
    assert max(waits) > 2e6


def test_window_and_pileup():
    settings = datapath.Settings()
    top = (1 << 28) - 2
    fields = flat_fields([100, 103, 104, 120, top, 1])
    events = datapath.build_events(fields, np.arange(6), settings)
    assert [list(event["members"]) for event in events] == [[0, 1], [2], [3], [4, 5]]
    assert [event["pileup"] for event in events] == [False, True, False, False]


def test_seventeenth_hit():
    fields = flat_fields([200] * 17)
    events = datapath.build_events(fields, np.arange(17), datapath.Settings())
    assert [len(event["members"]) for event in events] == [16, 1]
    assert events[1]["pileup"]


def test_keys():
    fields = dict(mt=np.array([103, 163]), tile=np.array([7, 9]),
                  valid=np.zeros((2, 16), dtype=bool), ts=np.zeros((2, 16), dtype=np.int64))
    fields["valid"][0, 2] = fields["valid"][1, 0] = True
    fields["ts"][0, 2] = 1000
    fields["ts"][1, 0] = 262143
    keys = datapath.event_keys(fields, dict(start=100, members=np.array([0, 1])))
    assert sorted(keys.tolist()) == sorted([4072 << 8 | 7 << 4 | 2, 65535 << 8 | 9 << 4])


# =============================================================================
# Estimator lane
# =============================================================================

def lane_keys(times):
    return np.array(times, dtype=np.int64) << 8


def test_gate_and_rounding():
    settings = datapath.Settings()
    weights = np.zeros((8, 16), dtype=np.int64)
    weights[0, :2] = 32768
    keys = lane_keys([100, 600, 651, 700] + [800] * 10)
    t_est, overflow, start, kept = datapath.estimate(keys, weights, 0, settings)
    assert (start, overflow, t_est) == (1, False, 626)


def test_missing_statistics():
    weights = np.full((8, 16), 4096, dtype=np.int64)
    t_est, overflow, start, _ = datapath.estimate(lane_keys([10, 20, 30, 40]), weights, 3, datapath.Settings())
    assert (t_est, overflow, start) == (36, False, 0)


def test_gate_overflow_and_empty():
    weights = np.zeros((8, 16), dtype=np.int64)
    weights[:, 0] = 65536
    t_est, overflow, start, _ = datapath.estimate(lane_keys([0, 1000, 2000, 3000]), weights, 0,
                                                  datapath.Settings())
    assert (t_est, overflow, start) == (0, True, 0)
    assert datapath.estimate(np.zeros(0, dtype=np.int64), weights, 0, datapath.Settings())[:2] == (0, True)


def test_keeps_32_and_clamps():
    weights = np.zeros((8, 16), dtype=np.int64)
    weights[:, 15] = 131071
    times = list(range(5000, 5040))[::-1]
    t_est, _, _, kept = datapath.estimate(lane_keys(times), weights, 0, datapath.Settings())
    assert kept.size == 32 and (kept >> 8).max() == 5031
    assert t_est == min(65535, (131071 * 5015 + 32768) >> 16)
    weights[:, 15] = -65536
    assert datapath.estimate(lane_keys(times), weights, 0, datapath.Settings())[0] == 0


# =============================================================================
# Position, crystal, energy and single
# =============================================================================

def test_position_energy_window():
    tables = nominal_tables()
    tables["crystal_map"][4 * 128 + 64] = 777
    tables["crystal_gain"][777] = 1 << 16
    settings = datapath.Settings()
    event = dict(energy=1000, x_moment=7500, y_moment=0)
    assert datapath.position(event, tables, settings) == (777, 1000, False, 7)
    event = dict(energy=0, x_moment=5, y_moment=5)
    assert datapath.position(event, tables, settings)[0] == tables["crystal_map"][0]
    tables["crystal_map"][127 * 128 + 127] = 1000
    tables["crystal_gain"][1000] = 1 << 17
    event = dict(energy=700, x_moment=700 * 16, y_moment=700 * 20)
    assert datapath.position(event, tables, settings) == (1000, 1023, False, 7)
    for kev, inside in ((249, False), (250, True), (750, True), (751, False)):
        tables["crystal_gain"][777] = kev << 16
        event = dict(energy=1, x_moment=0, y_moment=0)
        tables["crystal_map"][4 * 128 + 4] = 777
        assert datapath.position(event, tables, settings)[1:3] == (kev, inside)


def test_single_layout():
    word = datapath.single_word(0x8000001, 0x3FF, 0xABC, 0x2F5, True, True, False)
    assert word == (0x8000001 << 36) | (0x3FF << 26) | (0xABC << 14) | (0x2F5 << 4) | 0b1010
    word = datapath.single_word(0xFFFFFFF, 2048, 0, 0, False, False, True)
    assert word >> 26 == ((0xFFFFFFF * 1024 + 2048) % (1 << 38))
    assert word & 0xF == 1


def test_holdover_mark_with_holdover_bit_stores_no_p():
    # A mark with the holdover bit read in a valid epoch counted on the
    # tile's own clock, so it leaves P as it was and gives no S
    group = datapath.HoldoverGroup()
    group.mark(0, 1000, 4000, True, 7, 800)
    phase = group.tiles[0].phase
    group.mark(0, 9000, 4400, True, 7, 800, holdover=True)
    assert group.tiles[0].phase == phase

    group = datapath.HoldoverGroup()
    group.mark(0, 1000, 4000, True, 7, 800)
    group.sync(0, False)
    group.mark(0, 100, 500, True, 8, 800, holdover=True)
    assert not group.sums.now_known


def test_holdover_pulse_after_missed_pulse_is_unknown():
    # A mark one epoch ahead counts the missed pulse, and the monitor's next
    # count spans two epochs, so that pulse adds to S as one of unknown N
    group = datapath.HoldoverGroup()
    group.mark(0, 1000, 4000, True, 7, 800)
    group.mark(1, 1000, 4000, True, 7, 800)
    group.mark(0, 100, 500, True, 8, 800)
    group.mark(1, 100, 500, True, 8, 800)
    assert group.sums.now_known
    group.sync(-80 * 5000, True)
    assert not group.sums.now_known
    # a second pulse while S is unknown restarts the sum and clears every P
    group.sync(-80 * 5000, True)
    assert group.sums.now_known and not any(state.phase_known for state in group.tiles)
