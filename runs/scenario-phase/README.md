# Release Scenarios on the Reference Phase Rule

## 1. Run

Commit b6682b3 forms the stored holdover offset O0 at an epoch loss from the
tile phase P, the reference phase D and the sync jump J (specification,
section 5.5), and adds the scenarios sync_down and down_loss, in which a
tile's link is down across a sync pulse and a loss, or for 300 us before a
loss. Commit 8dec0ab moves one declaration for Icarus. The sixteen release
scenarios ran on a clean export of commit edb456d, whose RTL is that of
8dec0ab, with eight scenarios at a time beside other runs:

```
make test-top-release BUILD=BUILD TOP_PARALLEL=8
```

## 2. Before the change

On commit 6d15183, with the testbench and stimulus of b6682b3, both new
scenarios failed (doc/verification.rst, section 9.3). In sync_down all 113
holdover offsets of tile 12 after its return were more than 2 periods from
its drift since the loss, the largest error 4.94 periods. In down_loss all
112 offsets of tile 9 were, the largest error 3.19 periods, and 41 of the 59
holdover singles with a hit of tile 9 were off the physical pass by more
than their bound.

## 3. Result

Every scenario passed. The table below gives the figures.

| Scenario | Verdict | Wall time | Figures |
|---|---|---|---|
| short | PASS | 315 s | 6 of 6 singles, 116 counters compared |
| resets | PASS | 259 s | 337 received, 401 expected, 0 mismatches, 126 excused inside the reset windows |
| quiet_resets | PASS | 132 s | REJECTS 13 before and 13 after a bus reset alone, HR_ERRORS 1 before and 1 after an hr reset alone, 80 of 80 singles |
| steady | PASS | 674 s | 1,637 of 1,637 singles, 1.338 M singles/s after warm-up, latency 6.23 us mean, 9.11 us 99.9th percentile, 9.31 us max |
| burst | PASS | 500 s | 563 of 563 singles, burst singles 7.69 us mean and 9.42 us max |
| stall | PASS | 3,851 s | 18,747 of 18,747 singles, 13,268 stalled singles once, late and after ready, RING_PEAK 11,280, drain 2,331.4 us, live singles in the drain at most 10.60 us, 9,911 capture frames equal, 869 lost |
| stall_short | PASS | 1,513 s | 6,416 of 6,416 singles, 4,473 stalled singles, RING_PEAK 2,480, drain 830.2 us, 3,366 capture frames equal, 294 lost |
| silence | PASS | 437 s | 214 of 214 singles, 164 counters, latency at most 12.53 us |
| errors | PASS | 496 s | 530 of 530 singles, 164 counters |
| access | PASS | 534 s | every register block reached, 213 of 213 singles, 164 counters |
| retrain | PASS | 520 s | 844 of 844 singles against the traced model, aligned 2.70 us after the lanes returned |
| ref_loss | PASS | 1,021 s | 3,509 received, none wrong or missing, 11,011 mark offsets equal to the model, offsets within 1.96 periods of the drift, 2,322 untimed interactions whole |
| ref_reset | PASS | 371 s | 684 received, none wrong or missing, 2,434 mark offsets equal, offsets within 1.26 periods |
| sync_loss | PASS | 482 s | 436 received, none wrong or missing, 1,807 mark offsets equal, offsets within 1.13 periods |
| sync_down | PASS | 517 s | 691 received, none wrong or missing, 2,911 mark offsets equal, tile 12 within 0.94 periods after its return, 485 untimed interactions whole |
| down_loss | PASS | 516 s | 766 received, none wrong or missing, 2,576 mark offsets equal, tile 9 within 0.79 periods after its return, 241 untimed interactions whole |

The report lines of the two new scenarios:

```
sync_down
holdover offsets               2222 marks and 3427 hits against the drift since the epoch loss, 0 off by more than 2 periods, largest error 1.74 periods
holdover offsets, tile 12       113 after its lanes returned at 330.0 us, 0 off by more than 2 periods, largest error 0.94 periods
holdover singles, physical       32 with a hit of tile 12, 32 of the same hits in the physical pass, 0 of these off by more than their bound, largest error 1.09 periods
down_loss
holdover offsets                845 marks and 1738 hits against the drift since the epoch loss, 0 off by more than 2 periods, largest error 1.84 periods
holdover offsets, tile 9        112 after its lanes returned at 339.0 us, 0 off by more than 2 periods, largest error 0.79 periods
holdover singles, physical       64 with a hit of tile 9, 62 of the same hits in the physical pass, 0 of these off by more than their bound, largest error 0.79 periods
```

The same scenarios had passed on commit b6682b3 with the same offsets of
tiles 12 and 9 (0.94 and 0.79 periods), and the stall in 3,637 s.

## 4. Not checked

The four-state run and the netlist smoke test cover the short scenario only
(runs/four-state, runs/netlist-smoke), which has no epoch loss. The largest
offset errors of the other tiles in sync_down and down_loss (1.74 and 1.84
periods) lie close to the bound of 2 periods.
