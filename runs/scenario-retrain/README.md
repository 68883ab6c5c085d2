# Top-level retrain scenario

The retrain scenario sends 600 us of 2 Mcps. The testbench holds both lanes
of tile 5 low from 200 us to 230 us, so its receiver loses alignment and
retrains when the lanes return. The model lets tile 5 send nothing from
199 us to 330 us and counts the 75 frames that it builds in that time as
lost, so its LOST_HITS must rise by 75 and every other single must equal the
model. The scenario failed on the lost count, as expected before the fix of
the correction unit's sequence reference (design review finding A2), and on
two singles from the merge rule at an alignment loss. The run was started
with

```
python3 tb/top/run_top.py --scenario retrain --coverage --build BUILD
```

on commit 3ff8c68 with the testbench and runner of tb/top, model/scenario.py
and the uncommitted silence time-out default of 800 dp cycles in
model/datapath.py and rtl/builder/event_builder.v changed in the working
tree. The correction unit of that commit did not yet keep its sequence
reference through an alignment loss, so the run was repeated on commit
505aca3, which does (section "Second run" below).

## Results

| Quantity | Model | RTL |
|---|---|---|
| Tile 5 aligned again after its lanes returned | within 1 ms | 2.70 us |
| LOST_HITS of tile 5 | 75 | 0 |
| Builder lost hits (inactive) of tile 5 | 0 | 2 |
| RETRAINS, DROPS of tile 5 | 1, 2 | 1, 2 |
| Singles equal to the model | 844 | 842, 2 differ |
| Latency | | mean 6.12 us, 99.9th percentile and maximum 9.12 us |

```
tb_top: tile 5 lanes cut at 200.0 us, back at 230.0 us, aligned again 2.70 us after their return
tb_top: ERROR counter lost_hits tile 5 went up by 0, expected 75
tb_top: ERROR counter inactive_hits tile 5 went up by 2, expected 0
tb_checker: 844 received (0 late), 844 expected, 2 missing, 0 excused, 0 unchecked, 2 mismatches
```

## Causes

LOST_HITS stays at zero because the first frame after realignment resets the
sequence reference without counting the gap, which is finding A2.

The two wrong singles have event times of 197.1 us and 197.3 us, and both
carry less energy than the model's, so they lack tile 5's hits. Those two
tile hits were in the merge FIFO when the lanes went dead at 200 us. The RTL
drops a tile at once when its receiver loses alignment and discards its
queued hits as lost (specification section 6.2), while the model has no
alignment loss and drops the tile only after the silence time-out, by which
time the two hits were released. The RTL follows the specification here, and
the model's merge needs the alignment loss of each tile as an input to
predict these events. The other 842 singles, among them every event without
tile 5, were bit-exact.

## Second run on commit 505aca3

The run was repeated with `--build BUILD` and no coverage on commit 505aca3,
with the final testbench of tb/top and the same uncommitted silence time-out
default. LOST_HITS of tile 5 now rose by 75, equal to the frames that the
tile built during the outage, and the tile aligned again 2.70 us after its
lanes returned. The two singles at 197.1 us and 197.3 us and the two builder
lost hits remain, for the cause given above, so the scenario still fails.

```
tb_top: tile 5 lanes cut at 200.0 us, back at 230.0 us, aligned again 2.70 us after their return
tb_top: ERROR counter inactive_hits tile 5 went up by 2, expected 0
tb_top: 163 counters compared
tb_checker: 844 received (0 late), 844 expected, 2 missing, 0 excused, 0 unchecked, 2 mismatches
```

| Quantity | 3ff8c68 | 505aca3 |
|---|---|---|
| LOST_HITS of tile 5 (model 75) | 0 | 75 |
| Builder lost hits of tile 5 (model 0) | 2 | 2 |
| Singles wrong of 844 | 2 | 2 |
| Latency, maximum | 9.12 us | 8.97 us |

## Not checked

The outage takes 100 us of idle symbols between the return of the lanes and
the resume of the frames, so that the model knows which frames are lost. A
tile that sends frames while its receiver retrains is not tested.

## Third run, traced, on commit 8551367

The model's merge now takes the alignment changes of each tile and drops a
tile at once when it loses alignment, draining its queued hits as lost
(specification, section 6.2). The cycle of the loss is not in the stimulus,
so the run is traced: the testbench writes the cycle of every change of
rx_aligned and the L stamp of every time mark into trace.txt, and run_top.py
compares the singles and counters with a second model pass over that trace
(Verification, section 2.3). The comparison is therefore trace-driven. The
run was started with

```
python3 tb/top/run_top.py --scenario retrain --build BUILD
```

on commit 8551367 with the traced testbench, runner and model of commit 29c9616 in a private
tree, and took 685 s. A run on commit 09c3dd4 gave the same figures. Tile 5 lost alignment 0.31 us after its lanes were
cut. The two tile hits that were queued in its merge FIFO were drained as
lost, as the RTL does, and every single and counter equals the second pass.

```
marks traced                   2624, 2624 holdover offsets equal to the model, 0 of them not zero
traced check                 844 received, 844 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches, 0 loose matches
traced counters                 163 compared, 0 wrong
latency, live singles           844 singles  mean    6.20 us  99.9%    9.06 us  max    9.06 us
tb_top: tile 5 lanes cut at 200.0 us, back at 230.0 us, aligned again 2.70 us after their return
run_top: retrain        verilator PASS (checked again, verdict PASS, 0 misses)
```

| Quantity | 505aca3 | 8551367, traced |
|---|---|---|
| Singles wrong of 844 | 2 | 0 |
| LOST_HITS of tile 5 (model 75) | 75 | 75 |
| Builder lost hits of tile 5 | 2 (model 0) | 2 (model 2) |
| Aligned again after the lanes returned | 2.70 us | 2.70 us |
| Latency, maximum | 8.97 us | 9.06 us |

The check fails on a wrong trace. With the alignment loss of tile 5 removed
from the trace, the second pass drops the tile only at the silence time-out,
and the recheck (`--recheck --trace FILE`) reports two wrong singles, two
missing singles and INACTIVE_HITS of tile 5 at 2 against 0. With one mark
line of tile 7 removed, it fails on that mark.

## Not checked

The detection time of the alignment loss is taken from the RTL, and only the
realignment within 1 ms is checked against a bound. Moving the traced loss
up to 0.6 us earlier changes no single in this run, because the two hits had
waited about 3 us. The case of the first run, a tile that sends frames while its
receiver retrains, is still not tested.
