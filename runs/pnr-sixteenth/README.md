# Sixteenth Full Place and Route

## 1. Run

Review finding F3 (doc/design_review.rst, section 6) is a fault of the
holdover offset: a tile sets the holdover bit of its frames as soon as it
loses the reference, before the module drops epoch_valid, and the entries of
that interval take O - O0 against the O0 of an earlier epoch loss. The mend
in holdover_end.patch ends O0 of a tile at its first timed mark in a valid
epoch, so these entries take zero. The same patch makes the mark entry of a
job that runs on through a dp reset wait for the end of the counter sweep,
which otherwise overwrote its MARKS count when that counter had not been
swept yet. It also holds the model, unit testbench and top-level changes
and the scenario reset_loss. It applies to commit f665e91 with `git apply`.

The patched tree was placed and routed with `make pnr` on seeds 1 to 4, and
on seeds 5 to 8 from the same netlist with `SEEDS="5 6 7 8"
scripts/flow/pnr_seeds.sh`.

## 2. Result

The netlist has 58,457 TRELLIS_COMB, 7 fewer than that of runs/pnr-fifteenth.
Every clock is met on seed 7 only, so the release rule (the committed seed and
one of three others) is not met, and the patch is not merged.

| Seed | dp_clk (125) | link_clk_left (200) | link_clk_right (200) | hr_clk | bus_clk | reg_clk |
|---|---|---|---|---|---|---|
| 1 | 124.92 | 205.51 | 200.88 | 137.91 | 173.25 | 114.13 |
| 2 | 125.31 | 183.25 | 221.98 | 163.77 | 181.95 | 105.40 |
| 3 | 124.16 | 217.06 | 227.01 | 163.29 | 175.10 | 109.19 |
| 4 | 123.85 | 197.71 | 208.03 | 155.81 | 176.87 | 115.35 |
| 5 | 118.93 | 191.68 | 170.10 | 159.34 | 178.73 | 106.77 |
| 6 | 118.98 | 197.08 | 224.32 | 165.51 | 180.73 | 110.78 |
| 7 | 127.68 | 208.64 | 206.87 | 164.20 | 161.60 | 112.54 |
| 8 | 122.68 | 186.43 | 224.62 | 152.63 | 171.17 | 115.92 |

No seed printed a hold violation, and every crossing row is within its bound
on every seed. The worst dp_clk paths of seeds 1, 4 and 5 run from a
receiver's dp reset copy through the FIFO valid gate, the builder's room gate
and the engine's tile pick into job_tile or the ready flags, eight LUT levels
with about 6 ns of route:

```
Info:   clk-to-q  0.40  0.40 Source dp_resets[1].dp_rst_unit_TRELLIS_FF_Q.Q
Info:    routing  1.68  2.07 Net dp_rst_copy[1] (17,47) -> (14,31)
Info:                          Sink tiles[1].receiver.valid_hold_LUT4_C.B
Info:      logic  0.18  6.58 Source groups[0].correction.pick_LUT4_Z.F
Info:      setup  0.00  8.01 Source groups[0].correction.job_tile_TRELLIS_FF_Q_1.DI
Info: 2.02 ns logic, 5.99 ns routing
```

Seeds 6 and 8 end on configuration stage copies into a receiver and an
engine read register, and seed 3 in the output unit's counter fold. The
link_clk_left misses are the FIFO publish step of tile 0, whose four LUTs
were spread over 16 rows. The engine alone passes 166 MHz on four seeds
(runs/ooc-correct, run 29), so the misses come from routes between units.

## 3. Checks of the patched tree

The correction unit testbench passes its four seeds with 0 offsets differing
from the model, and all 32 planted faults are caught. On the RTL without the
patch, its cases of a return with and without a sync pulse fail (offsets of
-15,042,218 and 20 periods with the holdover bit in a valid epoch), and
reset_loss fails at the top level (10 mark offsets of 10 periods where the
model gives 0). On the patched tree all seventeen release scenarios passed,
reset_loss among them (the stall in 4,126 s), and so did the four-state run
(2,031 s) and the netlist smoke test (583 s).

The reset_loss report of the patched tree:

```
marks traced                   5869, 5869 holdover offsets equal to the model, 683 of them not zero
holdover offsets                732 marks and 1155 hits against the drift since the epoch loss, 0 off by more than 2 periods, largest error 1.79 periods
holdover offsets, zero            0 after a timed mark since the epoch loss
```

The zero line counts 24 entries on the RTL without the patch and none with
it, because holdover.txt records only entries that apply an offset, and the
mend applies none in that interval. On the patched tree the interval is
therefore checked by the traced mark offsets and the holdover singles only,
and the check does not fail when the scenario has no entry in it.

placement-seed7.png shows the cells of seed 7 by unit.
