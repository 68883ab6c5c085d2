# Release Scenarios of Commit 29c9616

## 1. Run

Every scenario of the top-level testbench was run at full length on commit
29c9616 from a clean tree of that commit, each in a process of its own with
line coverage on:

```
python3 tb/top/run_top.py --scenario NAME --coverage --jobs 2 --build BUILD-NAME
```

The twelve processes ran side by side with other work on the machine, so the
wall times are longer than on an idle machine. The coverage data of the
twelve runs was then merged with `verilator_coverage --write` and counted by
the line_coverage function of run_top.py, the same steps as
`make test-top-coverage`. Commit 29c9616 holds the receiver's link FIFO reset
bridge (09c3dd4), the counter fold forward (376f4fe), the HyperRAM training
rule (fe5e88b) and the traced model, and not yet the timing changes of
commit fdb1653.

## 2. Result

Every scenario passed. The verdicts and figures are given in the table below.

| Scenario | Verdict | Wall time | Figures |
|---|---|---|---|
| short | PASS | 454 s | 6 of 6 singles, 116 counters equal to the model |
| resets | PASS | 359 s | 340 singles received, 0 wrong, 128 excused inside the reset windows |
| steady | PASS | 941 s | 1,637 of 1,637 singles exact, 1.338 M singles/s after warm-up, latency 6.23 us mean, 9.00 us 99.9th percentile, 9.09 us max, 164 counters equal |
| burst | PASS | 721 s | 563 of 563 singles exact, every drop counter zero, burst singles 7.69 us mean, 9.42 us max |
| stall | PASS | 5,302 s | 18,747 of 18,747 singles exact, 13,268 stalled singles once, late and after ready, drain 2,328.0 us |
| stall_short | PASS | 2,262 s | 6,416 of 6,416 singles exact, 4,473 stalled singles, RING_PEAK 2,480, drain 828.5 us |
| ref_loss | PASS | 1,516 s | 3,520 received, 0 wrong, 0 missing against the traced model, 11,018 mark offsets equal, 48 counters equal |
| ref_reset | PASS | 536 s | 684 received, 0 wrong, 0 missing against the traced model, 2,434 mark offsets equal |
| retrain | PASS | 794 s | 844 of 844 singles, 163 counters equal to the traced model, LOST_HITS of tile 5 up by 75 |
| silence | PASS | 610 s | 214 singles exact, drops, lost hits and rejoin equal to the model, latency 12.85 us max |
| errors | PASS | 706 s | 530 singles exact, 164 counters equal |
| access | PASS | 754 s | every register block reached, 16 tile SPI ports, 213 singles exact |

Lines of the stall run's report:

```
tb_checker: 18747 received (13998 late), 18747 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
singles of the 10 ms stall    13268, 0 missing, 0 without the late flag, 0 before ready returned
backlog drained                2328.0 us after ready returned (13998 late singles)
latency, live in the drain     2432 singles  mean    6.23 us  99.9%    9.13 us  max   10.58 us
RING_LEVEL at bus_stall        4784 at 10900.0 us
RING_PEAK                     11280 records
HyperRAM, stall              write   51.0 MB/s  read    0.0 MB/s  total   51.0 of 140 MB/s
HyperRAM, drain              write   43.6 MB/s  read   71.7 MB/s  total  115.3 of 140 MB/s
capture                        9873 frames compared, 909 lost, 0 wrong, 10787 sent by tile 5
```

The HyperRAM rates of the four phases of the stall run are given in the
table below, against the 140 MB/s usable.

| Phase | Write | Read | Total |
|---|---|---|---|
| Stall, 50 to 10,050 us | 51.0 MB/s | 0.0 MB/s | 51.0 MB/s |
| Drain | 43.6 MB/s | 71.7 MB/s | 115.3 MB/s |
| Second stall, 10,900 to 11,400 us | 54.6 MB/s | 0.1 MB/s | 54.7 MB/s |
| Second drain | 41.3 MB/s | 53.4 MB/s | 94.7 MB/s |

## 3. Coverage

