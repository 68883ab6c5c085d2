# -----------------------------------------------------------------------------
# test_trace.py  Alignment losses and testbench traces in the model
# -----------------------------------------------------------------------------
import numpy as np
import pytest

from model import datapath
from model import trace as testbench_trace


def flat_fields(mts, tiles, kinds, arrivals):
    count = len(mts)
    return dict(mt=np.array(mts, dtype=np.int64), tile=np.array(tiles), kind=np.array(kinds),
                arrival=np.array(arrivals, dtype=float), untimed=np.zeros(count, dtype=bool))


def blank_entries(rows):
    count = len(rows)
    entries = dict(kind=np.array([row[1] for row in rows]), tile=np.array([row[0] for row in rows]),
                   tag=np.full(count, 1), coarse=np.array([row[2] for row in rows]),
                   arrival=np.array([row[3] for row in rows], dtype=float))
    return entries


# =============================================================================
# Alignment loss in the merge
# =============================================================================

def test_alignment_loss_discards_queued_hits():
    # Tile 1 queues hits at mt 20 and 30 behind tile 0, whose next entry
    # comes only at 3 us. Tile 1 loses alignment at 1 us, so both hits are
    # lost, and its mark of mt 60 at 1.5 us cannot rejoin while the receiver
    # is down. The mark of mt 70 after the realignment rejoins it, and its
    # hit of mt 90 then waits for tile 0.
    fields = flat_fields([10, 20, 30, 60, 40, 70, 80, 90],
                         tiles=[0, 1, 1, 1, 0, 1, 0, 1],
                         kinds=[0, 0, 0, 1, 0, 1, 1, 0],
                         arrivals=[0.0, 0.1e6, 0.2e6, 1.5e6, 3e6, 2.5e6, 3.1e6, 3.2e6])
    counters = datapath.new_counters()
    released = datapath.merge(fields, datapath.Settings(silence=None), counters,
                              inactive_at_start=range(2, 16),
                              alignment=[(1e6, 1, 0), (2e6, 1, 1)])
    assert list(fields["mt"][released]) == [10, 40, 80]
    assert counters["inactive_hits"][1] == 2
    assert counters["drops"][1] == 1

    # Without the loss the silence time-out comes after tile 0 released them
    counters = datapath.new_counters()
    released = datapath.merge(fields, datapath.Settings(silence=None), counters,
                              inactive_at_start=range(2, 16))
    assert list(fields["mt"][released][:3]) == [10, 20, 30]
    assert counters["inactive_hits"][1] == 0


# =============================================================================
# Trace files
# =============================================================================

def write_trace(path, lines):
    path.write_text("timebase 1000000.000 15.000000 4.000000 400.000000\n" + "\n".join(lines) + "\n")


def test_timebase_round_trip():
    timebase = testbench_trace.Timebase(1e6, 15.0, 4.0, 400.0)
    model_ps = np.array([0.0, 123.456e6, 2.7e9])
    assert np.allclose(timebase.to_model(timebase.to_sim(model_ps)), model_ps, atol=1e-3)


def test_trace_without_end_fails(tmp_path):
    write_trace(tmp_path / "trace.txt", ["mark 0 1 10 100 0 0 1000100.000"])
    with pytest.raises(testbench_trace.TraceError):
        testbench_trace.read(tmp_path / "trace.txt")
    write_trace(tmp_path / "trace.txt", ["mark 0 1 10", "end 1000200.000"])
    with pytest.raises(testbench_trace.TraceError):
        testbench_trace.read(tmp_path / "trace.txt")


