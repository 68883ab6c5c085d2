# Out-of-context area and timing of the correction group

One correction engine (correct_group, FIRST_TILE = 4) was placed and routed
alone on the LFE5U-85F-8 in CABGA756 with Yosys 0.69 (`synth_ecp5
-nowidelut`) and nextpnr-ecp5 0.11.1 (`--placer static --out-of-context
--freq 166`). The aim of the work was at most 1,900 TRELLIS_COMB and 1,100
flip-flops per engine, with the function, the register behaviour and an
out-of-context Fmax of at least 166 MHz kept. The runs are repeated with
`runs/ooc-correct/ooc.sh BUILD 1 2 3 4`, which exits non-zero when a seed
misses 166 MHz. Runs 1 to 17 reduced the area, runs 18 to 21 follow the
mark time, lost-hit and holdover fixes, and runs 22 to 25 keep the holdover
state through a dp reset (last two sections).

## Cause and fix

The baseline engine packed into 2,800 TRELLIS_COMB, 1,479 flip-flops and 80
TRELLIS_RAMW. Three structures made most of it. The 16 x 18-bit timestamp
slots (288 flops) fed a four-way select of 108 bits into the output register,
about 300 LUT4. The sequencer's offset memory and the counter memory each
had a second LUT RAM copy for the host, and the holdover offset a third copy
for the hit headers, 23 TRELLIS_DPR16X4 in all. The moment weights c gx and
c gy were built from shifted adds in LUTs.

The slots now live in an entry memory of three EBR that holds every word of
an entry, including word 0 and the time mark, so the EBR output is loaded
into the hit_wdata register with no select. The write data select took the
place of the output select and comes from flops set a cycle ahead. The
moment weights take one MULT18X18D each. The offset memory has one read
port, shared by the sequencer, the host (a sequencer read step waits a cycle
for a host read) and the hit header, which fetches its holdover offset after
the selection while the sequencer is idle. Smaller changes: the four
timestamp tables of the other tiles read zero and are ORed, the frame sums
are cleared in the Y cycle instead of gated on pixel 0, the valid mask
shifts in, the pixel record is cut from the word pair by a three-step
shifter, the hit holdover register is cleared instead of gated, the rounding
keeps 14 bits of the low product, and the mark header fields are read from
the word stage instead of copied.

The counter memory kept its read copy. With the host address selected in
front of the read-modify-write loop, both seeds fell below 166 MHz
(run 3):

```
Info:      logic  0.18  1.33 Source count_port_LUT4_Z.F
Info:    routing  0.67  2.00 Net count_port[3] (61,52) -> (60,52)
Info:      logic  0.18  2.17 Source count_memory.0.0$DPRAM_COMB1.F
ERROR: Max frequency for clock 'dp_clk': 159.95 MHz (FAIL at 166.00 MHz)
```

The first entry memory version put mark_load in front of the 108 write data
selects (run 5, 144.51 MHz), and the reader's ready logic later limited seed
2 (run 9, 164.02 MHz). The data selects became flops, and the ready flags
are formed for both outcomes of take, which take then picks.

## Runs

The table below gives the runs in order, with nextpnr's counts for seed 1.

