# Tenth Full Place and Route

## 1. Run

Commit 8551367 with the timing changes of section 3 was placed and routed
with `make pnr` on seeds 1 to 4 side by side, in a private copy of the tree
and from an empty build folder for each version. Five versions were run in
turn (A to E), each fixing the paths that the one before reported. Run E is
the final one and holds the design as it now stands. Router1 took 554 to
586 s per seed on run E. Commits 09c3dd4 to cb7b04d, which change the link
FIFO reset in tile_rx and the control unit, came after this work and were
not placed with it.

The receiver was also placed and routed alone at 266 MHz with the Yosys and
nextpnr commands of runs/ooc-link/run.sh, all seeds side by side and without
the -noflatten statistics.

## 2. Result

Nextpnr reported 56,203 of 83,640 TRELLIS_COMB (67.2%), 48,349 TRELLIS_FF,
177 DP16KD, 34 MULT18X18D, 4 PLLs and 137 I/O on run E. The frequencies are
given in the table below, with the range of runs/pnr-ninth.

| Clock | Target, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Ninth run |
|---|---|---|---|---|---|---|
| dp_clk | 125 | 112.96 | 111.93 | 106.70 | 114.06 | 112.60 to 117.77 |
| link_clk_left | 200 | 223.11 | 208.20 | 212.81 | 195.50 | 146.56 to 182.42 |
| link_clk_right | 200 | 214.36 | 213.45 | 223.16 | 201.86 | 148.10 to 180.64 |
| hr_clk | 100 | 163.53 | 158.93 | 173.97 | 144.63 | 158.70 to 165.23 |
| bus_clk | 50 | 171.61 | 180.47 | 170.15 | 178.76 | 142.23 to 166.75 |
| reg_clk | 25 | 127.67 | 134.28 | 143.82 | 124.49 | 132.28 to 142.11 |
| host_sck | 25 | 106.50 | 99.80 | 103.22 | 115.15 | 100.58 to 113.17 |
| hr_rd_clk | 100 | 433.46 | 371.47 | 353.61 | 383.00 | 431.03 to 483.33 |
| ref_clk | 100 | 768.64 | 768.64 | 768.64 | 702.74 | 768.64 |

Both link clocks meet 200 MHz on seeds 1 to 3, the committed seed among them.
dp_clk is met on no seed of run E. It was met once, on seed 2 of run C
(127.36 MHz), where every clock of the design met its target. Nextpnr printed
no hold or minimum-delay violation on any seed of any run. Every crossing
path was covered, and all 33 rows are within their bounds on every seed of
every run, row K4 included. The slowest K4 path into dp is given per seed in
the table below, in ns against the bound of 8.0 ns.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Path |
|---|---|---|---|---|---|
| Ninth | 8.109 | 8.256 | 8.601 | 8.540 | PLL LL lock into the dp synchronizer |
| E | 2.505 | 2.234 | 2.602 | 2.547 | SOFT_RESET bit 0 into the dp synchronizer |

The lock itself now reaches its flop beside the PLL in 1.61 to 2.21 ns:

```
async  dp_clk  clocks.pll_local  clocks.local_lock_LUT4_D_Z  clocks.reset_dp_lock_TRELLIS_FF_Q  LSR  0.239  2.036
```

The placement of seed 1 is in placement-seed1.png.

## 3. Cause and Fix

### 3.1 dp_clk

The ninth run's worst dp_clk path on seeds 1, 2 and 4 was the write-side free
count of the list-mode FIFO. Stream mode formed write_count + 1, then the
level, then the free count, three carry chains in series. The write side now
keeps write_ahead, always one above write_count, and the free count is the
distance from the write count to the read pointer with its top bit inverted.
Each outcome of wr_en is then one subtraction from registers, and wr_room is
an equality test. wr_free, wr_level and wr_room are unchanged cycle for cycle,
so the writer sees space exactly as before and not a cycle late.
tb/fifo gained an assertion that wr_free never exceeds the entries actually
free, which failed on the planted fault room_one_over, and a planted fault
free_one_late for the new free count.

