# Third Full Place and Route

## 1. Run

Commit 5e16891 was synthesized with `scripts/flow/synth.sh` (Yosys 0.69,
synth_ecp5 -nowidelut) and placed and routed with `scripts/flow/pnr.sh`
(nextpnr-ecp5 0.11.1, static placer, router1) on seeds 1 to 4 side by side,
with the frozen pinout and no allow-fail option. Before it, the receivers,
correction engines, event builder, estimator lanes, output path and control
unit had each been made leaner without a change of function (the unit run
records in runs/ooc-link, runs/ooc-correct, runs/ooc-builder and
runs/ooc-lane). A snapshot of the working tree taken while those changes were
in progress was placed and routed once on seed 1 beforehand, to see whether
the design placed at all.

## 2. Result

The design places and routes. Nextpnr reported the utilization below for
every seed.

```
Info:           TRELLIS_IO:     137/    365    37%
Info:                 DCCA:      10/     56    17%
Info:               DP16KD:     177/    208    85%
Info:           MULT18X18D:      82/    156    52%
Info:              EHXPLLL:       4/      4   100%
Info:              IOLOGIC:      32/    224    14%
Info:             SIOLOGIC:      31/    141    21%
Info:              CLKDIVF:       2/      4    50%
Info:            ECLKSYNCB:       2/     10    20%
Info:           TRELLIS_FF:   41341/  83640    49%
Info:         TRELLIS_COMB:   52527/  83640    62%
Info:         TRELLIS_RAMW:     460/  10455     4%
```

The achieved frequency of each clock is given in the table below. Seed 4
finished in 28 minutes (306 s of annealing refinement, 1,105 s of routing)
and seed 2 in 45 minutes, while router1 took 5,460 s on seed 3. Seed 1 still
had 115,660 of its arcs to route after 72 minutes, gaining about a thousand a
minute, and was stopped. A trial of router2 on seed 1 was stopped when
its fourth iteration had not ended 8 minutes after the third, which left
35,973 wires overused.

| Clock | Target, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 125 | not routed | 95.07 | 92.76 | 88.15 |
| link_clk_left | 200 | not routed | 129.62 | 146.84 | 128.17 |
| link_clk_right | 200 | not routed | 156.76 | 136.99 | 144.15 |
| hr_clk | 100 | not routed | 166.92 | 161.89 | 135.87 |
| bus_clk | 50 | not routed | 167.59 | 157.01 | 141.66 |
| reg_clk | 25 | not routed | 135.59 | 114.92 | 122.47 |
| host_sck | 25 | not routed | 103.78 | 99.80 | 89.77 |
| hr_rd_clk | 100 | not routed | 421.59 | 409.17 | 413.05 |
| ref_clk | 100 | not routed | 611.25 | 520.02 | 643.09 |

The earlier snapshot reached 97.25 MHz on dp_clk, 151.88 MHz on
link_clk_left and 174.22 MHz on link_clk_right on seed 1, with 52,574
TRELLIS_COMB.

The placement of seed 4 is shown in placement-seed4.png, drawn by
`scripts/flow/placement_png.py` with one block per tile in the colour of the
unit that holds most of its cells: receivers red, correction orange, event
builder green, estimator blue, position and completion purple, output cyan,
control grey. The receivers sit at both edges next to their pins, the
estimator lanes fill the left half and the builder the lower right, so the
builder to lane dispatch crosses the die.

## 3. Cause and Fix

The cell count fell from 73,304 to 52,527 TRELLIS_COMB, which is what let the
placer legalise. The change per unit is given in the table below, from the
out-of-context runs of each unit before and after.

| Unit | COMB before | COMB after | FF before | FF after |
|---|---|---|---|---|
| One receiver | 1,646 | 1,039 | 1,157 | 767 |
| Receiver counter bank (new, shared) | | 688 | | 91 |
| One correction engine | about 2,800 | 2,220 | 1,479 | 1,088 |
| Event builder | 10,657 | 8,330 | 9,699 | 6,436 |
| One estimator lane with buffer | 4,033 | 2,877 | 4,389 | 3,285 |
| Output path | 5,246 | 3,519 | 2,620 | 2,520 |
| Control unit | 2,923 | 1,755 | 2,245 | 1,333 |

Three clocks fail. The worst paths were:

```
seed 4, dp_clk, 11.34 ns
  clk-to-q  0.40  0.40 Source registers.bridge.cfg_addr_TRELLIS_FF_Q_6.Q
   routing  1.60  1.99 Net cfg_addr[8] (69,32) -> (79,47)
   ... decode shared by the estimator and the receiver counter bank ...
   routing  3.15 11.16 Net receiver_counters.write_data[9] (73,30) -> (64,70)
     setup  0.18 11.34 Source receiver_counters.bank.0.0.DIA9
seed 2, dp_clk, 10.52 ns
  clk-to-q  0.40  0.40 Source receiver_counters.index_a_TRELLIS_FF_Q_5.Q
   routing  3.52  3.91 Net receiver_counters.busy_a_LUT4_D_Z[1] (108,44) -> (39,32)
   ... 16-way snapshot selection across the die ...
     setup  0.00 10.52 Source receiver_counters.delta_b_TRELLIS_FF_Q.DI
seed 2, link_clk_left, 7.72 ns
  clk-to-q  0.40  0.40 Source clocks.reset_link_6.rst_TRELLIS_FF_Q.Q
   routing  4.68  5.07 Net link_rst[1] (86,39) -> (4,64)
     logic  0.18  5.25 Source tiles[7].receiver.decoder.rst_LUT4_Z.F
   ...
     setup  0.29  7.72 Source tiles[7].receiver.lane1.slip_fewer_TRELLIS_FF_Q.LSR
```

The snapshot's worst dp_clk path ran from the completion buffer through the
estimator lane's result handshake and the output spill's full flag back into
the completion queue, 10.28 ns with 8.6 ns of routing, and its link_clk_right
path through the word alignment's carry chain (5.74 ns). The out-of-context
runs of single units never saw the paths that run through the units' ports.

The fixes that followed are: the configuration bus registered once on the way
to each group of units and once on the way back (commit 2c9a359); each
receiver's own registered reset and restart copies and a one-hot word
alignment (commit d7707d9); a relay register per bank for the link reset and
a two-level, registered snapshot selection in the counter bank; and registered
handshakes between the dp units.

## 4. Not Checked

Seed 1, the committed seed, has no routed result for this commit (section 2).
Nextpnr 0.11.1 checks hold on paths inside each clock and printed no hold or
minimum-delay violation on any finished seed. It does not time the paths
between clocks against a limit; their maximum delays are listed in the log
(link_clk_left to dp_clk 8.91 ns, link_clk_right to dp_clk 7.30 ns, hr_clk to
dp_clk 3.96 ns on seed 4) and have not yet been compared with the bounds of
the crossings. The configuration of seed 4, written although timing failed,
packs with ecppack into a 1.59 MB compressed bitstream. That bitstream does not
meet timing and is not kept.
