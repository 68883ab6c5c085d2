# Top-level reference loss scenario

The ref_loss scenario sends 2.7 ms of 2 Mcps. ref_clk and sync stop from
100 us to 2,300 us, the even tiles run at +50 ppm and the odd tiles at
-50 ppm in holdover, and the next sync pulse comes at 2,400 us. The lanes of
tile 6 are cut from 1,000 us to 1,010 us, so tile 6 retrains during the
holdover. The RTL and the model took different holdover offsets before
commit f308165, and their holdover times were not shown equal after it, so
singles between the loss and the sync are compared on
crystal, energy and the untimed flag only. The scenario failed in both runs
below, the second time on about one holdover single in fourteen. The runs
were started with

```
python3 tb/top/run_top.py --scenario ref_loss --coverage --build BUILD
```

on commit 3ff8c68 with the testbench and runner of tb/top, model/scenario.py
and the uncommitted silence time-out default of 800 dp cycles in
model/datapath.py and rtl/builder/event_builder.v changed in the working tree.
This build ended a failed run with $fatal, so no coverage data was written.

## Results

The flags held, and the event contents did not. The figures are given in the
table below, with the holdover taken from 160 us to 2,290 us.

| Quantity | Model | RTL |
|---|---|---|
| Singles in holdover | 2,852 | 3,066 |
| Energy of those singles, median (10th to 90th percentile) | 511 keV (440 to 550) | 413 keV (285 to 527) |
| Holdover singles without the untimed flag | | 0 |
| Singles after the sync with the untimed flag | | 0 |
| Holdover singles equal in crystal, energy and untimed flag | | 82 |
| Tile 6 aligned again after its lanes returned | | 2.70 us |

```
tb_top: tile 6 lanes cut at 1000.0 us, back at 1010.0 us, aligned again 2.70 us after their return
tb_checker: 3750 received (0 late), 3607 expected, 2832 missing, 174 excused, 108 unchecked, 3041 mismatches
singles in holdover            3186, 0 without the untimed flag
singles after the sync          400, 0 with the untimed flag
```

In each 200 us bin of the holdover after the first, at most 21 singles
matched and from 1,000 us on at most 3. The RTL sends more singles at lower
energy, so it splits events whose tile hits the model keeps together. This
is the effect that finding A1 of the design review predicts for a holdover
offset that is loaded without filtering, and here it lasts through the whole
holdover rather than tens of microseconds. The model's holdover offset and
the correction unit's offset rule are being changed in the working tree at
the time of this record. Once the model follows the RTL's rule, the holdover
singles can be compared exactly and the cause separated into model and RTL.

## Not checked

The singles of the first 60 us after the loss and after the return, and of
the 25 us after the sync, are excused, because every lane retrains after the
link PLLs relock. The counters other than CRC_ERRORS and CUT_FRAMES are not
predicted. One live single was reported 1,081 us after its last hit. That
figure comes from a holdover single matched to an old open single near a
queue pointer that no exact match had moved, so it is an artifact of the
crystal and energy matching when most singles differ, and the latency bound
was not judged in this run.

## Second run on commit 505aca3

Commit 505aca3 stamps a mark's local time at the head of the link FIFO and
gives the correction unit and the model one holdover offset rule. The model
set was written again, with the first entry of every tile after the loss,
after the return and after tile 6's outage marked as realigned. The run used
the final testbench of tb/top and the same uncommitted silence time-out
default, and took 1,444 s. Its figures are given in the table below next to
those of the first run.

| Quantity | 3ff8c68 | 505aca3 |
|---|---|---|
| Holdover singles, model and RTL | 2,852 and 3,066 | 2,860 and 2,860 |
| Median energy in holdover, model and RTL | 511 and 413 keV | 511 and 511 keV |
| Holdover singles equal in crystal, energy and untimed flag | 82 | 2,653 |
| Holdover singles equal in every bit, event time included | | 70 |
| Singles missing and wrong | 2,832 and 3,041 | 269 and 265 |
| Untimed flags wrong | 0 | 0 |
| Latency of the matched singles | | mean 6.13 us, maximum 9.16 us |

```
tb_checker: 3539 received (0 late), 3615 expected, 269 missing, 141 excused, 69 unchecked, 265 mismatches
tb_checker: 2583 holdover singles matched on crystal, energy and untimed flag
holdover singles matched       2653 on crystal, energy and untimed flag
tb_top: tile 6 lanes cut at 1000.0 us, back at 1010.0 us, aligned again 2.70 us after their return
```