The worst path of seed 3 was epoch_valid from the reference monitor into the
correction engines (6.73 ns of route). Each of the four engines and the
builder now takes its own registered copy, one always block per copy, so all
five see the epoch change in the same cycle, one cycle later than before.

Run A then showed the receivers' dp reset copies in the worst path of three
seeds. The copy of tile 2 sat at (61,47), halfway between the synchronizer and
the receiver, and its 3.1 to 3.3 ns route ran into the FIFO valid gate and on
into an engine's input decision:

```
  clk-to-q  0.40  0.40 Source dp_resets[2].dp_rst_q_TRELLIS_FF_Q.Q
   routing  3.09  3.49 Net dp_rst_copy[2] (61,47) -> (9,33)
     logic  0.18  3.67 Source tiles[2].receiver.read_rst_LUT4_Z.F
   ...
     setup  0.00  9.30 Source groups[0].correction.count_amount_TRELLIS_FF_Q_5.DI
```

Every copy now passes two registers, and the floorplan holds the second
register of each receiver's copy in its bank region. All units still enter
and leave reset in the same cycle, two cycles after dp_rst. The output unit's
register read took the bank word through the fold's read address, seven LUT
levels behind the configuration stage (seed 2 of run B). The host now reads
the bank through a read port of its own (eight more TRELLIS_DPR16X4).

In run C the reset_dp_lock flop of section 3.2 showed on seed 4: with the
synchronizer at the die centre its single timed hop took 8.35 ns. A relay
flop, set at once by reset_dp_lock and released on the next edge, now splits
that route in two.

### 3.2 Crossing row K4

PLL LL sits in the lower left corner (X2/Y94) and the dp reset synchronizer
near the centre, so the lock reached it over about 6.7 ns of route, an
asynchronous path that the placer does not time. The lock now sets a flop of
its own, reset_dp_lock, which the floorplan holds beside the PLL together
with the inverter that Yosys puts in front of its reset. Its output reaches
the synchronizer through the relay flop as timed dp_clk paths. Assertion stays
asynchronous all the way, and the release is retimed by each flop, so after a
lock the dp reset is released on the fifth dp_clk edge instead of the third.
The release after a SOFT_RESET bit is unchanged. The lock now reaches its
first flop in 1.6 to 2.3 ns, and the slowest K4 path into dp is the SOFT_RESET
bit (2.2 to 3.9 ns over runs A to E).

### 3.3 Link clocks

The receiver was first placed and routed alone at 266 MHz. The committed
receiver reached 241.43 to 262.05 MHz, limited by the 6b lookup of the
decoder, six LUT levels from s0_code. The fixes below follow the paths of the
out-of-context runs and of the full runs.

The event counts register every event and both slip flags beside the counts
before adding them, so the route from the framer and the lanes ends at a
flip-flop. An event now reaches its count two cycles after it occurs, and a
bit slip three.

The decoder has a part stage that registers every 6b table output as its
four cofactors over code[9:8], one LUT each, and stage 1 selects among them.
The flags of a symbol wrong at either starting disparity are formed in stage
2, so stage 3 only selects by the running disparity. The decoder takes one
more link cycle.

The lane forms the phase votes of both roles beside the sample register at
the pad, and stage B only selects one by role. The comma position is loaded
into held in every unlocked cycle, which keeps lock_now off the enable of
held.

The link FIFO decodes the two halves of the read pointer in parallel and
joins them with one XOR. The publish step compares bit by bit into kept LUT
outputs before the OR, since the compare had been chained seven levels deep.

### 3.4 Runs

The versions are given in the table below with the range of each clock over
the four seeds, in MHz.

