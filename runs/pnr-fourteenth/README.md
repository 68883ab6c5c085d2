# Fourteenth Full Place and Route

## 1. Run

Commit b6682b3 (the reference phase D, the tile phase P and the sync jump J
of the holdover rule) was placed and routed with `make pnr` on seeds 1 to 4
from a clean export. Commit 8dec0ab moves one declaration and gives the same
netlist logic. The correction regions are two columns wider, because each
engine grew by about 410 logic cells.

## 2. Result

| Clock | Target | Seeds 1 to 4 |
|---|---|---|
| dp_clk | 125 | 120.58, 123.06, 122.47, 127.99 |
| link_clk_left | 200 | 179.60, 183.52, 173.58, 195.69 |
| link_clk_right | 200 | 207.60, 218.05, 222.52, 213.08 |
| hr_clk | 100 | 146.07, 150.24, 155.64, 157.83 |
| bus_clk | 50 | 160.95, 164.77, 170.68, 157.60 |
| reg_clk | 25 | 115.06, 111.48, 114.16, 111.64 |

58,484 TRELLIS_COMB and 50,092 TRELLIS_FF. No hold or minimum-delay violation
was printed on any seed. The crossing check failed row C5 on every seed,
because the start values of control_sync keep Yosys from merging the link PLL
lock synchronizer bits of STATUS with those of row K1, so the locks now reach
registers.regs.status_sync.meta from async. Row C5 now lists that source, and
the check of the same routed results then passes every row:

```
  crossings: C5    level         7     0    4.304   40.000  OK        async,dp_clk -> reg_clk
```

dp_clk is met on seed 4 only, and link_clk_left on no seed. Not met.

## 3. Checks on b6682b3

All sixteen release scenarios passed (stall 3,637 s), sync_down and
down_loss among them, and the netlist smoke test passed (464 s). The
four-state run failed to build under Icarus (declaration after use, mended
in 8dec0ab) and was started again on 8dec0ab; its result is not recorded.
