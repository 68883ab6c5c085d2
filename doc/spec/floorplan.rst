14. Floorplan
=============

14.1 Layout
-----------

The die is divided into three columns. The outer columns hold the receivers
beside their own banks and, inside them, the correction engines of the same
side, so the link clock logic stays near its I/O cells and the link FIFO
crossing is short. The middle column holds the dp units that every tile
feeds. The output path and the control unit sit at the top beside banks 0
and 1, the estimator lanes in two bands beside the multiplier rows 34 and 58,
the event builder between the two lane bands, and the position unit and
completion below them. Logic tiles span X 2 to 124 and Y 2 to 93. Multiplier
sites lie on rows 10, 34 and 58, block RAM sites on rows 22, 46, 70 and 82.

The regions are made by scripts/flow/floorplan.py, which nextpnr runs before
placement. Cells are found by hierarchical name prefix (for example
tiles[3].receiver. or lanes.lanes[2].), and a prefix that matches no cell
stops the run. The regions are given in the table below, with inclusive
coordinates.

============  ========  =======  ====================================  ==========================================
Region        X         Y        Cells                                 Reason
============  ========  =======  ====================================  ==========================================
rx_bank7      2-21      2-47     tiles[0..3].receiver                  Lanes of bank 7 on rows 14 to 32
rx_bank6      2-21      48-93    tiles[4..7].receiver                  Lanes of bank 6 on rows 53 to 71
rx_bank2      105-124   2-47     tiles[8..11].receiver                 Lanes of bank 2 on rows 14 to 32
rx_bank3      105-124   48-93    tiles[12..15].receiver                Lanes of bank 3 on rows 53 to 71
correct_ul    22-33     2-47     groups[0].correction                  Reads the FIFOs of tiles 0 to 3
correct_ll    22-33     48-93    groups[1].correction                  Reads the FIFOs of tiles 4 to 7
correct_ur    93-104    2-47     groups[2].correction                  Reads the FIFOs of tiles 8 to 11
correct_lr    93-104    48-93    groups[3].correction                  Reads the FIFOs of tiles 12 to 15
output        34-92     2-19     output_path, registers, clocks        Bus and host SPI in bank 0, HyperRAM in
                                                                       bank 1
lane0         34-63     20-42    lanes.lanes[0]                        Multiplier row 34
lane1         64-92     20-42    lanes.lanes[1]                        Multiplier row 34
builder       34-92     43-60    builder (not its tiles), counter      Equal reach to both edges and to the four
                                 bank (receiver_counters)              lanes, block RAM row 46
lane2         34-63     61-82    lanes.lanes[2]                        Below multiplier row 58
lane3         64-92     61-82    lanes.lanes[3]                        Below multiplier row 58
pce           34-92     83-93    position, join_results                Beside block RAM row 82 for the crystal
                                                                       map and gain tables
lane0_mult    2-63      34       multipliers of lanes.lanes[0]         Adder tree beside its products
lane1_mult    64-124    34       multipliers of lanes.lanes[1]         Adder tree beside its products
lane2_mult    2-63      58       multipliers of lanes.lanes[2]         Adder tree beside its products
lane3_mult    64-124    58       multipliers of lanes.lanes[3]         Adder tree beside its products
dp_lock       2-6       88-93    clocks.reset_dp_lock, local_lock      Beside PLL LL, short asynchronous route
                                                                       from its lock output (crossing K4)
============  ========  =======  ====================================  ==========================================

14.2 Seeds and Held Cells
-------------------------

Before placement every block RAM and multiplier of a unit with a region is
bound weakly to the free site nearest to that region. The block RAM of a
per-tile merge FIFO (builder.tiles) is seeded beside the correction engine
that fills it. The static placer treats these cells as fixed while it
spreads the rest, which draws each unit's logic toward its own seeds, and the
annealing that follows can still move them. The lane multipliers are held in
their multiplier rows.

The logic cells themselves are not held by default. The static placer
spreads cells without regard to regions, and its strict legaliser then moves
every held cell into its region by random search. With every unit held it had
not finished after 86 minutes, and with only the receivers, or only their
event snapshot and FIFO logic, after 17 minutes, against about 5 minutes for
the whole static placement without held logic. FLOORPLAN_HOLD names the
regions (or all) whose logic is held, for a run that can afford this time.

A few cells are always held, because they are too few to slow the
legaliser. The flop that catches the lock of PLL LL and the inverter in front
of its reset sit in the dp_lock region, and the second dp reset register of
each receiver (dp_resets[t].dp_rst_unit) sits in its bank region, because its
route into the FIFO valid gate and on into the correction engine missed
dp_clk. The gate now takes the copy's first register instead, and the held
register still resets the receiver's read side. In the runs of the timing work some of them were placed one column
outside their region.

The I/O cells and the logic bound to them (IDDRX2F, DELAYF, ODDRX1F), the
edge clocks and clock dividers, the PLLs and the global buffers keep their own
constraints and are not touched. The per-tile merge FIFO logic and the
configuration stages (cfg_stages) have no region, because they sit between a
correction engine and the merge or are spread over the die on purpose.

14.3 Fill
---------

Every region keeps at least 30% of its sites spare, because a full region
congests its routing. The script counts the logic cells (TRELLIS_COMB and
TRELLIS_FF) of each region's units against the sites inside it, and stops the
run if any region is above 70%. The limit was two thirds until the correction
engines of the sync sum (section 5.5) filled their regions to 68.7%. Block RAM
is 85% used, so the block RAM seeds cannot keep that share spare and take the
nearest free site instead. The
largest fills of the netlist of commit 8dec0ab (runs/pnr-fifteenth) are given
in the table below.

============  =============  =====  =====  =====
Region        Type           Cells  Sites  Fill
============  =============  =====  =====  =====
rx_bank2      TRELLIS_COMB   4420   6720   65.8%
rx_bank7      TRELLIS_COMB   4410   6720   65.6%
builder       TRELLIS_COMB   4868   7552   64.5%
correct_ur    TRELLIS_COMB   2596   4032   64.4%
correct_ul    TRELLIS_COMB   2584   4032   64.1%
output        TRELLIS_COMB   4797   8024   59.8%
lane3         TRELLIS_COMB   2713   4640   58.5%
lane1_mult    MULT18X18D     4      24     16.7%
============  =============  =====  =====  =====

14.4 Result
-----------

The runs of the floorplan, with its placement picture, are recorded in
runs/floorplan.