| Run | Change against the run before | dp_clk | link_clk_left | link_clk_right |
|---|---|---|---|---|
| Ninth | Commit 25d30be | 112.60 to 117.77 | 146.56 to 182.42 | 148.10 to 180.64 |
| A | List FIFO free count, epoch_valid copies, lock flop beside PLL LL, event counts registered, decoder part stage, held loaded while unlocked | 107.56 to 116.50 | 180.47 to 217.16 | 206.74 to 222.22 |
| B | dp reset copies through two registers, phase votes at the pad, read pointer halves decoded apart, step test as a select of two compares | 112.66 to 121.98 | 196.31 to 202.59 | 187.34 to 219.97 |
| C | Host read port of the output bank, stage 2 disparity flags, step test bit by bit | 118.78 to 127.36 | 195.96 to 214.73 | 188.54 to 214.68 |
| D | Relay flop after the lock flop, step test bits from registers | 118.25 to 121.01 | 166.33 to 191.20 | 159.16 to 215.75 |
| E | D with the step test of C | 106.70 to 114.06 | 195.50 to 223.11 | 201.86 to 223.16 |

Runs C and E differ only by the relay flop, yet dp_clk moved from 118.78 to
127.36 MHz down to 106.70 to 114.06 MHz. The step test of D kept the same
four LUT levels as in C, and only its placement lengthened the path of tile
0 from 5.10 to 6.01 ns. The remaining paths are therefore set by where the
placer puts a few long nets, not by logic depth.

The receiver alone at 266 MHz is given in the table below. COMB and FF are
one tile_rx with the I/O stand-ins.

| Receiver | COMB | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Commit 8551367 | 1,143 | 919 | 262.05 | 241.43 | 246.00 | 247.34 |
| Event counts, decoder part stage | 1,138 | 979 | 265.96 | 259.13 | 262.61 | 266.52 |
| Lane held enable | 1,142 | 979 | 248.02 | 283.85 | 264.48 | 255.10 |
| Votes at the pad, FIFO read decode | 1,160 | 992 | 289.27 | 263.50 | 257.80 | |
| Final (runs C to E) | 1,166 | 987 | 266.67 | | | |

## 4. Remaining Paths

On seeds 1 to 3 of run E the worst dp_clk path is the host read of the
counter bank. Its EBR output is taken without the output register (4.10 ns
from the clock) and crosses to the configuration read chain:

```
  clk-to-q  4.10  4.10 Source receiver_counters.bank.0.0.DOA0
   routing  2.54  6.64 Net receiver_counters.host_q[0] (71,70) -> (50,44)
   ...
     setup  0.00  8.85 Source cfg_rdata_TRELLIS_FF_Q.DI
```

On seed 4 it is the configured flag of the correction engines, which Yosys
merged into one flip-flop for all four engines, into the sequencer of group 2
(4.05 ns of route). The other dp paths
seen in runs A to D are the completion unit's event queue into its slot
count (seeds 1 and 3 of run B, seed 2 of run D), the configuration stage into
an engine's count copy (seed 4 of run A, seed 1 of run C), and a receiver's
flush into the FIFO valid gate and an engine's input decision (seed 3 of run
C, seed 4 of runs B and D). The last link path of run E is the publish step
of tile 0's link FIFO on seed 4 (5.11 ns, four LUT levels, 4.00 ns of
route). The decoder's running disparity loop (5.30 ns on seed 3 of run C)
and the framer's CRC verdict into its event flags remain near the limit.

## 5. Failed and Not Checked

dp_clk is not met on run E, and the release rule (the committed seed and one
other) is met by no run. Run C met every clock on seed 2 only. The held cells
of the floorplan were placed up to one column outside their regions on some
seeds (X7 for the lock flop, X22 for a receiver's reset register).

The top-level short scenario passed on every version (6 of 6 singles, 116
counters equal to the model), and so did the resets scenario (from run B on,
346 singles received with 0 mismatches and 116 excused, against 345 and 117
before, since the units leave a dp reset one cycle later).
No single differed from the model in either scenario. The ref_loss and
ref_reset scenarios, which cross sync pulses at an epoch return, were not
run, so the effect of the later epoch_valid around a sync pulse is not
checked. The other release scenarios were not run. No bitstream was packed.
The receiver out of context was run on one seed for the final version.
