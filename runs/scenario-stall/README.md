# Top-level stall scenario: 10 ms bus stall with raw capture

The stall scenario sends 14 ms of 2 Mcps. The board holds ready low from
50 us to 10,050 us, and again from 10,900 us to 11,400 us while the spill
ring still drains. Raw capture of tile 5 is on throughout, and the board
rejects 2 % of the records. The run is full length and took 5,084 s of wall
time for 16.0 ms of simulated time (about 3.2 us/s), so save and restore
were not needed. The scenario failed: every record that came back from the
HyperRAM was shifted by one 16-bit word. The run was started with

```
python3 tb/top/run_top.py --scenario stall --build BUILD
```

on commit 3ff8c68 with the testbench and runner of tb/top, model/scenario.py
and the uncommitted silence time-out default of 800 dp cycles in
model/datapath.py and rtl/builder/event_builder.v changed in the working tree.
The figures below come from report.txt, written again by the final run_top.py
from the same result files after two fixes to its own analysis: the latency
bound leaves out singles that waited through a stall, and the drain ends with
the last late single of any content.

## Results

The model built 26,678 events and 18,747 singles. The figures of the run are
given in the table below.

| Quantity | Result |
|---|---|
| Singles with their last hit inside the 10 ms stall (25 us margins) | 13,268 |
| Of those, delivered once, late-flagged and after ready returned | 13,268 in count, 2,005 of them with the right content |
| Late singles in order and without duplicates (matched by content, shifted ones included) | 13,997 of 13,997 |
| RING_PEAK | 11,280 records |
| RING_LEVEL when the second stall started | 4,784 records |
| Backlog drained, from ready returning to the last late single | 2,334 us, second stall included |
| Live singles during the drain | 2,443, latency mean 6.14 us, 99.9th percentile 9.05 us, maximum 10.50 us |
| Live singles outside the stalls | 4,704, maximum latency 10.50 us |
| Rejects replayed | 384 |
| Capture frames equal to those tile 5 sent | 9,892 of 9,892 compared, 888 lost and counted |
| CAPTURE_FRAMES + CAPTURE_LOST against frames and marks sent | 9,899 + 888 = 10,787, equal |

The HyperRAM rates, from the model's word counts sampled every 20 us, are
given in the table below against the 140 MB/s usable.

| Phase | Write | Read | Total |
|---|---|---|---|
| Stall, 50 to 10,050 us | 51.0 MB/s | 0.0 MB/s | 51.0 MB/s |
| Drain, 10,050 to 10,900 us | 43.6 MB/s | 71.7 MB/s | 115.3 MB/s |
| Second stall, 10,900 to 11,400 us | 55.1 MB/s | 0.3 MB/s | 55.4 MB/s |
| Second drain, 11,400 to 12,384 us | 41.6 MB/s | 52.2 MB/s | 93.8 MB/s |

## Cause

```
tb_checker: ERROR single 2481 (late queue) at 11316862379 does not match
    received 000080270fd08077  ...
    next open 80270fd080776150  ...
tb_checker: ERROR single 2482 (late queue) at 11316982419 does not match
    received 61508027118ddccc  ...
tb_checker: 18747 received (13997 late), 18747 expected, 11952 missing, 0 excused, 0 unchecked, 11952 mismatches
```

The first 2,045 late singles, which waited in the list-mode FIFO, were exact.
Every one of the 11,952 singles read back from the ring arrived as the last
16-bit word of the record before it followed by the first three words of its
own (0000 before the first record of a burst). The capture region, dumped
straight from the HyperRAM model, holds the right frames, so the writes are
right. The 16 capture records read back through CAPTURE_DATA_HIGH and
CAPTURE_DATA_LOW show the same shift, so the fault is in the read path shared
by both, not in the ring logic.

The HyperRAM model holds RWDS high from the command-address phase (the
additional-latency flag of the fixed 2x latency) until one cycle before the
first read word, and drives it low for that one cycle. The controller opens
its read window 5 cycles before the first word can arrive and takes a word
from each RWDS high-then-low pair, so it takes the end of the latency flag as
a word. The data sheet's behaviour of RWDS between the command-address phase
and the read preamble must be checked before either side is changed. A read
window that opens only at the preamble would not depend on it. This was not
confirmed in the RTL.

A second full-length run of the same commit with line coverage on
(runs/scenario-coverage) gave the same result: 11,263 singles of the stall
with the one-word shift, RING_PEAK 11,280, RING_LEVEL 4,800 at the second
stall, live singles in the drain at most 10.50 us, and capture 9,904 frames
equal with 876 lost.

## Other findings