| Run | Change | TRELLIS_COMB | FF | RAMW | EBR | MULT | Fmax, MHz (seed) |
|---|---|---|---|---|---|---|---|
| 1 | Baseline | 2,800 | 1,479 | 80 | 8 | 2 | 170.91 (1), 171.35 (2) |
| 2 | Moment multipliers, single-port offset memory, no hold copy, shared counter port, header copies removed | 2,509 | 1,364 | 57 | 8 | 4 | 156.45 (1) |
| 3 | Any host read takes the ports | 2,521 | 1,364 | 57 | 8 | 4 | 159.95 (1), 157.88 (2) |
| 4 | Counter read copy restored | 2,552 | 1,364 | 65 | 8 | 4 | 171.06 (1), 155.91 (2) |
| 5 | Entry memory in three EBR | 2,415 | 1,097 | 65 | 11 | 4 | 144.51 (1) |
| 6 | Data select without mark_load | 2,426 | 1,097 | 65 | 11 | 4 | 155.30 (1) |
| 7 | Data selects from flops | 2,437 | 1,100 | 65 | 11 | 4 | 172.03 (1), 171.23 (2) |
| 8 | Sums cleared, mask shift, record shifter, tables ORed, hold cleared | 2,204 | 1,099 | 65 | 11 | 4 | 168.66 (1) |
| 9 | Read data as AND-OR | 2,201 | 1,099 | 65 | 11 | 4 | 172.47 (1), 164.02 (2) |
| 10 | Ready flags for both outcomes of take | 2,210 | 1,099 | 65 | 11 | 4 | 173.97 (1), 171.06 (2), 174.52 (3), 161.16 (4) |
| 11 | Header fetch addressed by the job tile | 2,213 | 1,099 | 65 | 11 | 4 | 165.18 (1), 172.59 (2), 166.00 (3), 169.20 (4) |
| 12 | Table reset without pixel_pop | 2,218 | 1,099 | 65 | 11 | 4 | 169.35 (1), 171.06 (2), 176.83 (3), 162.60 (4) |
| 13 | Count product formed in stage 2 | 2,221 | 1,085 | 65 | 11 | 4 | 178.86 (1), 163.27 (2), 169.06 (3), 168.10 (4) |
| 14 | Any host access holds the pixel queue | 2,238 | 1,089 | 65 | 11 | 4 | 176.18 (1), 172.53 (2), 171.59 (3), 167.36 (4) |
| 15 | Declarations moved ahead of their first use | 2,241 | 1,089 | 65 | 11 | 4 | 164.61 (1), 171.91 (2), 162.23 (3), 155.38 (4) |
| 16 | E summed in stage 4, moment operand copy, mark load from a flop | 2,227 | 1,086 | 65 | 11 | 4 | 169.03 (1), 168.49 (2), 161.58 (3), 150.99 (4) |
| 17 | Gain read data in a register of its own, one stage 3 product register (final) | 2,220 | 1,088 | 65 | 11 | 4 | 177.37 (1), 165.37 (2), 178.70 (3), 171.82 (4) |

In run 4 the second seed ended in the count multiplier, whose output
register was pulled towards the two new moment multipliers:

```
Info:    routing  1.04  1.44 Net s2_gain[10] (73,33) -> (74,34)
Info:      logic  3.07  4.51 Source product_MULT18X18D_P9.P18
Info:    routing  1.91  6.41 Net product[18] (74,34) -> (74,56)
```

Run 11 moved the limit of seed 1 to the reset of the other tiles' timestamp
tables, which waited for the pop decision:

```
Info:      logic  0.18  3.23 Source pixel_pop_LUT4_Z.F
Info:      logic  0.18  4.44 Source tile_tables[0].tdc_table.0.0_RSTB_LUT4_Z.F
Info:    routing  1.17  5.61 Net tile_tables[0].tdc_table.0.0_RSTB (60,33) -> (62,22)
Info: Max frequency for clock 'dp_clk': 165.18 MHz (FAIL at 166.00 MHz)
```

In run 12 seed 4 ended in the count product, whose register sat between the
count multiplier and the moment multipliers:

```
Info:   clk-to-q  0.40  0.40 Source s2_gain_TRELLIS_FF_Q_12.Q
Info:    routing  1.05  1.45 Net s2_gain[12] (70,36) -> (70,34)
Info:      logic  3.07  4.51 Source product_MULT18X18D_P9.P24
Info:    routing  1.64  6.15 Net product[24] (70,34) -> (73,50)
ERROR: Max frequency for clock 'dp_clk': 162.60 MHz (FAIL at 166.00 MHz)
```

A kept second copy of that register for the moment multipliers was tried
after run 10. Yosys merged the two copies, and the seeds gave 167.22,
156.62, 172.95 and 174.06 MHz, so it was dropped. Run 13 forms the product
one stage earlier, from the stage 1 registers, and stage 3 only copies it.
Seed 2 then ended in the pixel queue's pop, which waited for the decode of
a gain read or a table write. In run 14 every host access holds the queue
for its cycle, which needs only cfg_rd and cfg_wr, and all four seeds
passed.

Run 14 did not read in Yosys's read_slang, because two signals were used
ahead of their declarations. Run 15 only moves those declarations, and the
netlist changed enough to move the seeds by up to 12 MHz. Run 16 then took
the mark load decision, the moment operands and E off the paths that had
limited seeds 1 and 4. Seeds 3 and 4 then ended in the gain read, which
passed the host's read data select although the pixel queue's address only
matters for the pipeline:

