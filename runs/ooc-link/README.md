# Out-of-context size and timing of the tile link receiver

One tile_rx and the shared counter bank link_counters were placed and routed
alone on the LFE5U-85F-8 in CABGA756 with Yosys 0.69 (`synth_ecp5
-nowidelut`) and nextpnr-ecp5 0.11.1 (`--placer static --out-of-context`).
Every clock of tile_rx (link_clk and dp_clk) is constrained at 266 MHz, a
third above the 200 MHz link clock, and link_counters at 166 MHz, a third
above dp. Nextpnr places DELAYF and IDDRX2F only on pin-constrained PIOs, so
runs/ooc-link/stubs.v puts fabric stand-ins in their place (one LUT and four
flip-flops per lane), which keep the delay control logic in the netlist. The
runs are repeated with `runs/ooc-link/run.sh BUILD tile_rx 266 1 2` and
`runs/ooc-link/run.sh BUILD link_counters 166 1 2`. The script also writes the
per-module `stat` of `-noflatten` and the control sets of the netlist.

## Cause and fix

Sixteen receivers took about 26,300 TRELLIS_COMB and 18,500 flip-flops, and
the largest single part was the counter logic of each tile: eight 32-bit
counters in LUT RAM read by two addresses, their pending sums and the twelve
Gray-coded event crossings. The counters of all tiles now sit in one bank of
two EBRs in dp, updated by one read-modify-write sweep. Each tile keeps only
narrow event counts in the link domain and hands them over as a snapshot under
a request and acknowledge handshake. The widths and the sweep are derived in
the specification, section 4.8.

The two lanes of a tile now share one 8b/10b decoder, and lane 1 waits a cycle
when both lanes deliver a symbol together. The first shared version put the
lane multiplexer in front of the tables and reached 172 MHz. A stage 0
register fixed that only in part, because Yosys turned the case tables into a
ROM, merged the stage 0 register into its address and moved it behind the
tables (195 MHz). The tables now have no default branch, which keeps them as
logic, and the decoder has three stages after stage 0:

```
Checking read port address `$auto$proc_rom.cc:155:do_switch$373'[0] in module `\link_decode': merged address FF to cell.
Extracted data FF from read port 0 of link_decode.$auto$proc_rom.cc:155:do_switch$373: ...
ERROR: Max frequency for clock 'link_clk': 195.39 MHz (FAIL at 266.00 MHz)
```

Smaller steps followed: the last word of a time mark is gathered with zero
bytes instead of a multiplexer, the frame word goes to the FIFO in the cycle
of its last byte, the start symbols are classed once in the decoder and kept in
the spare queue bits, the lane moves its tap mirror with one adder, the
training timer restarts through its reset, the bank's host port is zeroed by
the EBR output reset, and the read side of the frame FIFO compares Gray
pointers.

The table below gives the runs in order. COMB, FF and RAMW are one tile_rx as
reported by nextpnr, with the stand-ins, and the frequencies are the routed
figures for seed 1 and, where run, seed 2.

| Run | Change | COMB | FF | RAMW | EBR | link_clk, MHz | dp_clk, MHz |
|---|---|---|---|---|---|---|---|
| 0 | Committed receiver | 1,646 | 1,157 | 22 | 1 | 222.82 (1), 233.10 (2) | 194.93 (1), 185.98 (2) |
| 1 | Counter bank, snapshots | 1,279 | 945 | 6 | 1 | 204.25 (1), 236.13 (2) | 196.23 (1), 186.08 (2) |
| 2 | Narrow counts, registered count enable | 1,237 | 900 | 6 | 1 | 235.35 (1) | 190.88 (1) |
| 3 | Shared decoder, multiplexer ahead of tables | 1,197 | 771 | 6 | 1 | 171.64 (1), 181.39 (2) | 185.60 (1), 190.88 (2) |
| 4 | Stage 0 register, lanes hold symbols | 1,184 | 784 | 6 | 1 | 226.30 (1) | 188.68 (1) |
| 5 | Counts muxed in the bank, mark word, Gray compare | 1,113 | 776 | 6 | 1 | 195.39 (1) | 187.76 (1) |
| 6 | Three decoder stages, FIFO full from one register | 1,100 | 771 | 6 | 1 | 219.97 (1) | 194.97 (1) |
| 7 | Tables kept as logic | 1,099 | 773 | 6 | 1 | 245.82 (1), 248.76 (2) | 196.89 (1), 191.20 (2) |
| 8 | Tap adder, narrower counts, zeroed host port | 1,067 | 767 | 6 | 1 | 228.21 (1) | 189.86 (1) |
| 9 | Timer reset, start flags (final) | 1,039 | 767 | 6 | 1 | 239.41 (1), 227.07 (2) | 195.62 (1), 192.53 (2) |

The bank itself is given in the table below.

| Run | COMB | FF | EBR | clk, MHz |
|---|---|---|---|---|
| 1 | 335 | 92 | 2 | 191.31 (1), 190.55 (2) |
| 9 (final) | 688 | 91 | 2 | 183.76 (1), 184.67 (2) |

The bank grew from run 5 on, because the 16-way selection of the snapshots
moved out of the tiles into it. That costs about 540 LUTs in the bank and saves
about 35 in every tile. The final tile_rx has 84 control sets (28 of one
flip-flop) against 112 (36) before.

In the final run the link clock is limited in the word alignment of a lane,
which is unchanged, as in seed 2:

```
Info:   clk-to-q  0.40  0.40 Source lane1.count_e_TRELLIS_FF_Q.Q
Info:    routing  0.87  2.85 Net lane1.pick_TRELLIS_FF_Q_DI_LUT4_Z_1_D_CCU2C_S0_S1[3] (60,55) -> (60,54)
Info:    routing  0.45  4.11 Net lane1.symbol_misplaced_f_TRELLIS_FF_Q_DI_LUT4_Z_D[3] (59,54) -> (59,54)
ERROR: Max frequency for clock 'link_clk': 227.07 MHz (FAIL at 266.00 MHz)
```

The bank is limited by the snapshot selection:

```
Info:   clk-to-q  0.40  0.40 Source index_a_TRELLIS_FF_Q_2.Q
Info:    routing  0.85  4.40 Net tile_value_LUT4_Z_1_D_LUT4_Z_D[3] (70,53) -> (68,52)
Info: Max frequency for clock 'clk': 183.76 MHz (PASS at 166.00 MHz)
```

## Sixteen receivers

The sixteen receivers and the bank come to 17,312 TRELLIS_COMB (16 x 1,039 +
688) and 12,363 flip-flops (16 x 767 + 91), against about 26,300 and 18,500
before. They use 18 EBRs (one FIFO per tile and the two copies of the bank)
instead of 16.

## Not met or not checked

The target of 16,000 TRELLIS_COMB for the receivers is missed by about 1,300.
The link clock stays above the 221 MHz of the committed receiver on both seeds
but short of 266 MHz, and dp reaches 192 to 196 MHz, as before. The figures
come from one tile placed alone with stand-ins for the I/O cells, and the
sixteen-tile figure is their multiple, not a run of the whole device. Hold
timing and the routed delays of the new crossings (snapshot handshake and
hold registers) were not extracted.

## Receiver at 200 MHz on the full device

The first full place and route of the design (nextpnr-ecp5 0.11.1, static
placer, seed 1) missed the link clocks, 151.88 MHz on the left side and
174.22 MHz on the right against 200 MHz. Two kinds of path were at fault:

```
Info:   clk-to-q  0.40  0.40 Source clocks.reset_link_7.rst_TRELLIS_FF_Q.Q
Info:    routing  3.60  4.00 Net link_rst[0] (82,31) -> (28,4)
Info:      logic  0.18  4.18 Source tiles[2].receiver.decoder.rst_LUT4_Z.F
Info:      logic  0.18  5.37 Source tiles[2].receiver.lane0.slip_fewer_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:      setup  0.29  6.58 Source tiles[2].receiver.lane0.slip_fewer_TRELLIS_FF_Q.LSR
ERROR: Max frequency for clock '$glbnet$link_clk_left': 151.88 MHz (FAIL at 200.00 MHz)

