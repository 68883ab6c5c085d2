# Twelfth Full Place and Route

## 1. Run

The design with five RTL mends was placed and routed with `make pnr` on
seeds 1 to 4 side by side from an empty build folder, from a copy of the
working tree that the commit of this record holds (the same content of
rtl/, scripts/flow/ and constraints/, and the same crossing table of
doc/spec/clocks.rst). The mends are:

* The correction engine copies a mark's L stamp in the cycle after its first
  word is read, and keeps the epoch (tag bits 6:0) of the mark that last
  wrote O. The first mark of a new epoch loads O, and in an invalid epoch O0
  as well, and an untimed hit of an epoch that O has not seen takes no
  holdover offset (specification, section 5.5).
* The weight write strobe and the configuration bus copies start low.
* The reject and read time-out toggles keep their value through their own
  domain's reset.
* REF_PRESENT is a flip-flop in dp.
* Each receiver takes link_rst and its stretched copy into dp through a
  synchronizer each, ORed behind them, with a keep so that the four
  receivers of a bank do not share one copy (row L3).

The crossing check now also fails a gray, handshake or level path with
logic in front of its first flip-flop. Router1 took 386 to 410 s.

## 2. Result

Nextpnr reported 56,633 of 83,640 TRELLIS_COMB (67.7%), 48,646 TRELLIS_FF,
177 DP16KD, 34 MULT18X18D, 4 PLLs and 137 I/O. The frequencies are given in
the table below, in MHz, against those of commit 95150c3 (runs/pnr-eleventh).

| Clock | Target | Seeds 1 to 4 | 95150c3 seeds 1 to 4 |
|---|---|---|---|
| dp_clk | 125 | 116.00, 110.82, 112.22, 112.38 | 103.49, 104.11, 109.63, 108.64 |
| link_clk_left | 200 | 207.43, 205.85, 196.66, 219.25 | 202.92, 197.55, 179.28, 192.05 |
| link_clk_right | 200 | 196.89, 193.01, 216.17, 214.41 | 196.12, 191.24, 220.36, 195.62 |
| hr_clk | 100 | 166.61, 163.29, 150.35, 168.46 | 156.76, 154.32, 160.51, 158.58 |
| bus_clk | 50 | 165.23, 176.74, 165.89, 174.06 | 165.70, 167.45, 170.27, 174.70 |
| reg_clk | 25 | 108.23, 107.53, 112.17, 112.79 | 107.19, 117.26, 107.03, 105.44 |
| host_sck | 25 | 105.02, 99.36, 92.51, 91.12 | 102.21, 106.36, 101.69, 110.47 |
| hr_rd_clk | 100 | 384.17, 382.70, 362.19, 417.19 | 374.11, 382.12, 319.80, 377.50 |
| ref_clk | 100 | 614.63 to 741.84 | 614.63 to 768.64 |

Every seed routed, and nextpnr printed no hold or minimum-delay violation on
any seed. All 35 crossing rows are within their bounds on every seed, with
no logic level in front of the first flip-flop of any gray, handshake or
level path:

```
  crossings: L3    level        32     0    2.483    8.000  OK        link_clk_left,link_clk_right -> dp_clk
  crossings: C5    level         5     0    1.128   40.000  OK        dp_clk -> reg_clk
  crossings: K4    reset        34     1    3.354    5.000  OK        async,reg_clk -> bus_clk,dp_clk,hr_clk,link_clk_left,link_clk_right,reg_clk
  hold: no hold or minimum-delay violation printed after routing
```

Row L3 has 32 sink flip-flops, one pair per receiver. On commit 5ec0d63 the
same check found one LUT in front of row C5 (the RUN_REF decode) and one in
front of each of the 16 L3 sinks. ecppack packed the configuration of seed 1
in 2.6 s. dp_clk is met on no seed. Both link clocks meet 200 MHz on seed 4.

## 3. Cause

The worst dp_clk path of seeds 1 to 3 starts at a receiver's link reset
synchronizer and runs through the read side reset, the FIFO valid gate, the
builder's room flags and the correction engine's input choice:

```
  clk-to-q  0.40  0.40 Source tiles[15].receiver.link_rst_in_dp_TRELLIS_FF_Q.Q
     logic  0.18  1.34 Source tiles[15].receiver.read_rst_LUT4_Z_D_LUT4_Z.F
     logic  0.18  1.85 Source tiles[15].receiver.read_rst_LUT4_Z.F
     logic  0.18  2.98 Source tiles[15].receiver.fifo.rd_valid_LUT4_C.F
     logic  0.18  3.90 Source builder.tiles[15].queue.hit_room_LUT4_C_1.F
     ...
     setup  0.00  8.62 Source groups[3].correction.ready_flags_TRELLIS_FF_Q.DI
2.19 ns logic, 6.43 ns routing
```

Seed 4 ends in the output unit's register read data, from a configuration
bus copy into the reset of cfg_rdata (8.90 ns). The worst link_clk_right path
of seed 1 is the decoder's running disparity check (5.08 ns). The read side
reset is formed from the synchronizer outputs in the cycle in which the FIFO
valid is gated, so a register stage there, with the reset formed from next
state terms, is the next fix on the dp side.

## 4. Not Checked

The placement was not compared cell by cell with that of 95150c3, and the
gain of dp_clk over it (7 to 12 MHz on seeds 1 and 2) was not traced to one
change.
