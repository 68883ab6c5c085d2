# Release Scenarios After the Five Mends

## 1. Run

Commit 0e8d8b5 holds the correction engine's stamp and epoch rules
(d541d69), the start values, counter toggles and level crossings (48ad2c3)
and the top-level stamp and holdover checks with the scenarios sync_loss and
quiet_resets. Every top-level scenario was run on it at full length, without
coverage, in one build folder:

```
python3 tb/top/run_top.py --scenario ref_loss,sync_loss,ref_reset,retrain,quiet_resets,short,resets --parallel 7 --build BUILD
python3 tb/top/run_top.py --scenario steady,burst,stall,stall_short,silence,errors,access --parallel 7 --build BUILD
```

The two batches ran side by side with other work on the machine, so the wall
times are longer than on an idle machine. The random-start runs used
`python3 tb/random_start/run_random_start.py --seeds 1,2,3,4,5,6,8,9`.

## 2. Result

The verdicts and figures are given in the table below.

| Scenario | Verdict | Wall time | Figures |
|---|---|---|---|
| short | PASS | 321 s | 6 of 6 singles, 220 mark stamps checked, 0 wrong |
| resets | PASS | 249 s | 401 singles expected, none wrong outside the reset windows |
| quiet_resets | PASS | 121 s | REJECTS 13 before and 13 after a bus reset alone, HR_ERRORS 1 before and 1 after an hr reset alone, 80 of 80 singles exact |
| steady | PASS | 747 s | 1,637 of 1,637 singles exact, 1.338 M singles/s after warm-up, latency 6.22 us mean, 8.98 us 99.9th percentile, 9.06 us max, 164 counters equal |
| burst | PASS | 564 s | 563 of 563 singles exact, burst singles 7.69 us mean and 9.42 us max |
| silence | PASS | 503 s | 214 singles exact, latency 12.53 us max |
| errors | PASS | 556 s | 530 singles exact, 164 counters equal |
| access | PASS | 599 s | 213 singles exact, every register block reached |
| retrain | PASS | 527 s | 844 of 844 singles and 163 counters equal to the traced model |
| ref_reset | PASS | 367 s | 685 received, none wrong or missing against the traced model, 2,433 mark offsets equal, 282 untimed interactions whole, offsets within 1.26 periods of the drift |
| ref_loss | PASS | 1,165 s | 3,509 received, none wrong or missing against the traced model, 11,011 mark offsets and 11,011 mark stamps right, 2,322 untimed interactions whole, offsets within 1.96 periods of the drift |
| sync_loss | PASS | 509 s | 436 received, none wrong or missing against the traced model, 1,811 mark stamps right, 194 untimed interactions whole, offsets within 1.13 periods of the drift |
| stall_short | PASS | 1,971 s | 6,416 of 6,416 singles exact, 4,473 stalled singles once, late and after ready, RING_PEAK 2,480, live singles in the drain 9.65 us max, HyperRAM 109.1 of 140 MB/s in the drain, 3,368 capture frames, 293 lost |
| stall | PASS | 4,109 s | 18,747 of 18,747 singles exact, 13,268 stalled singles once, late and after ready, RING_PEAK 11,280, drain 2,332.0 us, live singles in the drain 10.60 us max, HyperRAM 116.3 of 140 MB/s in the drain, 9,899 capture frames equal, 881 lost |

Lines of the ref_loss and sync_loss reports:

```
holdover events whole          2322 untimed interactions on two or more tiles within one period, 0 split, merge times at most 3 periods apart
holdover offsets               9035 marks and 17202 hits against the drift since the epoch loss, 0 off by more than 2 periods, largest error 1.96 periods
tb_top: 11011 mark stamps checked against the head of the link FIFO, 0 wrong
holdover offsets                945 marks and 1426 hits against the drift since the epoch loss, 0 off by more than 2 periods, largest error 1.13 periods
tb_top: 1811 mark stamps checked against the head of the link FIFO, 0 wrong
```

On commit 5ec0d63 with the same testbench, ref_loss, sync_loss and
quiet_resets failed (Verification, section 9.3). All eight random-start
seeds passed with 14 table checks each and no entry different.

## 3. Not Checked

No coverage was collected on this commit; the merged line coverage of the
release stays that of commit 29c9616. In four of the random-start seeds and
in no scenario run the board model counted one bus cycle with valid not low
during power-up, before the bus domain's reset; it is counted, not failed.