The events are no longer split. The remaining wrong singles are spread
evenly through the holdover, 5 to 18 per 100 us, with about a hundred more in
the excused window after the return. The event times of the model and the
RTL still differ in holdover (70 exact of 2,860), so a tile hit near the edge
of the event window can join a different event in the two. That is the
likely cause of the rest, and it was not confirmed. The local time of a mark
in the model comes from its arrival time in the stimulus, not from the cycle
at which the RTL sees it at the FIFO head, which is the next place to look.

## Third and fourth runs, traced, on commit 8551367

The cause of the holdover residue was found by comparing the L stamp of every
time mark in the RTL with the L that the model took from the arrival time.
L counts cycles of dp_clk, which runs from the local oscillator, and the
traced L ran ahead of the model's by 66.7 steps of 2 ns over the 2.7 ms of
the run, 49 ppm, the offset of the testbench's oscillator against its
reference. Each stamp also carries the phase of dp_clk against the tile, a
spread of 4 to 12 steps. The holdover offsets of the RTL were 0 to 12 periods
below the model's, within a period of each other on all tiles, so events
stayed whole while their times differed (70 exact of 2,860), and the per-tile
steps of one period moved hits near the edge of the window into other events.

| Window of the run | L of the RTL minus L of the model | Untimed marks with another offset |
|---|---|---|
| 100 to 200 us | 499,596.7 steps | 113 of 377 |
| 1,000 to 1,100 us | 499,619.1 steps | 380 of 380 |
| 2,200 to 2,300 us | 499,649.2 steps | 434 of 434 |

The model cannot know these cycles from the stimulus, so the scenario is now
traced: the testbench writes the cycles of the alignment and epoch changes
and the L stamp and holdover offset of every mark into trace.txt, and
run_top.py compares the singles and counters with a second model pass over
that trace (Verification, section 2.3). The comparison is trace-driven. The
model also takes the traced epoch return into its merge (finding B2). Both
runs were started with

```
python3 tb/top/run_top.py --scenario ref_loss --build BUILD
```

in private trees with the traced testbench, runner and model of commit 29c9616. The third run,
on commit 8551367, failed. Both right-hand correction engines stopped at the
loss and never read a frame again:

```
MISS 5301 time marks of the stimulus never updated O while their tile was aligned, the first of tile 14 at 121.191 us
MISS counter full_drops tile 8 went up by 1763, expected 0
run_top: ref_loss       verilator FAIL (checked again, verdict PASS, 2 misses)
```

The engines were waiting for the rest of a frame that a link reset had cut
in mid-publication while the link PLLs relocked, which commit 09c3dd4 fixes
in the receiver. The fourth run, on commit 09c3dd4 with the same testbench,
runner and model, passed:

```
marks traced                  11018, 11018 holdover offsets equal to the model, 4819 of them not zero
traced check                 3520 received, 3522 expected, 0 missing, 2 excused, 0 unchecked, 0 mismatches, 0 loose matches
traced counters                  48 compared, 0 wrong
latency, live singles          3520 singles  mean    6.20 us  99.9%    8.85 us  max    9.15 us
singles in holdover            2967, 0 without the untimed flag
singles after the sync          392, 0 with the untimed flag
holdover singles exact         2909 of 2967
tb_top: tile 6 lanes cut at 1000.0 us, back at 1010.0 us, aligned again 2.70 us after their return
run_top: ref_loss       verilator PASS (exit 0, verdict PASS, 1300 s, ...)
```

| Quantity | 505aca3 | 8551367 | 09c3dd4 |
|---|---|---|---|
| Singles received | 3,539 | 1,960 | 3,520 |
| Holdover singles compared | crystal, energy, flag | every bit | every bit |
| Singles wrong and missing | 265 and 269 | 0 and 0, with 5,301 marks lost | 0 and 0 |
| Holdover singles exact | 70 | | 2,909 of 2,967 |
| Mark offsets equal to the model | | 5,710 of 5,710 | 11,018 of 11,018 |
| Untimed flags wrong | 0 | 0 | 0 |
| Latency, maximum | 9.16 us | 8.58 us | 9.15 us |

A wrong trace fails the check. With the L of tile 9's marks from 500 us to
1,000 us one dp cycle late, 58 mark offsets differ and 118 singles are wrong.

The line "holdover singles exact" counts the received holdover singles that
the traced check matched to a single of the second pass with check flag 1.
In the run of commit 29c9616 the other 58 of 2,967 matched singles of the
excused windows after the loss and the return (check flag 0), and none was
wrong.

## Not checked

The cycles of
the alignment and epoch changes and of the L stamps come from the RTL, and
only their consequences are checked. The 60 us after the loss and after the
return and the 25 us after the sync are still excused (3 singles excused,
1 unchecked). Counters other than CRC_ERRORS, CUT_FRAMES and FULL_DROPS are
not predicted. A sync pulse inside the 35 us return
window (finding B2) is not in the scenario.
