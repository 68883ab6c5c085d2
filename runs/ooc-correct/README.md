# Out-of-context area and timing of the correction group

One correction engine (correct_group, FIRST_TILE = 4) was placed and routed
alone on the LFE5U-85F-8 in CABGA756 with Yosys 0.69 (`synth_ecp5
-nowidelut`) and nextpnr-ecp5 0.11.1 (`--placer static --out-of-context
--freq 166`). The aim of the work was at most 1,900 TRELLIS_COMB and 1,100
flip-flops per engine, with the function, the register behaviour and an
out-of-context Fmax of at least 166 MHz kept. The runs are repeated with
`runs/ooc-correct/ooc.sh BUILD 1 2 3 4`, which exits non-zero when a seed
misses 166 MHz.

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