Capture lost 888 of 10,787 frames: 598 during the 10 ms stall, 151 in the two
drains, 35 in the second stall, and 104 with no spill traffic at all (before
the stall and after the drain). A 0.9 ms trial of the same set lost 53 of 686
frames with the ring unused. Capture therefore loses about one frame in
twelve at 2 Mcps even when it has the HyperRAM to itself, which the
specification does not expect.

## Not checked

The latency of the 46 live singles that waited in the live queue through the
stall (up to 10,005 us) is outside the bound by its definition. Because the
ring content was wrong, the exactness of the late singles is not shown, only
their count, flags and order.

## After the read window fix

Commit b71b942 keeps the controller from taking a word before it has seen
RWDS low inside the read window, and opens the window two cycles after the
command. tb/output now runs its scenarios with RWDS low, held high and
released during the latency, and passes all three (23 runs). A shorter stall
set (4 ms at 2 Mcps, stalls at 50 to 2,550 us and 2,900 to 3,100 us, capture
on) was run at top level in a private tree of commit 7efbbe1 with the
working-tree testbench and model of that time and the new controller. The
shift was gone, and the first 44 ring records came back exact, but from the
45th record on the read-back lost about one word every 1 to 2 us, without a
read time-out, and the run failed. Read-phase training at top level took 47
of 48 phases as clean (20 at unit level), because the top-level memory model
has no invalid window around its data changes, so the trained phase can sit
on a data edge. This cause is not confirmed. The full 10 ms scenario was not
run again, and the testbench does not check the training status bit.

## Read training fix

A trace of a 4 ms stall at top level showed the cause of the lost words.
Training took 47 of 48 phases as clean, and only phase 7 failed, with a
sample 3.919 ns after a CK edge while the data changed at 4.0 ns. Phases p
and p + 24 put the two capture flops on the same two points of the 10 ns
period, so the eye repeats every 24 phases. The controller took the middle of
the longest clean run over all 48 phases, which was phase 31, the twin of the
failing phase, and sampled 36 to 42 ps before a data change. PLL jitter then
moved samples across the change, and 81 of 1,496 ring reads each lost one
word. Capture pairs words by RWDS edges, so a lost word shifts the rest of the
record without a read time-out.

Commit fe5e88b takes a phase as clean only when it and its twin both read
clean, and centres the longest run modulo 24. Commit 29c9616 gives the
top-level memory model a data-valid window (RWDS 4.0 ns after each CK edge, a
wrong byte within 0.45 ns of each RWDS edge, assumed figures of the interface
budget), checks every hr_rd sample against that window, and reads the
training bits of STATUS over the host port. The 4 ms set was run with each
RTL against each memory model, as given in the table below.

| RTL | Memory model | Result |
|---|---|---|
| 8551367 | 8551367 | 810 of 3,202 stalled singles missing, then a time-out |
| 8551367 | 29c9616 | pass, 5,279 singles, closest sample 2.333 ns from a data change |
| fe5e88b | 8551367 | pass, 5,279 singles |
| fe5e88b | 29c9616 | pass, 5,279 singles |

The full stall set was then run with `python3 tb/top/run_top.py --scenario
stall --build BUILD` in a private tree of commit 8551367 with the files of
fe5e88b and 29c9616 that concern the HyperRAM, and passed in 5,025 s:

```
tb_top: read phase trained, hr_rd edges at least 2.326 ns from an RWDS edge over 112710 samples, DQ window 0.45 ns either side
tb_checker: 18747 received (13998 late), 18747 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
singles of the 10 ms stall    13268, 0 missing, 0 without the late flag, 0 before ready returned
backlog drained                2333.8 us after ready returned (13998 late singles)
latency, live in the drain     2442 singles  mean    6.23 us  99.9%    9.13 us  max   10.58 us
capture                        9860 frames compared, 922 lost, 0 wrong, 10787 sent by tile 5
run_top: stall          verilator PASS (exit 0, verdict PASS, 5025 s)
```

| Quantity | 3ff8c68 | 8551367 with the training fix |
|---|---|---|
| Stalled singles delivered once, late, after ready | 13,268, 2,005 exact | 13,268, all exact |
| Singles equal to the model | 6,795 of 18,747 | 18,747 of 18,747 |
| RING_PEAK, RING_LEVEL at the second stall | 11,280, 4,784 | 11,280, 4,800 |
| Backlog drained after ready returned | 2,334 us | 2,333.8 us |
| Live singles in the drain, maximum latency | 10.50 us | 10.58 us |
| HyperRAM, stall and drain | 51.0 and 115.3 MB/s | 51.0 and 115.6 MB/s |
| Capture frames equal, lost | 9,892, 888 | 9,860, 922 |

The capture loss of about one frame in twelve remains (README, Known Issues).
A word lost at the capture is still not detected or counted by the RTL, and
training that sees no data edge at all leaves the phase 12 steps from its
start without a flag.
