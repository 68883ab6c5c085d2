# Eleventh Full Place and Route

## 1. Run

Commits fdb1653 and 95150c3 were each placed and routed with `make pnr` on
seeds 1 to 4 side by side from an empty build folder. fdb1653 holds the
timing changes of runs/pnr-tenth together with the receiver's link FIFO reset
bridge (commit 09c3dd4), the counter fold forward (376f4fe) and the HyperRAM
training rule (fe5e88b). 95150c3 adds only a keep on the always block of the
correction engines' configured flag, local time and epoch edge, which Yosys
had merged across the four engines. Router1 took 589 s on seed 1 of
95150c3.

## 2. Result

Nextpnr reported 56,232 of 83,640 TRELLIS_COMB (67.2%), 48,473 TRELLIS_FF,
177 DP16KD, 34 MULT18X18D, 4 PLLs and 137 I/O on 95150c3 (56,193 and 48,470
on fdb1653). The frequencies are given in the table below, in MHz.

| Clock | Target | fdb1653 seeds 1 to 4 | 95150c3 seeds 1 to 4 | Tenth run E |
|---|---|---|---|---|
| dp_clk | 125 | 110.84, 108.35, 111.99, 107.69 | 103.49, 104.11, 109.63, 108.64 | 106.70 to 114.06 |
| link_clk_left | 200 | 183.79, 205.38, 186.95, 224.92 | 202.92, 197.55, 179.28, 192.05 | 195.50 to 223.11 |
| link_clk_right | 200 | 227.63, 230.63, 212.86, 219.11 | 196.12, 191.24, 220.36, 195.62 | 201.86 to 223.16 |
| hr_clk | 100 | 149.61, 157.78, 160.90, 143.58 | 156.76, 154.32, 160.51, 158.58 | 144.63 to 173.97 |
| bus_clk | 50 | 171.38, 161.76, 164.47, 172.24 | 165.70, 167.45, 170.27, 174.70 | 170.15 to 180.47 |
| reg_clk | 25 | 111.58, 104.29, 105.14, 107.10 | 107.19, 117.26, 107.03, 105.44 | 124.49 to 143.82 |
| host_sck | 25 | 96.49, 116.50, 108.23, 120.95 | 102.21, 106.36, 101.69, 110.47 | 99.80 to 115.15 |
| hr_rd_clk | 100 | 351.12, 427.53, 391.08, 338.18 | 374.11, 382.12, 319.80, 377.50 | 353.61 to 433.46 |
| ref_clk | 100 | 705.72 to 768.64 | 614.63 to 768.64 | 702.74 to 768.64 |

Every seed routed, and nextpnr printed no hold or minimum-delay violation.
All 35 crossing rows, L11 and L12 of the new reset bridge among them, are
within their bounds on every seed of both commits, K4 included (worst
margins 2.55 to 3.71 ns against 5.0 ns, and 8.42 ns against the 10.0 ns of
hr_clk on seed 1 of 95150c3). ecppack packed the configuration of seed 1
of 95150c3 in 3.8 s. dp_clk is met on no seed. The link clocks meet 200 MHz
together on seeds 2 and 4 of fdb1653, on no seed of 95150c3, and on seeds 1
to 3 of the tenth run's version E. The receiver logic is unchanged between
the two commits, so the spread of the link clocks is placement.

## 3. Cause

The worst dp_clk path of most seeds now runs from a receiver's reset
decision through its FIFO valid, the builder's room flag and the correction
engine's input choice into its carry chains, nine to eleven LUT levels with
about 7 ns of route:

```
  clk-to-q  0.40  0.40 Source dp_resets[1].dp_rst_unit_TRELLIS_FF_Q.Q
   routing  1.63  2.02 Net dp_rst_copy[1] (23,44) -> (23,17)
     logic  0.18  2.54 Source tiles[1].receiver.read_rst_LUT4_Z.F
   routing  1.45  3.99 Net tiles[1].receiver.flush_pending_TRELLIS_FF_Q_DI_LUT4_Z_C[2] (23,17) -> (13,24)
     logic  0.18  4.17 Source tiles[1].receiver.fifo.rd_valid_LUT4_C.F
   routing  1.33  5.50 Net tiles[1].receiver.fifo.rd_valid_LUT4_C_Z[3] (13,24) -> (13,42)
     logic  0.18  5.68 Source builder.tiles[3].queue.hit_room_LUT4_C_1_Z_LUT4_Z.F
   ...
     setup  0.00  9.66 Source groups[0].correction.count_amount_TRELLIS_FF_Q_6.DI
2.41 ns logic, 7.25 ns routing
```

Registering the receiver's outputs closer to the engine does not shorten
this path, because the decision itself spans the receiver, the builder's
room flags and the engine. The next fix is a register stage where the four
FIFO valids and room flags enter the engine's input choice, with the
engine's take moved one cycle later. That changes the cycle in which a mark
is stamped, which the traced model takes from the run, and was not attempted
in this session. The counter bank's host read from an unregistered EBR
output (runs/pnr-tenth) remains on seed 3 of fdb1653.

## 4. Not Checked

No clock-by-clock comparison of the two commits' placements was made beyond
the worst paths above. The floorplan's held cells were not checked for
placement outside their regions.
