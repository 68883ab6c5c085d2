# -----------------------------------------------------------------------------
# floorplan.py  Placement regions of the main units, run by nextpnr
# -----------------------------------------------------------------------------
# Run with --pre-place. Cells are found by hierarchical name prefix, so the
# regions survive netlist changes. FLOORPLAN_OUT, if set, names a file for the
# fill table. FLOORPLAN_HOLD, if set, lists regions (or "all") whose logic
# cells are held inside them.
import os

from nextpnrpy_ecp5 import STRENGTH_WEAK

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Logic tiles span X 2 to 124 and Y 2 to 93. MULT18X18D sites lie on rows 10,
# 34 and 58 and DP16KD sites on rows 22, 46, 70 and 82. Coordinates are
# inclusive.
REGIONS = [
    # name            x0   y0   x1   y1   kind
    ("rx_bank7",        2,   2,  21,  47, "logic"),
    ("rx_bank6",        2,  48,  21,  93, "logic"),
    ("rx_bank2",      105,   2, 124,  47, "logic"),
    ("rx_bank3",      105,  48, 124,  93, "logic"),
    ("correct_ul",     22,   2,  33,  47, "logic"),
    ("correct_ll",     22,  48,  33,  93, "logic"),
    ("correct_ur",     93,   2, 104,  47, "logic"),
    ("correct_lr",     93,  48, 104,  93, "logic"),
    ("output",         34,   2,  92,  19, "logic"),
    ("lane0",          34,  20,  63,  42, "logic"),
    ("lane1",          64,  20,  92,  42, "logic"),
    ("builder",        34,  43,  92,  60, "logic"),
    ("lane2",          34,  61,  63,  82, "logic"),
    ("lane3",          64,  61,  92,  82, "logic"),
    ("pce",            34,  83,  92,  93, "logic"),
    ("lane0_mult",      2,  34,  63,  34, "mult"),
    ("lane1_mult",     64,  34, 124,  34, "mult"),
    ("lane2_mult",      2,  58,  63,  58, "mult"),
    ("lane3_mult",     64,  58, 124,  58, "mult"),
    ("dp_lock",         2,  88,   6,  93, "anchor"),
]

# ----------------------------------------------------------------------------
# Prefixes
# ----------------------------------------------------------------------------
# The first matching prefix decides. A region of None leaves the logic to the
# placer: the per-tile merge FIFOs sit between their correction engine and the
# merge, and the configuration stages are spread over the die on purpose.
GROUP_REGIONS = ("correct_ul", "correct_ll", "correct_ur", "correct_lr")

