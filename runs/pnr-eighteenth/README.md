# Eighteenth Full Place and Route

## 1. Run

The tree holds the holdover rule of the sync sum with the mends of review
findings G1, G3, G4 and G5 (doc/design_review.rst, section 7), the hold_use
flag of the engine's hit headers (runs/pnr-seventeenth), the restructured
link FIFO publish step, framer and decoder (runs/ooc-link), and the receiver,
builder and counter changes for dp_clk (runs/ooc-builder, section 10). It was
placed and routed twice with `make pnr` on seeds 1 to 4. The first netlist
lacked two mends of the engine's captures that its unit testbench asked for
afterwards (a capture keeps the P flag that it read, and an epoch loss in
the last cycle of a capture owes O0 again, specification, section 5.9). The
second netlist holds them, and its RTL is that of the commit that adds this
record. Seeds 5 to 8 of the second netlist were run with
`SEEDS="5 6 7 8" scripts/flow/pnr_seeds.sh` for information only.

The correction regions of the floorplan filled to 68.7%, above the two
thirds that scripts/flow/floorplan.py allowed, and the first attempt stopped
in the floorplan script on every seed. The limit is now 70%
(specification, section 14.3).

## 2. First netlist

The pack step counted 59,207 TRELLIS_COMB (70.8%) and 51,364 TRELLIS_FF.
No seed met every clock.

| Seed | dp_clk (125) | link_clk_left (200) | link_clk_right (200) | hr_clk | bus_clk | reg_clk |
|---|---|---|---|---|---|---|
| 1 | 124.98 | 212.09 | 207.43 | 161.73 | 155.40 | 111.98 |
| 2 | 124.05 | 211.60 | 159.64 | 152.65 | 159.34 | 106.44 |
| 3 | 120.76 | 222.37 | 208.51 | 167.90 | 169.41 | 107.14 |
| 4 | 119.92 | 214.50 | 202.80 | 150.63 | 152.91 | 108.58 |

Every other clock is met on every seed (host_sck 88.28, hr_rd_clk 328.52
and ref_clk 322.48 MHz at the lowest). No seed printed a hold violation, and
every crossing row is within its bound on every seed, C12 and C13 of the sync
count at 1.29 ns and 1.33 ns at most. Router1 took 469 to 518 s.

link_clk_left now meets 200 MHz on every seed, against two of four in
runs/pnr-fifteenth. The worst dp_clk paths differ from seed to seed:

```
seed 1  cfg_stages[11].copy.out_addr -> position.cfg_rdata (LSR), 1.76 ns logic, 6.24 ns route
seed 2  dp_resets[21].dp_rst_unit -> builder.tiles[5].queue.silence_hold, 1.48 ns logic, 6.59 ns route
seed 3  tiles[9].receiver.fifo.rd_valid -> groups[2].correction.take -> pick -> ready_flags, 2.19 ns logic, 6.09 ns route
seed 4  tiles[10].receiver.fifo.rd_valid -> groups[2].correction.ready_flags, 2.02 ns logic, 6.32 ns route
```

The link_clk_right miss of seed 2 is one flip-flop of tile 14's lane 1
(slip_fewer) that the placer put 35 columns and 59 rows outside its bank
region, with 4.36 ns of route on its reset net:

```
Info:    routing  4.36  5.98 Net tiles[14].receiver.lane1.slip_fewer_TRELLIS_FF_Q_LSR (111,79) -> (76,20)
Info: 0.86 ns logic, 5.40 ns routing
```

## 3. Final netlist

The pack step counted 59,319 TRELLIS_COMB (70.9%). Every clock is met on the
committed seed 1, and on none of seeds 2 to 4, so the release rule (the
committed seed and one of three others) is not met.

| Seed | dp_clk (125) | link_clk_left (200) | link_clk_right (200) | hr_clk | bus_clk | reg_clk |
|---|---|---|---|---|---|---|
| 1 | 132.63 | 208.86 | 201.73 | 167.64 | 150.65 | 111.92 |
| 2 | 131.80 | 200.92 | 190.08 | 165.62 | 149.41 | 110.62 |
| 3 | 121.61 | 210.84 | 197.86 | 151.65 | 164.26 | 111.62 |
| 4 | 121.64 | 215.33 | 205.85 | 160.85 | 156.57 | 109.88 |

Every other clock is met on every seed (host_sck 78.51, hr_rd_clk 363.11
and ref_clk 306.28 MHz at the lowest). No seed printed a hold violation, and
every crossing row is within its bound on every seed, C12 at 1.20 ns and C13
at 1.37 ns at most. Router1 took 609 to 648 s beside the release scenarios.
ecppack packed the configuration of seed 1. The worst paths of the failing
seeds:

```
seed 2  link_clk_right  tiles[13].receiver.decoder.s2_certain -> decoder.known, 0.75 ns logic, 4.51 ns route
seed 3  dp_clk          epoch_copies[2].epoch_valid_q -> groups[2].correction.work_data (LSR), 2.12 ns logic, 6.10 ns route
seed 3  link_clk_right  tiles[13].receiver.lane1_restart -> lane1.bits (LSR), 0.86 ns logic, 4.19 ns route
seed 4  dp_clk          tiles[13].receiver.valid_hold -> groups[3].correction.job_mark (CE), 1.48 ns logic, 6.75 ns route
```

Seeds 5 to 8 of the same netlist, run for information only, meet dp_clk on
every seed (128.14 to 132.59 MHz) and every clock on none:

| Seed | dp_clk (125) | link_clk_left (200) | link_clk_right (200) |
|---|---|---|---|
| 5 | 129.38 | 171.44 | 184.71 |
| 6 | 128.14 | 204.42 | 186.78 |
| 7 | 130.96 | 224.01 | 196.12 |
| 8 | 132.59 | 173.19 | 209.07 |

The link_clk_left misses of seeds 5 and 8 are again the reset net of a
lane's slip_fewer flip-flop (tile 6, lane 1), about 4.9 ns of route into an
LSR pin, as in the first netlist's seed 2. No seed printed a hold
violation.

## 4. Open

The netlists differ by 112 logic cells and the winning seed moved from none
to seed 1, so placement still decides closure. The engine's copy of
epoch_valid into its sequencer, the frame selection from the receivers'
FIFO valid gates, and the configuration stage decodes limit dp_clk, and
tile 13's decoder and lane restart limit link_clk_right. Holding the
receiver cells inside their bank regions, which would have kept the stray
flip-flop of the first netlist's seed 2, was not tried.
