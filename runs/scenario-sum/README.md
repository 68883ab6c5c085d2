# Release Scenarios on the Sync Sum Rule

## 1. Run

The holdover rule of the sync sum (specification, section 5.5) replaces
the jump J by a sum S of the monitor's counts of reference periods between
sync pulses, keeps P through epoch losses, and keeps epoch_valid through a
dp reset. The scenarios reset_down and sync_busy come with it. The eighteen
release scenarios ran on a copy of the working tree whose RTL, model and
testbench are those of the commit that adds this record, ten at a time
beside the layout, four-state and netlist runs:

```
make test-top-release BUILD=BUILD TOP_PARALLEL=10
```

## 2. Before the change

On commit 3d0dcb2, with the stimulus and checks of the new scenarios, both
failed (doc/verification.rst, section 9.3). In reset_down all 197 holdover
offsets of tile 5 after its return were more than 2 periods from its drift
since the loss, the largest error 3.66 periods, because the dp reset had
cleared epoch_valid for 2.7 us and every P was spent. In sync_busy all 223
offsets of tile 5 were, the largest error 3.72 periods, because no mark of
its group measured J between the pulse and the loss.

A first run of the new RTL (before the trace matching was mended) failed
sync_busy with 13 misses. The model matched traced marks by tile, epoch
parity and coarse time, and three keys recur two sync pulses later, so two
stimulus marks took the trace line of 677 us. model/trace.py now takes the
nearest line in time, and the same trace then passed with 0 misses. The
same run failed reset_down once, on a mark of tile 8 whose O write came
24 ns after its alignment loss, which the RTL leaves with O unknown. Such a
mark is now excused like one just before the loss (doc/verification.rst,
section 2.3).

## 3. Result

Every scenario passed. The table below gives the figures.

| Scenario | Verdict | Wall time | Figures |
|---|---|---|---|
| short | PASS | 523 s | 6 of 6 singles, 116 counters compared |
| resets | PASS | 436 s | 337 received, 401 expected, 0 mismatches, 126 excused inside the reset windows |
| quiet_resets | PASS | 190 s | REJECTS 13 before and 13 after a bus reset alone, HR_ERRORS 1 before and 1 after an hr reset alone, 80 of 80 singles |
| steady | PASS | 1,053 s | 1,637 of 1,637 singles, 1.338 M singles/s after warm-up, latency 6.23 us mean, 9.11 us 99.9th percentile, 9.31 us max |
| burst | PASS | 768 s | 563 of 563 singles, burst singles 7.69 us mean and 9.42 us max |
| stall | PASS | 4,092 s | 18,747 of 18,747 singles, 13,268 stalled singles once, late and after ready, RING_PEAK 11,280, drain 2,331.4 us, live singles in the drain at most 10.60 us, HyperRAM 116.5 MB/s in the drain, 9,911 capture frames equal, 869 lost |
| stall_short | PASS | 1,936 s | RING_PEAK 2,480, drain 830.2 us, live singles in the drain at most 9.65 us, 3,366 capture frames equal, 294 lost |
| silence | PASS | 654 s | 214 of 214 singles, 164 counters, latency at most 12.53 us |
| errors | PASS | 761 s | 530 of 530 singles, 164 counters |
| access | PASS | 732 s | 213 of 213 singles, 164 counters |
| retrain | PASS | 837 s | 844 of 844 singles against the traced model, aligned again 2.70 us after the lanes returned |
| ref_loss | PASS | 1,425 s | 3,509 received, none wrong or missing, 11,011 mark offsets equal to the model, offsets within 1.96 periods of the drift, 2,322 untimed interactions whole |
| ref_reset | PASS | 539 s | 684 received, none wrong or missing, offsets within 1.26 periods |
| sync_loss | PASS | 655 s | 436 received, none wrong or missing, offsets within 1.13 periods |
| sync_down | PASS | 699 s | tile 12: 113 offsets within 0.94 periods, 32 holdover singles within 1.09 periods of the physical pass; 691 received |
| down_loss | PASS | 660 s | tile 9: 112 offsets within 0.79 periods, 64 holdover singles within 0.79 periods; 766 received |
| reset_down | PASS | 473 s | tile 5: 197 offsets within 0.66 periods of its drift, 110 holdover singles within 0.96 periods; all tiles within 1.07; 802 received, none wrong or missing |
| sync_busy | PASS | 600 s | tile 5: 223 offsets within 1.61 periods, 142 holdover singles within 1.00 periods; no mark of tiles 4, 6 and 7 between the pulse and the loss; 823 received, none wrong or missing |

The largest offset errors of all tiles were 1.74 periods in sync_down, 1.84
in down_loss, 1.96 in ref_loss, 1.13 in sync_loss, 1.26 in ref_reset, 1.07
in reset_down and 1.61 in sync_busy.

## 4. Not run

Line coverage was not run again on this RTL. The top-level tests of a
return soon after a dp reset (review finding G4) and of a pulse in the first
monitor window after a dp reset (G5) do not exist.