RULES = [("tiles[%d].receiver." % tile, "rx_bank%d" % (7, 6, 2, 3)[tile // 4])
         for tile in range(16)]
RULES += [("dp_resets[%d].dp_rst_unit" % tile, "rx_bank%d" % (7, 6, 2, 3)[tile // 4])
          for tile in range(16)]
RULES += [("groups[%d].correction." % group, GROUP_REGIONS[group]) for group in range(4)]
RULES += [("builder.tiles[%d]." % tile, None) for tile in range(16)]
RULES += [
    ("builder.",                         "builder"),
    ("receiver_counters.",               "builder"),
    ("output_path.",                     "output"),
    ("registers.",                       "output"),
    ("clocks.reset_dp_lock",             "dp_lock"),
    ("clocks.local_lock",                "dp_lock"),
    ("clocks.",                          "output"),
    ("position.",                        "pce"),
    ("join_results.",                    "pce"),
    ("cfg_stages[",                      None),
]
RULES += [("lanes.lanes[%d]." % lane, "lane%d" % lane) for lane in range(4)]

# A few cells are always held, whatever FLOORPLAN_HOLD says. The flop that
# catches the lock of PLL LL, and the inverter that Yosys puts in front of its
# reset, sit in the corner beside the PLL, so that the asynchronous route from
# the lock output stays short (crossing row K4). The last dp reset register
# of each receiver stays in its bank region, because its route into the FIFO
# valid gate and on into the correction engine missed dp_clk.
ALWAYS_HELD = ["clocks.reset_dp_lock", "clocks.local_lock"]
ALWAYS_HELD += ["dp_resets[%d].dp_rst_unit" % tile for tile in range(16)]
#
# By default no logic is held. The static placer spreads cells without regard
# to regions and its strict legaliser then pulls each held cell in by random
# search. That did not finish within 86 minutes with every unit held, nor
# within 17 minutes with only the receivers or only their event snapshot and
# FIFO logic held. The regions place the block RAM and multiplier seeds below
# and size the units instead.
HOLD = [name for name in os.environ.get("FLOORPLAN_HOLD", "").split(",") if name]

# Block RAM of a merge FIFO starts beside the correction engine that fills it.
SEEDS = {"builder.tiles[%d]." % tile: GROUP_REGIONS[tile // 4] for tile in range(16)}

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCK_TYPES = ("DP16KD", "MULT18X18D")

# Keep 30% of every region spare, because a full region congests.
FILL_LIMIT = 0.70


class FloorplanError(RuntimeError):
    pass


def box(name):
    for region in REGIONS:
        if region[0] == name:
            return region[1:5]
    raise FloorplanError("floorplan: no region " + name)


def distance(loc, rect):
    x0, y0, x1, y1 = rect
    outside = max(x0 - loc.x, 0, loc.x - x1) + max(y0 - loc.y, 0, loc.y - y1)
    centre = abs(2 * loc.x - x0 - x1) + abs(2 * loc.y - y0 - y1)
    return outside, centre


def check_overlap():
    for kind in ("logic", "mult"):
        boxes = [region for region in REGIONS if region[5] == kind]
        for index, first in enumerate(boxes):
            for second in boxes[index + 1:]:
                if (first[1] <= second[3] and second[1] <= first[3] and
                        first[2] <= second[4] and second[2] <= first[4]):
                    raise FloorplanError("floorplan: regions %s and %s overlap" % (first[0], second[0]))


def rule_of(name):
    for prefix, region in RULES:
        if name.startswith(prefix):
            return prefix, region
    return None, None


# ----------------------------------------------------------------------------
# Regions and constraints
# ----------------------------------------------------------------------------
check_overlap()
logic_regions = [region[0] for region in REGIONS if region[5] == "logic"]
anchors = [region[0] for region in REGIONS if region[5] == "anchor"]
held = logic_regions if HOLD == ["all"] else HOLD
unknown = [name for name in held if name not in logic_regions]
if unknown:
    raise FloorplanError("floorplan: no logic region " + ", ".join(unknown))
for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

matched = {prefix: 0 for prefix, _ in RULES}
demand = {name: {} for name, *_ in REGIONS}
blocks = []
for cell_name, cell in ctx.cells:
    prefix, region = rule_of(cell_name.lstrip("\\"))
    if prefix is None:
        continue
    matched[prefix] += 1
    cell_type = str(cell.type)
    if cell.bel is not None:
        continue

    if cell_type in LOGIC_TYPES and region in anchors:
        ctx.constrainCellToRegion(cell_name, region)
    elif cell_type in LOGIC_TYPES and region is not None:
        demand[region][cell_type] = demand[region].get(cell_type, 0) + 1
        if region in held or prefix in ALWAYS_HELD:
            ctx.constrainCellToRegion(cell_name, region)
    elif cell_type == "MULT18X18D" and region is not None and region.startswith("lane"):
        ctx.constrainCellToRegion(cell_name, region + "_mult")
        demand[region + "_mult"][cell_type] = demand[region + "_mult"].get(cell_type, 0) + 1
        blocks.append((cell_name, cell, region + "_mult"))
    elif cell_type in BLOCK_TYPES and (region or SEEDS.get(prefix)):
        blocks.append((cell_name, cell, region or SEEDS[prefix]))

missing = [prefix for prefix, count in matched.items() if count == 0]
if missing:
    raise FloorplanError("floorplan: no cell matches " + ", ".join(missing))

# ----------------------------------------------------------------------------
# Block RAM and multiplier seeds
# ----------------------------------------------------------------------------
# The static placer spreads cells without regard to regions and leaves the
# strict legaliser to pull each cell into its region, which takes long when
# the cells start far away. Each block RAM and multiplier is therefore bound
# weakly to the nearest free site of its region beforehand, so the spreading
# starts from those anchors. Annealing may still move them.
sites = {cell_type: [] for cell_type in BLOCK_TYPES}
capacity = {name: {} for name, *_ in REGIONS}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    loc = ctx.getBelLocation(bel)
    if bel_type in sites:
        sites[bel_type].append((bel, loc))
    for name, x0, y0, x1, y1, _ in REGIONS:
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[name][bel_type] = capacity[name].get(bel_type, 0) + 1

order = {region[0]: index for index, region in enumerate(REGIONS)}
blocks.sort(key=lambda block: (not block[2].endswith("_mult"), order[block[2]], block[0]))
seeded = {}
for cell_name, cell, region in blocks:
    rect = box(region)
    strict = region.endswith("_mult")
    best = None
    for bel, loc in sites[str(cell.type)]:
        if not ctx.checkBelAvail(bel):
            continue
        key = distance(loc, rect)
        if strict and key[0] > 0:
            continue
        if best is None or key < best[0]:
            best = (key, bel)
    if best is None:
        raise FloorplanError("floorplan: no free %s site for %s" % (cell.type, cell_name))
    ctx.bindBel(best[1], cell, STRENGTH_WEAK)
    count, total = seeded.get((region, str(cell.type)), (0, 0))
    seeded[(region, str(cell.type))] = (count + 1, total + best[0][0])

# ----------------------------------------------------------------------------
# Fill check
# ----------------------------------------------------------------------------
lines = ["%-12s %-13s %7s %7s %6s" % ("region", "type", "cells", "sites", "fill")]
overfull = []
for name, *_, kind in REGIONS:
    if kind == "anchor":
        continue
    types = LOGIC_TYPES[:2] if kind == "logic" else ("MULT18X18D",)
    for cell_type in types:
        cells = demand[name].get(cell_type, 0)
        available = capacity[name].get(cell_type, 0)
        if available == 0:
            raise FloorplanError("floorplan: region %s has no %s site" % (name, cell_type))
        if cells == 0:
            raise FloorplanError("floorplan: region %s holds no %s cell" % (name, cell_type))
        fill = cells / available
        lines.append("%-12s %-13s %7d %7d %5.1f%%" % (name, cell_type, cells, available, 100 * fill))
        if fill > FILL_LIMIT:
            overfull.append("%s %s %.1f%%" % (name, cell_type, 100 * fill))

lines.append("")
lines.append("%-12s %-13s %7s %17s" % ("seed region", "type", "cells", "mean distance"))
for (region, cell_type), (count, total) in sorted(seeded.items(), key=lambda item: order[item[0][0]]):
    lines.append("%-12s %-13s %7d %17.1f" % (region, cell_type, count, total / count))

report = "\n".join(lines) + "\n"
if os.environ.get("FLOORPLAN_OUT"):
    with open(os.environ["FLOORPLAN_OUT"], "w") as handle:
        handle.write(report)
else:
    print(report, end="")
if overfull:
    raise FloorplanError("floorplan: region above 70% full: " + ", ".join(overfull))
