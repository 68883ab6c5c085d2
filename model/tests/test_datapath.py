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


def test_holdover_offset_link_down_across_a_sync():
    # Tiles 0 and 1 mark in epoch 0, a sync pulse restarts the count from
    # 46,330,624, and tile 1 marks in epoch 1, which gives the group's jump
    # of -80 times that count. Tile 0 is down across the sync and the loss,
    # after 4 steps of drift. Its first mark after realignment in holdover
    # shows 25 more steps, so its offset is 5 with the jump and 0 without.
    count = 46330624
    entries = blank_entries(4)
    entries["kind"][:] = [1, 1, 1, 1]
    entries["tile"][:] = [0, 1, 1, 0]
    entries["coarse"][:] = [46330524, 46330530, 10, 300]
    entries["tag"][:] = [0x00, 0x00, 0x01, 0x81]
    entries["epoch_invalid"][:] = [False, False, False, True]
    entries["arrival"][:] = [0.0, 1.0, 2.0, 4.0]
    entries["realigned"] = np.array([False, False, False, True])
    entries["falls"] = [(3.0, (64, 0, 0, 0))]
    local_time = np.array([5 * 46330524, 5 * 46330530 - 8, 5 * count + 42,
                           1500 - (29 - 5 * count)]) % (1 << 28)
    fields = datapath.correct(entries, nominal_tables(), datapath.new_counters())
    offsets = datapath.holdover_offsets(fields, fields["untimed"], local_time)
    assert list(offsets) == [0, 0, 0, 5]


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
