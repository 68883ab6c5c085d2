# -----------------------------------------------------------------------------
# dump_placement.py  Write each placed cell's bel, run by nextpnr
# -----------------------------------------------------------------------------
# Run with --pre-route, so the placement is kept even when routing or timing
# fails later. PLACEMENT_OUT names the output file.
import os

with open(os.environ["PLACEMENT_OUT"], "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            handle.write(f"{name} {cell.bel}\n")