```
Info:   clk-to-q  0.40  0.40 Source pixel_front_TRELLIS_FF_Q_13.Q
Info:      logic  0.18  1.41 Source gain_address_LUT4_Z_3.F
Info:      logic  0.18  2.63 Source tile_tables[2].gain_table.0.3$DPRAM_COMB0.F
Info:      logic  0.18  4.39 Source gain_value_LUT4_Z_5.F
Info:    routing  1.30  5.69 Net gain_value[12] (61,57) -> (59,44)
Info:      logic  0.18  5.87 Source count_copy.0.3_DO_LUT4_A.F
ERROR: Max frequency for clock 'dp_clk': 150.99 MHz (FAIL at 166.00 MHz)
```

Run 17 gives the host's gain read a register of its own, ORed into
cfg_rdata, and drops the moment operand copy again, so E and the moment
multipliers share one stage 3 register with an enable. Seed 2 now misses by
0.02 ns on the count multiplier's gain operand:

```
Info:   clk-to-q  0.40  0.40 Source s1_gain_TRELLIS_FF_Q.Q
Info:    routing  1.73  2.12 Net s1_gain[14] (53,47) -> (59,34)
Info:      logic  3.07  5.19 Source product_MULT18X18D_P9.P29
Info:    routing  0.86  6.05 Net product[29] (59,34) -> (59,35)
ERROR: Max frequency for clock 'dp_clk': 165.37 MHz (FAIL at 166.00 MHz)
```

## Not met and not checked

Seeds 1, 3 and 4 pass 166 MHz (177.37, 178.70 and 171.82 MHz), seed 2
misses by 0.02 ns (165.37 MHz). Runs 14 and 15 show that the margin lies
within the spread of the placer. The baseline was run on seeds 1 and 2
only. The flip-flop aim is met (1,088). The TRELLIS_COMB aim is not. The
final engine takes 2,220, 21% below the baseline and 320 above 1,900. The 65
TRELLIS_DPR16X4 cost about seven TRELLIS_COMB each. The largest of them are
the count gains (20) and the counter memory with its read copy (16). Both
are read by the host, whose read data must be registered in the cycle of
cfg_rd (section 11.2), so neither can move into an EBR, whose read takes a
cycle more. The sequencer's seven adders and their selects take about 470
TRELLIS_COMB. A shared adder was weighed and not built, because its operand
selects cost as much as the adders.

The engine now holds 11 DP16KD and 4 MULT18X18D, so the four engines take 44
EBR and 16 multipliers instead of 32 and 8. The entry latency grew by two dp
cycles, and the measured frame rate of the group went from 17.88 to 17.96
cycles per frame, because a time mark now waits for a cycle without a
pixel. Hold times and the full device were not run.

## Mark time, lost hits and holdover fixes (runs 18 to 21)

Three changes of function came first. L of a time mark is stamped per tile
when the mark's first word shows at the head of its link FIFO, which adds
four 26-bit head time registers and a four-way select in front of
mark_time. The sequence state is no longer cleared by an alignment loss.
An epoch loss while O is unknown now clears O0 and its pending capture.

Run 18 is the committed engine on seeds 1 to 3, which gave the figures of
run 17 again. With the fixes alone (run 19), seed 2 fell to 158.10 MHz on
a moment multiplier. Its operand register s3_product fed both moment
multipliers and the E adder, and the placer left it 1.8 ns from one of
them:

```
Info:   clk-to-q  0.40  0.40 Source s3_product_TRELLIS_FF_Q_9.Q
Info:    routing  1.80  2.19 Net s3_product[9] (70,36) -> (70,58)
Info:      logic  3.07  5.26 Source moment_y_MULT18X18D_P9.P4
Info:    routing  1.07  6.32 Net moment_y[4] (70,58) -> (70,51)
ERROR: Max frequency for clock 'dp_clk': 158.10 MHz (FAIL at 166.00 MHz)
```

Run 20 fixes the causes of the multiplier paths that limited runs 17 to 19:

- E and each moment multiplier take their own copy of the count, each in
  an always block with `(* keep *)`. With keep on only one of the blocks,
  Yosys still merged the copies (a small test showed 8 instead of 16
  flip-flops).
- The stage 1 registers, which feed the count multiplier, load in every
  cycle instead of on pixel_pop, and the stage 3 count copies have no
  enable, because every later stage checks its valid flag.
- The sequencer's product is registered in every cycle beside its
  multiplier. The low product is taken from that register one step later,
  and the round step adds the high product straight from it, so a mark
  still takes the same number of cycles.