def test_apply_marks_and_losses(tmp_path):
    # Tile 0 sends marks at 1, 2, 3 and 4 us and loses alignment from 2.5 to
    # 2.8 us. Tile 1 sends marks at 1 and 2 us, and its second one is
    # missing from the trace although it was aligned.
    rows = [(0, 1, 100, 1.0e6), (0, 1, 200, 2.0e6), (0, 1, 300, 3.0e6), (0, 1, 400, 4.0e6),
            (1, 1, 105, 1.0e6), (1, 1, 205, 2.0e6)]
    entries = blank_entries(rows)
    sim = testbench_trace.Timebase(1e6, 15.0, 4.0, 400.0).to_sim
    lines = [f"aligned 0 0 {sim(2.5e6):.3f}", f"aligned 0 1 {sim(2.8e6):.3f}",
             f"epoch 0 {sim(3.5e6):.3f}"]
    lines += [f"fall {group} 0 {sim(3.516e6):.3f}" for group in range(4)]
    lines += [f"mark 0 1 {coarse} {coarse * 5 + 7} 0 0 {sim(arrival + 1e5):.3f}"
              for _, _, coarse, arrival in rows[:4] if coarse != 300]
    lines += [f"mark 1 1 105 532 0 0 {sim(1.1e6):.3f}", f"mark 2 1 999 0 0 0 {sim(1.1e6):.3f}",
              f"end {sim(5e6):.3f}"]
    write_trace(tmp_path / "trace.txt", lines)
    entries, events, problems = testbench_trace.apply(entries, testbench_trace.read(tmp_path / "trace.txt"))

    # The mark of 3 us came 0.2 us after the realignment and is excused
    assert list(entries["coarse"]) == [100, 200, 400, 105]
    assert list(entries["local_time"]) == [507, 1007, 2007, 532]
    assert list(entries["realigned"]) == [False, False, True, False]
    assert list(entries["epoch_invalid"]) == [False, False, True, False]
    assert [(tile, level) for _, tile, level in events["alignment"]] == [(0, 0), (0, 1)]
    assert events["epoch_returns"] == []
    assert len(problems) == 2
    assert "tile 1" in problems[0] and "(2, 1, 999)" in problems[1]


def test_apply_marks_of_one_coarse_two_epochs_apart(tmp_path):
    # Tile 0 sends a mark of coarse 100 in epoch 1 at 1 us and again in
    # epoch 3 at 9 us, after pulses at 2 and 5 us and an alignment loss
    # from 7.5 to 7.8 us. Both have parity 1, so only the time tells their
    # traced stamps apart.
    rows = [(0, 1, 100, 1.0e6), (0, 1, 100, 9.0e6)]
    entries = blank_entries(rows)
    entries["tag"] = np.array([1, 3])
    sim = testbench_trace.Timebase(1e6, 15.0, 4.0, 400.0).to_sim
    pulses = [f"sync {group} 0 {int(time > 3e6)} {sim(time):.3f}" for time in (2e6, 5e6) for group in range(4)]
    pulses += [f"aligned 0 0 {sim(7.5e6):.3f}", f"aligned 0 1 {sim(7.8e6):.3f}"]
    lines = pulses + [f"mark 0 1 100 507 0 16 {sim(1.1e6):.3f}", f"mark 0 1 100 4507 0 32 {sim(9.1e6):.3f}",
                      f"end {sim(10e6):.3f}"]
    write_trace(tmp_path / "trace.txt", lines)
    entries, _, problems = testbench_trace.apply(entries, testbench_trace.read(tmp_path / "trace.txt"))
    assert problems == []
    assert list(entries["local_time"]) == [507, 4507]
    assert list(entries["ref_phase"]) == [16, 32]
    assert np.allclose(entries["when"], [1.1e6, 9.1e6], atol=1.0)
    assert list(entries["realigned"]) == [False, True]

    # Without the first stamp the mark of epoch 1 is missing, and the stamp
    # of epoch 3 stays with its own mark
    write_trace(tmp_path / "trace.txt", lines[:-3] + lines[-2:])
    entries = blank_entries(rows)
    entries["tag"] = np.array([1, 3])
    entries, _, problems = testbench_trace.apply(entries, testbench_trace.read(tmp_path / "trace.txt"))
    assert list(entries["local_time"]) == [4507]
    assert len(problems) == 1 and "never updated O" in problems[0]

    # A stamp traced twice for one mark is reported
    write_trace(tmp_path / "trace.txt", pulses + [f"mark 0 1 100 507 0 16 {sim(1.1e6):.3f}",
                                                  f"mark 0 1 100 511 0 16 {sim(1.2e6):.3f}",
                                                  f"end {sim(10e6):.3f}"])
    entries = blank_entries(rows[:1])
    _, _, problems = testbench_trace.apply(entries, testbench_trace.read(tmp_path / "trace.txt"))
    assert len(problems) == 1 and "not in the stimulus" in problems[0]