The merged line coverage is 97.3% (3,473 of 3,571 annotated RTL lines),
against the 90% of the release. The share per file and the lines not hit
are given in the table below. Files with every line hit are left out.

| File | Hit | Lines not hit |
|---|---|---|
| builder_key_lane.v | 114 of 115 | 219 |
| completion.v | 38 of 41 | 121, 122, 158 |
| control_bridge_dp.v | 40 of 42 | 102, 103 |
| control_ref_monitor.v | 105 of 113 | 234, 235, 250, 251, 252, 253, 254, 255 |
| control_regs.v | 162 of 188 | 159, 160, 161, 162, 163, 164, 179, 180, 181, 182, 183, 184, 185, 192, 193, 220, 234, 235, 287, 288, 291, 292, 293, 294, 295, 296 |
| correct_group.v | 437 of 451 | 468, 854, 855, 856, 857, 858, 905, 906, 907, 909, 1097, 1098, 1153, 1154 |
| estimate_fifo.v | 47 of 48 | 75 |
| estimator.v | 41 of 44 | 51, 52, 54 |
| estimator_lane.v | 212 of 214 | 205, 391 |
| event_builder.v | 45 of 51 | 64, 302, 303, 311, 312, 313 |
| link_counters.v | 76 of 78 | 189, 190 |
| link_frame.v | 155 of 156 | 287 |
| output_hyperram.v | 265 of 280 | 335, 336, 337, 338, 457, 458, 459, 460, 461, 488, 489, 490, 491, 492, 504 |
| output_spill.v | 171 of 173 | 292, 293 |
| output_unit.v | 105 of 111 | 176, 177, 495, 672, 680, 684 |
| pce.v | 134 of 139 | 53, 55, 176, 180, 320 |
| tile_rx.v | 71 of 72 | 411 |

The lines not hit include the bridge refusal and time-out branches of
control_regs (dp held in reset or stopped, which tb/control covers), the
training failure and two state changes of the HyperRAM controller, case
items of register reads (builder ACTIVE, monitor GOOD_WINDOWS, and the
output unit's CAPTURE_DATA_HIGH, which the stall run does read, so Verilator
may attribute that item to a neighbouring line; this was not looked into),
the second entry of the two-entry input stages of
completion and the output unit, the clamp of the estimator's gate setting,
and default branches.

## 4. Not Checked

The scenarios ran on commit 29c9616, before the timing changes of commits
fdb1653 and 95150c3, which move every unit's reset two cycles and
epoch_valid one cycle later and add a decoder stage. Their runs on commit
95150c3 are in section 5, without coverage. The 15 passes of an open live single by a late
single in the stall runs are printed but not judged (README, Known Issues).

## 5. Runs on Commit 95150c3

The scenarios were run again on commit 95150c3, which adds the timing
changes, in one build folder with `--parallel 11` (the stall in a process of
its own), without coverage. The results are given in the table below.

| Scenario | Verdict | Wall time |
|---|---|---|
| short | PASS | 600 s |
| resets | PASS | 513 s |
| steady | PASS | 1052 s |
| burst | PASS | 841 s |
| ref_reset | PASS | 670 s |
| retrain | PASS | 891 s |
| silence | PASS | 762 s |
| errors | PASS | 825 s |
| access | PASS | 887 s |
| stall_short | PASS | 2055 s |
| ref_loss | PASS | 1473 s |
| stall | PASS | 4738 s |

Every scenario passed on commit 95150c3 as well. Lines of its stall run:

```
tb_checker: 18747 received (13998 late), 18747 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
singles of the 10 ms stall    13268, 0 missing, 0 without the late flag, 0 before ready returned
backlog drained                2332.0 us after ready returned (13998 late singles)
latency, live in the drain     2441 singles  mean    6.24 us  99.9%    9.15 us  max   10.60 us
HyperRAM, drain              write   44.5 MB/s  read   71.8 MB/s  total  116.3 of 140 MB/s
capture                        9899 frames compared, 881 lost, 0 wrong, 10787 sent by tile 5
```

The four-state and netlist smoke runs of commit 95150c3 are in
runs/four-state and runs/netlist-smoke.