All four seeds then pass. In run 20, seeds 2 and 3 end in a moment
multiplier whose column operand is shared with s3_pixel, and seeds 1 and 4
in the 4.26 ns output of a timestamp table EBR:

```
Info:   clk-to-q  0.40  0.40 Source s3_pixel_TRELLIS_FF_Q.Q
Info:    routing  1.17  1.56 Net s3_column[0] (63,51) -> (63,58)
Info:      logic  3.07  4.63 Source moment_x_MULT18X18D_P9.P17
Info: Max frequency for clock 'dp_clk': 178.32 MHz (PASS at 166.00 MHz)
Info:   clk-to-q  4.26  4.26 Source tile_tables[1].tdc_table.0.1.DOB3
Info:    routing  1.57  5.84 Net tdc_read[30] (62,46) -> (62,60)
Info: Max frequency for clock 'dp_clk': 171.35 MHz (PASS at 166.00 MHz)
```

Run 21 only renames the product register (multiplier_product) and moves
hold_product back inside its lint waiver. The netlist has the same cell
counts, but the placement moved seed 1 by 7.1 MHz and the others by up to
1.7 MHz. Its slowest paths are the counter memory's read-modify-write on
seed 1 (5.45 ns) and one of the four multipliers on seeds 2 to 4 (5.65 to
5.80 ns):

```
Info:   clk-to-q  0.40  0.40 Source multiplier_in_TRELLIS_FF_Q_14.Q
Info:    routing  1.31  1.70 Net multiplier_in[13] (63,41) -> (63,34)
Info:      logic  3.07  4.77 Source multiplier_out_MULT18X18D_P9.P24
Info:    routing  1.03  5.80 Net multiplier_out[24] (63,34) -> (63,35)
Info: Max frequency for clock 'dp_clk': 172.29 MHz (PASS at 166.00 MHz)
```

The table below compares the committed engine, the engine with the fixes
alone, and the final engine, with nextpnr's counts for seed 1.

| Run | Engine | TRELLIS_COMB | FF | RAMW | EBR | MULT | Control sets | Fmax, MHz (seed) |
|---|---|---|---|---|---|---|---|---|
| 18 | Committed (run 17) | 2,220 | 1,088 | 65 | 11 | 4 | 69 | 177.37 (1), 165.37 (2), 178.70 (3) |
| 19 | Fixes alone | 2,318 | 1,196 | 65 | 11 | 4 | 73 | 172.80 (1), 158.10 (2), 170.07 (3) |
| 20 | Fixes, kept copies, no stage enables, product register | 2,310 | 1,228 | 65 | 11 | 4 | 70 | 176.49 (1), 178.32 (2), 176.87 (3), 171.35 (4) |
| 21 | Product register renamed (final) | 2,310 | 1,228 | 65 | 11 | 4 | 70 | 183.55 (1), 176.62 (2), 177.09 (3), 172.29 (4) |

### Not met and not checked

Seeds 1 to 4 of runs 20 and 21 pass 166 MHz with 5.4 to 17.6 MHz of
margin. Runs 20 and 21 show that a change of names alone moves a seed by
several MHz, so the margin of the weakest seed is the figure to watch. The
flip-flop aim of 1,100 is no longer met (1,228), mostly because of the 104
flip-flops of the head time registers and the 48 of the count copies. The
TRELLIS_COMB aim of 1,900 is still missed (2,310, 90 more than run 17).
Hold times and the full device were not run.

## Holdover state kept through a dp reset (runs 22 to 25)

L, O, O0 and their flags are no longer cleared by a dp reset, the offset
memory is no longer swept, and an epoch loss owes O0 from the last O written
also for a tile whose link is retraining (section 5.5). A flag per tile
records that an O was written. A job that has written O runs on through a
reset, so the sequencer's reset now depends on its state.

The first version gave the sequencer an initial value so that a four-state
simulation never sees it unknown. Yosys then kept the five binary state bits
instead of re-encoding the state machine:

```
Not marking correct_group.sequencer as FSM state register:
```

and seed 2 fell to 161.73 MHz on the offset memory read, whose address is
decoded from the state (run 23). The sequencer has no initial value again,
and a flop with initial value zero (configured) holds its strobes into the
kept flags and its reset exception for the first cycle after configuration.
Run 24 wrote the committed states as a range compare and missed 166 MHz on
both seeds in the reader's ready logic, which the change does not touch:

```
Info:   clk-to-q  0.40  0.40 Source ready_flags_TRELLIS_FF_Q.Q
Info:      logic  0.18  5.94 Source ready_next_LUT4_Z_3.F
Info:      setup  0.00  6.06 Source ready_flags_TRELLIS_FF_Q_1.DI
ERROR: Max frequency for clock 'dp_clk': 165.07 MHz (FAIL at 166.00 MHz)
```

Run 25 lists the same states as equality compares, which is the same logic,
and both seeds pass. Their slowest paths end in a moment multiplier's output
register (5.86 and 5.74 ns).

The table below gives nextpnr's counts for seed 1.

| Run | Engine | TRELLIS_COMB | FF | RAMW | EBR | MULT | Control sets | Fmax, MHz (seed) |
|---|---|---|---|---|---|---|---|---|
| 21 | Before the change | 2,310 | 1,228 | 65 | 11 | 4 | 70 | 183.55 (1), 176.62 (2) |
| 22 | Kept state, sequencer without initial value, unknown in four-state simulation | 2,275 | 1,232 | 65 | 11 | 4 | 71 | 167.67 (1), 174.49 (2) |
| 23 | Sequencer with initial value | 2,305 | 1,220 | 65 | 11 | 4 | 72 | 173.79 (1), 161.73 (2) |
| 24 | configured flop, committed states as a range | 2,307 | 1,233 | 65 | 11 | 4 | 71 | 165.07 (1), 163.91 (2) |
| 25 | Committed states as equality compares | 2,307 | 1,233 | 65 | 11 | 4 | 71 | 170.65 (1), 174.28 (2) |
| 26 | L stamp copied a cycle after the first word, epoch parity of O (current) | 2,284 | 1,238 | 65 | 11 | 4 | 71 | 174.25 (1), 173.58 (2) |

### Not met and not checked

Seeds 1 and 2 of run 25 pass 166 MHz with 4.65 and 8.28 MHz of margin,
against 10.62 MHz for seed 2 of run 21. Runs 24 and 25 differ only in the
form of one compare, so the margin lies within the spread of the placer.
Seeds 3 and 4 and hold times were not run. The flip-flop and TRELLIS_COMB
aims stay missed (1,233 and 2,307).

## Run 26

The engine now copies a mark's L stamp in the cycle after the mark's first
word is read, from the time register of the word's tile, and keeps the epoch
parity of the mark that last wrote O per tile (section 5.9 of the
specification). The copy no longer depends on the take, so the path from
fifo_valid into the enable of the 26-bit mark_time register is gone. Both
seeds pass 166 MHz:

```
seed 1: 174.25 MHz (PASS at 166.00 MHz)
seed 2: 173.58 MHz (PASS at 166.00 MHz)
```

Seed 1 ends in the ready flags (5.74 ns, from a ready flag through take and
the header room), and seed 2 in the enable of the offset multiplier's input
register (5.76 ns, from epoch_last through the sequencer's next state). The
four new flip-flops hold the epoch parity and the registered parity compare.
Seeds 3 and 4 and hold times were not run.


## Run 28

The engine of commit 8dec0ab holds the tile phase P in a fourth slot of the
offset memory, adds 16 D at the loss and the sync jump J in the captures of
O0, and keeps per-tile flags for P and the epoch of O0 (section 5.5 of the
specification). It was run on four seeds with `runs/ooc-correct/ooc.sh
BUILD 1 2 3 4`, and each passes 166 MHz:

```
seed 1: 166.11 MHz (PASS at 166.00 MHz)
seed 2: 172.86 MHz (PASS at 166.00 MHz)
seed 3: 170.91 MHz (PASS at 166.00 MHz)
seed 4: 174.06 MHz (PASS at 166.00 MHz)
```

Every seed ends in the sequencer's work_data register (5.74 to 6.02 ns).
Seeds 1 and 2 start at job_phased, which selects the offset memory's read
port, and run through the LUT RAM read and the epoch compare's carry chain.
Seed 1 keeps 0.11 MHz of margin. The engine packs into 2,797 TRELLIS_COMB,
1,524 flip-flops in 77 control sets, 65 TRELLIS_RAMW, 11 DP16KD and 4
MULT18X18D, 513 TRELLIS_COMB and 286 flip-flops more than run 26. Hold times
were not run.
