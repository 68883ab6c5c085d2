# Fourth Full Place and Route

## 1. Run

Commit 7df3e4c was synthesized with `scripts/flow/synth.sh` and placed and
routed with `scripts/flow/pnr.sh` (nextpnr-ecp5 0.11.1, static placer,
router1) on seeds 1 to 4 side by side, with the frozen pinout and no
allow-fail option. It carries the fixes that followed the third run: the
configuration bus registered per group of units, per-receiver reset and
restart copies with a relay register per bank, the receivers' shallower link
paths, the counter bank's two-level selection and registered handshakes at
the dp unit boundaries. One seed of the commit before it (0ed8f32) was also
routed (section 3).

## 2. Result

Nextpnr reported the utilization below for every seed.

```
Info:               DP16KD:     177/    208    85%
Info:           MULT18X18D:      82/    156    52%
Info:           TRELLIS_FF:   43262/  83640    51%
Info:         TRELLIS_COMB:   53993/  83640    64%
Info:         TRELLIS_RAMW:     460/  10455     4%
```

The achieved frequency of each clock is given in the table below, with the
third run's range for comparison. Seeds 2 to 4 routed in 1,046 s to 1,235 s.
Seed 1 still had 83,470 arcs to route after 22 minutes of routing when this
record was written, and has no figure.

| Clock | Target, MHz | Seed 2 | Seed 3 | Seed 4 | Third run, seeds 2 to 4 |
|---|---|---|---|---|---|
| dp_clk | 125 | 99.08 | 93.51 | 90.03 | 88.15 to 95.07 |
| link_clk_left | 200 | 156.23 | 188.82 | 187.09 | 128.17 to 146.84 |
| link_clk_right | 200 | 193.84 | 199.68 | 160.28 | 136.99 to 156.76 |
| hr_clk | 100 | 164.66 | 152.18 | 156.91 | 135.87 to 166.92 |
| bus_clk | 50 | 168.61 | 168.95 | 140.57 | 141.66 to 167.59 |
| reg_clk | 25 | 126.31 | 111.51 | 110.16 | 114.92 to 135.59 |
| host_sck | 25 | 101.61 | 110.18 | 102.04 | 89.77 to 103.78 |
| hr_rd_clk | 100 | 444.84 | 362.58 | 358.42 | 409.17 to 421.59 |
| ref_clk | 100 | 705.72 | 768.64 | 686.34 | 520.02 to 643.09 |

The placement of seed 3 is shown in placement-seed3.png, in the colours of
runs/pnr-third.

## 3. Cause and Fix

The link clocks gained 20 to 45 MHz and miss 200 MHz by at most 22% (seed 3
by 0.2% on the right side). Their worst paths now end inside one receiver:
the snapshot handshake of the event counts, whose link-side registers are
pulled toward the dp counter bank in the middle of the die (seed 2, 6.40 ns,
5.54 ns of it routing), the FIFO write pointer enable (seed 3, 5.30 ns) and
the Gray read pointer compare (seed 4, 5.34 ns).

dp_clk gained little. On every seed its worst path starts at the dp reset
register, which drives the whole datapath, and runs into a receiver's read
reset, through the link FIFO's valid gate into a correction engine:

```
seed 2, dp_clk, 10.09 ns
  clk-to-q  0.40  0.40 Source builder.counters.rst_TRELLIS_FF_Q.Q
   routing  3.30  3.70 Net dp_rst (75,42) -> (58,88)
     logic  0.18  3.88 Source tiles[13].receiver.read_rst_LUT4_Z_D_LUT4_Z.F
   ...
     logic  0.18  5.23 Source tiles[13].receiver.fifo.rd_valid_LUT4_C.F
   ...
     setup  0.00 10.09 Source groups[3].correction.count_amount_TRELLIS_FF_Q_3.DI
```

Seeds 3 and 4 start at the same register and end in the output path's
capture tap and again in a correction engine's counter. The next step is a
registered copy of dp_rst per unit and per receiver, as for the link reset,
and a registered FIFO valid at the receiver's read port.

The commit before (0ed8f32) carried the same fixes but had grown to 61,356
TRELLIS_COMB (73.4%). The counter bank's selection computed its part-select
base as 36 * (4 * side + slot), and Yosys built a 576-bit shifter with a
multiplier for each bank (7,991 LUT4 and 3 MULT18X18D in place of 689 LUT4).
Its seed 3 routed in 2,765 s to 66.64 MHz on dp_clk. The selection was
rewritten with constant part-selects (commit 7df3e4c), and the pack step now
fails above 70% of the logic cells (commit adbf919).

## 4. Not Checked

Seed 1, the committed seed, had not finished routing. Nextpnr printed no hold
or minimum-delay violation on seeds 2 to 4. The routed maximum delays between
clocks (link_clk_left to dp_clk 3.94 ns and link_clk_right to dp_clk 3.38 ns
on seed 2) have not been compared with the bound of each crossing. No
bitstream that meets timing exists.
