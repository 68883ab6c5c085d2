# Fifteenth Full Place and Route

## 1. Run

The tree of commit edb456d, whose RTL is that of commit 8dec0ab (the holdover
rule of b6682b3 with one declaration moved ahead of its use), was placed and
routed with `make pnr` on seeds 1 to 4 from a clean export. Commits after
edb456d up to the one that adds this record change testbenches and documents
only. The netlist has 58,464 TRELLIS_COMB, 20 fewer than that of b6682b3
(runs/pnr-fourteenth), with the same 50,092 flip-flops, so the moved
declaration changed Yosys's mapping slightly. The floorplan is that of
runs/pnr-fourteenth.

## 2. Result

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 125 | 128.09 | 121.39 | 128.90 | 126.57 |
| link_clk_left | 200 | 217.06 | 196.93 | 215.94 | 197.28 |
| link_clk_right | 200 | 207.68 | 207.68 | 207.34 | 196.62 |
| hr_clk | 100 | 162.23 | 148.68 | 159.08 | 156.54 |
| bus_clk | 50 | 162.73 | 156.52 | 154.20 | 166.39 |
| reg_clk | 25 | 109.97 | 107.54 | 109.30 | 110.34 |
| host_sck | 25 | 102.82 | 91.73 | 95.84 | 94.95 |
| hr_rd_clk | 100 | 398.41 | 333.33 | 321.75 | 380.95 |
| ref_clk | 100 | 530.79 | 517.33 | 486.14 | 559.60 |

Every clock is met on seed 1, the committed seed, and on seed 3:

```
seed 1: exit 0, routed True, clocks met
  $glbnet$dp_clk                             128.09 MHz  target  125.00  PASS
  $glbnet$link_clk_left                      217.06 MHz  target  200.00  PASS
  $glbnet$link_clk_right                     207.68 MHz  target  200.00  PASS
  hold: no hold or minimum-delay violation printed after routing
  verdict: MET
seed 3: exit 0, routed True, clocks met
```

No hold or minimum-delay violation was printed on any seed, and every
crossing row is within its bound on every seed (C5 4.22, 3.77, 4.45 and
4.10 ns against 40; K4 3.08, 3.06, 8.39 and 3.74 ns). 58,464 of 83,640
TRELLIS_COMB (69.9%), 50,092 TRELLIS_FF, 177 of 208 DP16KD, 34 of 156
MULT18X18D, 4 PLLs and 137 I/O. Router1 took 430 to 462 s. ecppack packed
the configuration of seed 1 in 2.3 s.

Seed 2 misses dp_clk on a route of 3.42 ns from the counter bank's advance
enable to a bank_counts flop placed at (34,29), outside the builder region:

```
Info:      logic  0.18  4.82 Source receiver_counters.advance_LUT4_Z.F
Info:    routing  3.42  8.24 Net receiver_counters.advance (69,63) -> (34,29)
Info:                          Sink receiver_counters.bank_counts[0]_TRELLIS_FF_Q_34.CE
```

Its link_clk_left path is the FIFO publish step of tile 0 (5.08 ns, 3.96 ns
of it route). Seed 4 misses both link clocks by less than 1.7%.

## 3. Placement

placement-seed1.png shows the cells of seed 1 by unit.