Info:   clk-to-q  0.40  0.40 Source tiles[14].receiver.lane1.count_e_TRELLIS_FF_Q.Q
Info:      logic  0.35  1.85 Source tiles[14].receiver.lane1.held_LUT4_A_Z_CCU2C_S0$CCU2_COMB0.FCO
Info:      logic  0.18  5.62 Source tiles[14].receiver.lane1.symbol_misplaced_f_TRELLIS_FF_Q_DI_LUT4_Z.F
ERROR: Max frequency for clock '$glbnet$link_clk_right': 174.22 MHz (FAIL at 200.00 MHz)
```

The reset of four receivers crossed the die from the reset synchronizer and
then passed the `rst || restart` gate in front of every lane flip-flop. Each
receiver now registers link_rst in a flip-flop of its own, and the training
state machine drives three registered restart copies (one per lane and one for
the decoder) from its next state, so every LSR input is driven from a local
register. The copies carry `keep` on their always blocks. On the registers
alone Yosys still merged them: a four-receiver netlist had one copy of
link_rst instead of four, and one restart flip-flop per tile for both lanes.
With the attribute on the always blocks it has four of each. The training
states are one-hot, and the lane locks, the LOCK time-out and the retrain
request are registered once more ahead of them.

The word alignment added the new bit count to the bits held with a carry
chain and then tested the sum. The bits held are now one-hot over the ten bit
positions of a symbol, so the count rotates them and the boundary flags are
simple products, and the comma qualification by the count moved one stage
earlier.

Each following run removed the path that the last one reported, and a depth
listing of the netlist found the others of the same kind. They are the zero
test of the frame CRC (now over two cycles), the sum of the sub-block
disparities (preset in the stage before), the loop filter limit (tested per
vote value and cleared by the decision register), and the FIFO full flag (from
a registered occupancy). The list also has the comma compare (chunk flags kept
as LUT outputs), the lock decision (one kept LUT), the lane queue counts (both
outcomes kept, the pop selects) and the slip count (step registered). The
K28 complement test of the 4b table moved to the stage ahead of it. The
specification, sections 4.4 to 4.7, gives the cycles that these changes add.

The first version of these changes passed the receiver testbench and the
short top-level scenario but failed the resets scenario with 7 mismatched
singles, while the committed tree passed it. The singles were up to 90 us old.
A dp reset in that scenario also makes the link PLLs relock, so link_clk stops
while the reset synchronizer asserts link_rst without a clock. The crossing to
dp had been moved onto the registered copy, which stayed low with the clock
stopped, so dp left its reset and read the stale published words of the
stopped write side. dp now takes link_rst itself besides the stretched copy,
as before, and the scenario passes. The receiver testbench never stops
link_clk, which is why it did not catch this.

The table below gives the runs of this section in order, one tile_rx with the
I/O stand-ins at 266 MHz, seed 1 and, where run, seed 2.

| Run | Change | COMB | FF | RAMW | EBR | link_clk, MHz | dp_clk, MHz |
|---|---|---|---|---|---|---|---|
| 10 | Committed receiver, run again | 1,039 | 767 | 6 | 1 | 239.41 (1) | 195.62 (1) |
| 11 | Reset copy, restart copies, one-hot bits held | 1,075 | 783 | 6 | 1 | 218.39 (1) | 195.39 (1) |
| 12 | One-hot training states | 1,074 | 785 | 6 | 1 | 245.82 (1) | 195.39 (1) |
| 13 | CRC test over two cycles, disparity preset, vote flags | 1,100 | 798 | 6 | 1 | 239.92 (1) | 194.97 (1) |
| 14 | Filter cleared by the decision, vote flags removed | 1,092 | 790 | 6 | 1 | 263.78 (1) | 197.08 (1) |
| 15 | Registered FIFO occupancy, pick set before the lock | 1,075 | 800 | 6 | 1 | 268.67 (1) | 189.25 (1) |
| 16 | Comma chunk flags kept | 1,082 | 800 | 6 | 1 | 253.04 (1) | 194.02 (1) |
| 17 | Lock decision kept | 1,090 | 800 | 6 | 1 | 254.97 (1), 257.00 (2) | 194.97 (1), 190.80 (2) |
| 18 | Queue counts selected, slip step registered | 1,098 | 804 | 6 | 1 | 262.19 (1), 253.23 (2) | 194.89 (1), 189.75 (2) |
| 19 | K28 test a stage early, slip step cleared in reset | 1,094 | 805 | 6 | 1 | 269.03 (1) | 190.77 (1) |
| 20 | Copies kept on the always blocks, link_rst to dp (final) | 1,098 | 807 | 6 | 1 | 270.49 (1), 277.93 (2) | 190.84 (1), 187.79 (2) |

The final tile_rx is 59 TRELLIS_COMB and 40 flip-flops larger than the
committed one, and sixteen receivers grow by about 940 TRELLIS_COMB. Its link
clock is now limited by the 6b lookup of the shared decoder, four LUT levels
from the stage 0 register:

```
Info:   clk-to-q  0.40  0.40 Source decoder.s0_code_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  3.58 Source decoder.s1_six_low_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_Z_3.F
Info:      setup  0.00  3.70 Source decoder.s1_six_value_TRELLIS_FF_Q_1.DI
Info: Max frequency for clock 'link_clk': 270.49 MHz (PASS at 266.00 MHz)
```

### Not met or not checked

The figures are out of context, one tile with stand-ins for the I/O cells.
The full device has not been placed and routed again with these changes, so
the 200 MHz of both link clocks on the device is not shown. Some paths of four
LUT levels remain in the link domain: the 6b and 4b decoder tables, the
running disparity into the error flag, the walk and hold counters of the
tracking loop, and the pop of the lane queues into their counts. The route
from the reset synchronizer to each receiver's copy of link_rst is still a
single cycle across the die, and its placement decides whether it fits. The
dp path of the receiver stays at 188 to 191 MHz, above its 166 MHz aim.

## Common async FIFO

The receiver of commit 505aca3 was run again at 266 MHz on seeds 1 to 4,
first as it was and then with its link FIFO replaced by an instance of
rtl/common/async_fifo.v (registered write controls, a commit published one
word per link cycle). The link clock figures are given in the table below.

| Receiver | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| link_fifo | 253.61 | 264.27 | 268.31 | 259.67 | 1,097 | 845 |
| async_fifo | 267.74 | 250.50 | 274.35 | 272.78 | 1,133 | 904 |

Three of four seeds meet 266 MHz with the common FIFO. The failing path of
seed 2 is in the lane lock logic, not in the FIFO. Of the old FIFO's runs,
seeds 1 and 2 were read, and their worst paths were in the decoder and in
the lane logic. The FIFO alone reaches about 305 MHz on its write clock.

## Four Seeds on Commit 8dec0ab

The receiver of commit 8dec0ab was run with `runs/ooc-link/run.sh BUILD
tile_rx 266 1 2 3 4`. It packs into 1,163 TRELLIS_COMB and 998 flip-flops.
The figures are given in the table below.

| Seed | link_clk (MHz) | dp_clk (MHz) |
|---|---|---|
| 1 | 259.54 | 189.93 |
| 2 | 271.96 | 186.74 |
| 3 | 259.13 | 189.14 |
| 4 | 271.96 | 188.64 |

Seeds 1 and 3 miss 266 MHz on the link FIFO's publish step, four LUT levels
from the step register (or publish_ahead) back into it, the same path that
limits link_clk_left on the full device (runs/pnr-fifteenth):

```
Info:   clk-to-q  0.40  0.40 Source fifo.frame_writes.step_TRELLIS_FF_Q.Q
Info:      setup  0.00  3.85 Source fifo.frame_writes.step_TRELLIS_FF_Q.DI
Info: 1.12 ns logic, 2.74 ns routing
```

The dp side stays above its 166 MHz aim on every seed. Hold was not checked.

## Link Clock Margin

The receiver of commit 3d0dcb2, whose link RTL is that of 8dec0ab, gave the
figures of the previous section again with `runs/ooc-link/run.sh BUILD tile_rx
266 1 2 3 4`. Its publish step is four LUT levels from the step flop back into
it: the multiplexer of the next pointer, the kept XOR against the commit
pointer and two levels of OR. A listing of the LUT levels in front of every
flip-flop of the flat netlist found twelve more link-clock endpoints at four
levels, in the Gray decode of the read pointer, the decoder's stage 2 flags and
disparity state, the framer's position flags and the lane's hold and walk
counters. ABC keeps the depth of the deepest path of the netlist and maps the
other cones up to that depth when this saves LUTs, so cones of two or three
LUTs were chained to four. Only flip-flops and kept LUT outputs bound the depth.

Every change keeps the cycle of every output of the receiver and of the FIFO:

- FIFO, frame mode. The walk still steps while the next published pointer
  differs from the commit pointer of the cycle before, but the test is made
  from flags registered a cycle earlier: the pointer plus one and plus two
  against the commit pointer (pairs of bits in kept LUTs, then an OR), the
  last step, and a commit that moved the commit pointer. The step flop feeds
  back through one LUT. The Gray pointer is loaded from a register that holds
  the code of the next pointer, so the first synchronizer flop still samples a
  flop. The read pointer is decoded in groups of four bits, then joined.
- Decoder. The 6b table gives for each sub-block whether it is wrong at
  positive or at negative disparity and the level it sets, the 4b flags are
  formed in the part stage and the alternate 7 rule in stage 1. Stage 2 looks
  up the disparity, known flag and last error of the symbol's lane, so stage 3
  only selects. The lookup relies on the spacing of a lane's symbols
  (specification, section 4.3).
- Framer. The CRC zero test is one flag registered with the frame's flags in
  the cycle before the verdict. The pop choice of each lane queue is registered
  with the fronts, and the queue flush (write_rst or not aligned) comes from a
  register of tile_rx.
- Lane. hold and walk_left are loaded in every cycle of the states that do not
  use them, the walk state follows kept start and turn flags, and the symbol
  valid comes from two flags, one for the lock and one for a completed symbol.

A first version that left the two pointer compares to ABC had them chained
five LUTs deep and reached 228.62 MHz on seed 4. The final figures are given
in the table below, with the cells of one tile_rx as nextpnr reports them.

| Receiver | Seed 1 | Seed 2 | Seed 3 | Seed 4 | dp_clk, lowest | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| Commit 3d0dcb2 | 259.54 | 271.96 | 259.13 | 271.96 | 186.74 | 1,163 | 998 |
| With the changes | 301.57 | 297.00 | 297.80 | 295.42 | 186.12 | 1,154 | 1,023 |

The worst link paths are now three LUT levels: the framer's byte enable
(seed 1), the comma search of a lane (seed 2), the tap adder of a lane
(seed 3) and the decoder's error score, as on seed 4:

```
Info:   clk-to-q  0.40  0.40 Source decoder.out_error_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.51 Source decoder.score[1]_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1.F
Info:      logic  0.18  2.02 Source decoder.score[1]_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  2.80 Source decoder.score[1]_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:      setup  0.00  3.38 Source decoder.score[1]_TRELLIS_FF_Q_3.CE
Info: Max frequency for clock 'link_clk': 295.42 MHz (PASS at 266.00 MHz)
```

In the whole design synthesized by `scripts/flow/synth.sh`, the link-clock
flip-flops of the receivers with four or more LUT levels in front fell from
481 (44 of them at five) to 26 (one at five, a framer position flag), and
`scripts/flow/check_crossings.py --netlist` passed with no logic in front of
any synchronizer.

The changed modules were run cycle by cycle beside the committed ones on
random stimulus, the FIFO in every setting of the design, the decoder, the
framer, the lane and the whole receiver in the eight cases of tb/link, with
no difference at any output. A bounded proof of the FIFO against the committed
one (40 cycles at DEPTH_LOG2 = 2, 32 cycles at 3) found none either. These
harnesses are not kept in the repository. tb/link/run.sh, tb/fifo/run.sh and
both planted-fault runs passed, the FIFO runs with the word counts of the
committed module. The planted faults now include a walk past the commit
pointer (tb/fifo) and a disparity looked up for the other lane (tb/link).

### Not met or not checked

The whole device was not placed and routed with these changes, so the margin
of the link clocks at 200 MHz is not shown there. The depth of the receiver's
logic in the whole design is ABC's choice and can change with any other change
of the netlist. Hold was not checked out of context. The tests ran on commit
3d0dcb2 with these changes only.