def sync_trace(tmp_path, pulse_lines):
    # Tile 3 sends marks at 1 and 2 us before a sync pulse at 2.5 us, at 3
    # and 4 us after it with parity 1 and a restarted coarse count, and at
    # 5 us in holdover. The epoch falls at 4.5 us.
    rows = [(3, 1, 46330524, 1.0e6), (3, 1, 46330624, 2.0e6), (3, 1, 60, 3.0e6), (3, 1, 160, 4.0e6),
            (3, 1, 340, 5.0e6)]
    entries = blank_entries(rows)
    entries["tag"] = np.array([0x00, 0x00, 0x01, 0x01, 0x81])
    sim = testbench_trace.Timebase(1e6, 15.0, 4.0, 400.0).to_sim
    stamps = [0, 500, 1500, 2000, 2500]
    lines = [f"epoch 0 {sim(4.5e6):.3f}"]
    lines += [f"fall {group} 0 {sim(4.516e6):.3f}" for group in range(4)]
    lines += [f"mark 3 {tag & 1} {coarse} {stamp} 0 0 {sim(arrival + 1e5):.3f}"
              for (_, _, coarse, arrival), tag, stamp in zip(rows, entries["tag"], stamps)]
    lines += [line.format(time=f"{sim(2.5e6):.3f}") for line in pulse_lines]
    lines += [f"end {sim(6e6):.3f}"]
    write_trace(tmp_path / "trace.txt", lines)
    return testbench_trace.apply(entries, testbench_trace.read(tmp_path / "trace.txt"))


def test_apply_across_a_sync_pulse(tmp_path):
    # N of the pulse is unknown, so the mark at 3 us takes S from the P of
    # the tile. O0 at the loss equals O of the mark at 4 us, and the
    # holdover offset at 5 us is 5.
    pulse = [f"sync {group} 0 0 {{time}}" for group in range(4)]
    entries, _, problems = sync_trace(tmp_path, pulse)
    assert problems == []
    assert [(group, jump, known) for _, group, jump, known in entries["syncs"]] == \
        [(group, 0, False) for group in range(4)]
    untimed = ((entries["tag"] >> 7) & 1 == 1) | entries["epoch_invalid"]
    offsets = datapath.holdover_offsets(entries, untimed, entries["local_time"])
    assert list(offsets) == [0, 0, 0, 0, 5]


def test_sync_lines_checked(tmp_path):
    pulse = [f"sync {group} 0 0 {{time}}" for group in range(4)]

    # a pulse without its line for group 2
    _, _, problems = sync_trace(tmp_path, pulse[:2] + pulse[3:])
    assert len(problems) == 1 and "without one equal line" in problems[0]

    # no pulse at all, so the marks of epoch 1 follow none
    _, _, problems = sync_trace(tmp_path, [])
    assert len(problems) == 1 and "correction group 0" in problems[0]

    # two more pulses at 1.2 and 1.5 us that the tiles never saw
    sim = testbench_trace.Timebase(1e6, 15.0, 4.0, 400.0).to_sim
    extra = [line.replace("{time}", f"{sim(time):.3f}") for line in pulse for time in (1.2e6, 1.5e6)]
    _, _, problems = sync_trace(tmp_path, pulse + extra)
    assert len(problems) == 1 and "correction group 0" in problems[0]

    # unreadable lines stop the pass
    for bad in ("sync 4 0 0 {time}", "sync 0 -80 1 {time}", "sync 0 0 2 {time}", "sync 0 0 {time}"):
        with pytest.raises(testbench_trace.TraceError):
            sync_trace(tmp_path, pulse + [bad])


def test_stimulus_syncs():
    # The first pulse is the first after configuration, the resync after
    # the reference loss counts the whole spacing of 2,400 us
    spec = dict(syncs=(0.0,), ref_off=100e6, resync=2400e6)
    pulses = testbench_trace.stimulus_syncs(spec)
    assert len(pulses) == 8
    assert pulses[0] == (100e3, 0, 0, False)
    assert pulses[4] == (2400.1e6, 0, -80 * 240000 & 0xFFFFFFFF, True)
    assert {group for _, group, _, _ in pulses} == {0, 1, 2, 3}
    spec = dict(syncs=(60e6,), ref_off=None, resync=None)
    assert [known for _, _, _, known in testbench_trace.stimulus_syncs(spec)] == [False] * 4
