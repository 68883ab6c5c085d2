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
