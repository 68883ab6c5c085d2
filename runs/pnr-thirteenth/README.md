# Thirteenth Full Place and Route

## 1. Run

Commit c6c7687 was placed and routed with `make pnr` on seeds 1 to 4 side by
side from an empty build folder (24 min with synthesis, router1 432 to
470 s). It adds two commits to the design of runs/pnr-twelfth:

* b560b5d: the receiver's read side reset comes from registers loaded with
  the next state of its terms, and an equal copy drives the FIFO valid gate;
  the correction engine chooses its next tile one-hot instead of through a
  rotate and priority encode, and forms both sums of the stall count from
  registers; the output unit decodes its register read flat; the counter
  bank's read data is ORed in last.
* c6c7687: the reset synchronizers start asserted and the bus sender's valid
  register starts low.

Two layout runs of b560b5d alone in a private tree preceded it, the first
without the counter bank change: dp_clk 122.25, 119.01, 126.01 and 120.79
MHz, then 123.99, 124.46, 130.14 and 123.08 MHz on seeds 1 to 4.

## 2. Result

Nextpnr reported 56,624 of 83,640 TRELLIS_COMB (67.7%) and 48,678
TRELLIS_FF. The frequencies are given in the table below, in MHz, against
those of runs/pnr-twelfth.

| Clock | Target | Seeds 1 to 4 | runs/pnr-twelfth |
|---|---|---|---|
| dp_clk | 125 | 132.00, 129.08, 120.66, 119.16 | 116.00, 110.82, 112.22, 112.38 |
| link_clk_left | 200 | 190.19, 206.87, 160.46, 183.25 | 207.43, 205.85, 196.66, 219.25 |
| link_clk_right | 200 | 197.28, 191.42, 219.15, 209.42 | 196.89, 193.01, 216.17, 214.41 |
| hr_clk | 100 | 161.86, 158.81, 157.18, 160.00 | 166.61, 163.29, 150.35, 168.46 |
| bus_clk | 50 | 158.15, 165.18, 181.13, 183.45 | 165.23, 176.74, 165.89, 174.06 |
| reg_clk | 25 | 112.46, 110.46, 110.06, 103.21 | 108.23, 107.53, 112.17, 112.79 |
| host_sck | 25 | 88.73, 104.25, 96.39, 93.48 | 105.02, 99.36, 92.51, 91.12 |
| hr_rd_clk | 100 | 365.50, 390.93, 370.92, 378.50 | 384.17, 382.70, 362.19, 417.19 |
| ref_clk | 100 | 700.77 to 768.64 | 614.63 to 741.84 |

dp_clk meets 125 MHz on the committed seed 1 (132.00) and on seed 2. No
seed meets both link clocks. Every seed routed, nextpnr printed no hold or
minimum-delay violation, and all 35 crossing rows are within their bounds on
every seed with no logic in front of any gray, handshake or level
synchronizer:

```
  crossings: L3    level        32     0    2.761    8.000  OK        link_clk_left,link_clk_right -> dp_clk
  crossings: K4    reset        34     1    2.828    5.000  OK        async,reg_clk -> bus_clk,dp_clk,hr_clk,link_clk_left,link_clk_right,reg_clk
  hold: no hold or minimum-delay violation printed after routing
```

ecppack packed the configuration of seed 1 in 2.1 s.

## 3. Cause

The receiver-to-engine path is no longer the worst dp path of any seed.
Seeds 3 and 4 now end in a configuration bus copy through a correction
engine's register read (8.29 ns) and in a dp reset copy through the engine's
ready flags (8.39 ns), each with about 6.4 ns of route. The link clocks miss
on paths whose logic is unchanged since runs/pnr-tenth, the framer's CRC
verdict into its event flops (seed 1 left, 5.26 ns), the decoder's running
disparity check (seed 1 right, 5.07 ns, and seed 2 right) and the link FIFO's
publish step (seed 2 left), so their placement decides the figure, as in
earlier runs. The spread between seeds of the same netlist (160.46 to
206.87 MHz on link_clk_left) is larger than any change of logic made here.

## 4. Not Checked

The top-level scenarios ran on commit c6c7687 for short, resets,
quiet_resets, retrain, ref_reset, ref_loss and sync_loss only; steady, burst,
the stalls, silence, errors and access were not run again after the timing
changes, which were checked equal to the old logic by simulation and proof
(commit b560b5d). The four-state and netlist runs were not repeated.
