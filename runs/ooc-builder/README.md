# Event Builder, Out-of-Context Timing

## 1. Setup

The event builder is placed and routed alone on the LFE5U-85F-8BG756 with
nextpnr-ecp5 in out-of-context mode, static placer, at a target of 166 MHz,
which leaves a third of margin over the 125 MHz dp clock for the full device.
The run is repeated by `runs/ooc-builder/ooc.sh BUILD SEED` from the
repository root. It synthesizes with `synth_ecp5 -nowidelut` and exits with
the status of nextpnr, so a missed target fails.

## 2. Result

The unit meets the 166 MHz target on seeds 1 and 2 and misses it on seed 3
(section 7). The figures of the final netlist are given in the table below.
Logic cells are the TRELLIS_COMB count of nextpnr, which counts each LUT4 and
each half of a CCU2C. The netlist is the same for every seed.

| Seed | Fmax (MHz) | Target | Logic cells | FFs | EBR | LUT RAM cells |
|------|------------|--------|-------------|-----|-----|---------------|
| 1    | 171.61     | 166    | 9,093       | 10,029 | 64 | 56 |
| 2    | 174.67     | 166    | 9,093       | 10,029 | 64 | 56 |
| 3    | 155.26     | 166    | 9,093       | 10,029 | 64 | 56 |

Hold was not checked, and the ports were not timed against the units that
drive them.

## 3. Iterations

The first synthesizable version reached 94.2 MHz. Its critical path ran from
the release point through a 28-bit compare, the drain decision and the pop of
the head queue into 70 flip-flops:

```
Info:   clk-to-q  0.40  0.40 Source merge.release_point_TRELLIS_FF_Q_2.Q
Info:    routing  1.99  2.39 Net release_point[2] (96,37) -> (82,26)
...
Info:    routing  0.84 10.62 Net tiles[4].queue.pop_now
```

Each later run fixed the worst group of endpoints, found from the
per-endpoint arrival times of `--detailed-timing-report`. The runs are given
in the table below (seed 1).

| Run | Change | Fmax (MHz) | Logic cells | FFs |
|-----|--------|------------|-------------|-----|
| 1   | First synthesizable unit | 94.2 | 16,272 | 15,771 |
| 2   | Registered rejoin compare, counters in a shared LUT RAM store, three compares per stage-1 pair, window subtraction one stage ahead, no collision logic on the FIFO EBR | 124.0 | 12,482 | 11,435 |
| 3   | Merge phase copied into every tile, registered free index | 122.8 | 12,514 | 11,595 |
| 4   | Registered silence restart, activity flag kept twice | 136.5 | 12,330 | 11,611 |
| 5   | Leaf copies beside the tree, release point and pop sent as registers | 126.6 | 12,533 | 12,714 |
| 6   | Drain once per round, lane buffer read registered twice, header push registered, no activity check in the decision | 146.8 | 12,269 | 13,243 |
| 7   | Final compare made in stage 3, release point copies XOR the tile number | 125.9 | 12,418 | 13,251 |
| 8   | Rejoin chosen in phase 1 from a compare without a zero test, registered row address | 158.6 | 12,398 | 13,400 |
| 9   | Final pick registered in stage 3 | 157.5 | 12,575 | 13,397 |
| 10  | Stage-1 select moved into stage 2, reverted | 147.5 | 12,562 | 13,670 |
| 11  | FIFO read data registered twice, silence counted down | 156.9 | 12,257 | 15,168 |
| 12  | Counter sweep selected in two steps | 94.0 | 13,014 | 15,225 |
| 13  | Index arithmetic removed from the counter sweep | 137.4 | 12,323 | 15,225 |
| 14  | Permission to decide registered in phase 2 with the room | 165.4 | 12,360 | 15,225 |
| 15  | Stage-1 select built twice, reverted | 161.2 | 12,326 | 15,225 |
| 16  | Entry words written straight into the EBR, one read register per FIFO, read data zero unless moved and selected by an OR | 133.3 | 11,658 | 12,440 |
| 17  | Leaf shows the state after the pop, one compare per stage-1 pair, leaf copies removed | 142.5 | 11,065 | 11,352 |
| 18  | Read data cleared by the EBR reset pin, prefetch in phase 0 only, lane buffer read registered once, key-time adders shared (seed 2) | 137.7 | 10,868 | 10,412 |
| 19  | Read data cleared by registered flags, header written in the closing cycle, three-bit pending counters | 155.6 | 10,841 | 10,239 |
| 20  | Last time compared when an entry starts, top of word 0 taken from the decision registers | 152.0 | 10,657 | 9,699 |

Two runs went backwards for the same reason. Yosys merges flip-flops that have
the same inputs, so the per-tile copies of the release point (run 5) and of
the merge phase collapsed into one register again, and run 7 could only make
four of the 28 bits differ. Copies that must stay separate are now stored
inverted (pop, activity flag) or count from the tile number (phase, four
copies). The release point compare was instead shortened to a single carry
chain. Run 12 showed that `lost_pending[5*sweep +: 5]` had been built as three
MULT18X18D since run 2, and slowed the sweep to 94 MHz once the select was
split. The selects now index wire arrays.

Run 13 reached 159.0 MHz on seed 2, and run 15 reached 160.9 MHz on seed 2,
so the spread between seeds is as large as most single changes after run 8.

## 4. Not Done at Run 15

The 166 MHz target was not met at run 15. Seed 3 also failed on the register
read into cfg_rdata (6.19 ns) through the counter store. Only three seeds were
run on that netlist, and hold was not checked. How the paths from the ports
(cfg_addr, key_ready, hit_wdata) fare against the units that drive them is
known only from the full-device run.

## 5. Area Reduction

The unit was reduced from 12,360 logic cells and 15,225 flip-flops to the
figures in the table below, with its ports and the function of the
specification unchanged. Runs 16 to 20 of the iteration table record the
steps. The testbench runs of `tb/builder/run_tests.sh` give the same merge,
throughput and burst rates as before, and every planted fault of
`tb/builder/plant_bugs.sh` is still caught.

| Version | Seed | Fmax (MHz) | Logic cells | FFs | EBR | LUT RAM cells |
|---------|------|------------|-------------|-----|-----|---------------|
| Before  | 1    | 165.40     | 12,360      | 15,225 | 60 | 97 |
| Before  | 2    | 160.90     | 12,360      | 15,225 | 60 | 97 |
| Before  | 3    | 159.44     | 12,360      | 15,225 | 60 | 97 |
| After   | 1    | 151.98     | 10,657      | 9,699  | 60 | 97 |
| After   | 2    | 156.81     | 10,657      | 9,699  | 60 | 97 |
| After   | 3    | 154.99     | 10,657      | 9,699  | 60 | 97 |

Most of the flip-flops were pipeline copies. The write register of each tile
(117 flip-flops) went, because the EBR write port is already registered. The
second read register of each FIFO went, and the read data of a tile is now
zero unless it holds a row of the moved entry or a prefetched top, so the
merge selects the moved tile with an OR of four-tile groups instead of
8:1 and 2:1 multiplexers. The leaf copies beside the tree (1,088) went, and
a popping tile now shows its next head on its own leaf, so each stage-1 pair
needs one compare instead of three. The per-tile copy of the entry time
(448) went, because the time is compared with the last time when the entry
starts. The header register of the window, the lane buffer copy and the
top pipeline of the mover went as well.

Run 16 showed that one register per FIFO is enough only when it sits beside
its EBR. The placer put it near the merge, and the EBR output delay alone
took most of the period:

```
Info:   clk-to-q  4.26  4.26 Source tiles[12].queue.top_mem.0.0.DOB11
Info:    routing  3.24  7.50 Net tiles[12].queue.top_rd[29] (37,46) -> (98,36)
```

Run 18 cleared the read data through the EBR reset pin, which left the
fetch decision driving a pin across the die (7.26 ns). Run 19 clears the
read register from registered flags instead, and from then on the slowest
paths are the stage-1 compares fed by the leaf multiplexer in the tile:

```
Info:   clk-to-q  0.40  0.40 Source tiles[1].queue.head_valid_TRELLIS_FF_Q.Q
Info:    routing  1.52  3.10 Net tiles[0].queue.rejoin_inc_LUT4_C_Z[1] (92,56) -> (103,59)
Info:    routing  1.03  6.28 Net merge.pairs[0].pick_right (105,60) -> (97,56)
Info:      setup  0.00  6.58 Source merge.level1[0]_TRELLIS_FF_Q_3.DI
```

The flip-flop target (10,000) is met. The logic-cell target (8,000) is not
met, at 10,657. The merge fell from about 3,600 cells to about 1,700, but
the sixteen tile queues still take about 300 cells each, in their index
counters, silence counter, release-point compare, last-time compare, head
queue and leaf multiplexer. The next step would move this per-tile state into
LUT RAM served by one shared datapath. Fmax fell from
159 to 165 MHz to 152 to 157 MHz, which still clears 150 MHz but leaves less
than the third of margin over 125 MHz that the full device takes back. Hold
was not checked, and ports were not timed against their drivers.

## 6. Second Area Reduction

The unit was reduced a second time, again with its ports and the function of
the specification unchanged. Runs 21 to 31 of the table below record the
steps on seed 1 unless a seed is named. Every step was followed by the
sixteen runs of `tb/builder/run_tests.sh`, which give the same merge,
throughput and burst rates as before. The six planted faults of
`tb/builder/plant_bugs.sh` were caught on the netlists of runs 21 (key lane
only), 25, 29 and 31, and the top-level short and resets scenarios passed on
runs 29 and 31.

| Run | Change | Fmax (MHz) | Logic cells | FFs | EBR | LUT RAM cells |
|-----|--------|------------|-------------|-----|-----|---------------|
| 20  | Start of this round | 151.98 | 10,657 | 9,699 | 60 | 97 |
| 21  | Key lane holds one buffer row, silence counters in one swept LUT RAM, two-word head ring, reach test taken from the window's since | 141.30 | 8,793 | 7,754 | 60 | 101 |
| 22  | Head and next registers restored, one counter store whose reads hold the sweep | 142.55 | 9,203 | 7,722 | 60 | 85 |
| 23  | Silence expiry registered, header queue in block RAM | 149.28 | 9,064 | 7,612 | 64 | 56 |
| 24  | Read data ORed over all sixteen tiles into the token register | 143.25 | 8,987 | 7,175 | 64 | 56 |
| 25  | Slot index moved on after the last word with the commit index as its copy, lane staged flag registered | 147.34 | 8,720 | 7,035 | 64 | 56 |
| 26  | Last-time compare removed, free index no longer registered | 150.88 | 8,293 | 6,411 | 64 | 56 |
| 27  | Lane end-of-hit and pixel-9 flags registered | 128.17 | 8,334 | 6,419 | 64 | 56 |
| 28  | End-of-hit flag for a single-pixel hit written into row 0 of the lane buffer (seed 2) | 142.63 | 8,276 | 6,419 | 64 | 56 |
| 29  | Full-event flag registered in the window | 149.43 | 8,296 | 6,420 | 64 | 56 |
| 30  | Own pop copy for the leaf multiplexer of each tile | 137.82 | 8,348 | 6,436 | 64 | 56 |
| 31  | Lane rows 1 and 2 requested from registers, not from the take | 151.24 | 8,330 | 6,436 | 64 | 56 |

Most of the saving came from state that was kept twice or not at all needed.
Each key lane copied a whole hit (532 flip-flops) before sending it and
selected its key time from 256 bits. It now reads the buffer one row at a
time, keeps one 96-bit row and selects from six fields. The sixteen 16-bit
silence counters became one LUT RAM that a subtractor visits once every 16
cycles, so a time-out now acts 4 to 34 cycles after the register value
instead of 3. The 28-bit last-time register and compare of each tile went,
because a committed entry always keeps the FIFO from being empty for several
cycles, and that condition already reloads the silence counter. The slot
index of the write side now moves on after the last word, so it addresses
every word of an entry and the commit index is a one-cycle copy of it. The
counter store is one LUT RAM instead of two, and a register read holds the
sweep for its cycle. The header queue moved into four EBR. The group
registers of the read-data OR (432 flip-flops) went, and the window takes
its reach test from the start-time difference it already forms.

Three steps lost speed and were repaired. The head ring of run 21 removed
the input multiplexer of the head register, but its leaf select depended on
the queue fill and added a LUT level to the stage-1 compare, so run 22
restored the head and next registers. The silence expiry and the lane read
pointer each reached a block RAM pin or a fan-out through several LUT levels,
and were registered in runs 23 to 27. Run 27 computed the end-of-hit flag from
the buffer output, whose clock-to-output delay alone takes most of a cycle:

```
Info:   clk-to-q  4.26  4.26 Source lanes[1].lane.buffer.0.1.DOB17
Info:    routing  1.75  7.17 Net lanes[1].lane.mask_done_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D[2]
Info: Max frequency for clock 'clk': 128.17 MHz (FAIL at 166.00 MHz)
```

Run 28 writes that flag into row 0 from the window instead. Its seed 2 then
failed on the header push, which reached the write enable of the header EBR
through the full-event compare, and run 29 registers that compare. Run 29
reached 157.08 MHz on seed 2 but 149.43 MHz on seed 1, in the stage-1
compare. Run 30 gave the leaf multiplexer its own pop register and exposed
the lane read address once more (take to row address, 7.26 ns). Run 31 asks
for rows 1 and 2 from registered conditions, which leaves only the end of a
slot on that path, and the stage-1 compare is again the slowest path:

```
Info:   clk-to-q  0.40  0.40 Source tiles[4].queue.rejoin_inc_TRELLIS_FF_Q.Q
Info:    routing  1.18  2.83 Net tiles[4].queue.next_valid_LUT4_C_Z[0]
Info:    routing  1.18  6.31 Net merge.pairs[2].pick_right
Info: Max frequency for clock 'clk': 151.24 MHz (FAIL at 166.00 MHz)
```

The final figures are given in the table below.

| Version | Seed | Fmax (MHz) | Logic cells | FFs | EBR | LUT RAM cells |
|---------|------|------------|-------------|-----|-----|---------------|
| Before  | 1    | 151.98     | 10,657      | 9,699 | 60 | 97 |
| Before  | 2    | 156.81     | 10,657      | 9,699 | 60 | 97 |
| After   | 1    | 151.24     | 8,330       | 6,436 | 64 | 56 |
| After   | 2    | 155.42     | 8,330       | 6,436 | 64 | 56 |

The flip-flop target of 6,500 is met. The logic-cell target of 5,500 is not
met, at 8,330. The sixteen tile queues still take about 230 logic cells
each, in their index counters, room subtraction, rejoin compare, read
addresses and the head and leaf multiplexers, and the merge about 1,400, of
which about 580 form the read-data OR. Nextpnr counts about 700 cells more
than the LUT4, CCU2C and LUT RAM cells of Yosys, mostly at the ends of the
170 carry chains. Reaching 5,500 needs the per-tile read side behind one
shared datapath, which changes the round timing of the merge. The header
queue adds four EBR to the budget (64 in the unit). Hold was not checked, and
ports were not timed against their drivers.

## 7. Margin of a Third

The unit was brought from 151.24, 155.42 and 152.79 MHz on seeds 1, 2 and 3
to the figures of the last table below, with its ports, the event grouping
and every output value of the specification unchanged. Seeds 1 and 2 meet
the 166 MHz target and seed 3 does not. Every step was followed by the runs
of `tb/builder/run_tests.sh`. The rates they measure are given in the table
below, in tile hits and keys per 100 dp cycles.

| Run        | Before, hits | Before, keys | After, hits | After, keys |
|------------|--------------|--------------|-------------|-------------|
| merge      | 22.83        | 4.96         | 22.83       | 4.95        |
| throughput | 21.80        | 348.75       | 21.79       | 348.71      |
| burst      | 13.30        | 169.81       | 13.29       | 169.78      |

The extra latency is two cycles in the moving of a hit, one in the header
write, one in the serializer after a hit whose last valid pixel is pixel 9
or lower, and one round before a prefetched top joins an empty head queue.
The event counters and the silence time-out act one cycle later.
Runs 32 to 43 used a copy of `ooc.sh` that adds nextpnr's placement dump
before routing and changes nothing else. The failing endpoints of each run
were read from the arrival times that `--detailed-timing-report` writes for
every register input.

### 7.1 Merge

The slowest path of every seed at the start ran from a tile's head
registers through its leaf multiplexer, the 29-bit stage-1 compare and the
stage-1 select back into the tile:

```
Info:   clk-to-q  0.40  0.40 Source tiles[4].queue.rejoin_inc_TRELLIS_FF_Q.Q
Info:    routing  1.18  2.83 Net tiles[4].queue.next_valid_LUT4_C_Z[0] (73,41) -> (63,42)
Info:    routing  1.18  6.31 Net merge.pairs[2].pick_right (65,44) -> (73,41)
Info:      setup  0.00  6.61 Source merge.level1[2]_TRELLIS_FF_Q_2.DI
ERROR: Max frequency for clock 'clk': 151.24 MHz (FAIL at 166.00 MHz)
```

Each pair now makes its three possible compares in phase 3 of the round
before (head against head, and each head against the other tile's next
head), and the pop of phase 0 selects one. No head changes between the two
cycles except by the pop, and a tile no longer goes inactive at the end of
phase 3, so the selected result is the compare of the phase 0 leaves. The
testbench checks that equality for every pair in every round. The 16 extra
compares cost about 600 logic cells. The final pick lost its inverted copy,
whose inverter added a LUT and a route, and it now asks whether the high
winner beats both low nodes, which takes the low pick off its path.

### 7.2 Block RAM outputs

Once the merge was short, most runs failed on a path out of a block RAM,
whose clock-to-output time is 4.10 to 4.26 ns, into a register placed far
away. The placer spreads the three EBR of one tile or one lane along an EBR
row (tile 8 of run 35 at x = 24, 37 and 107), and the first register after
an EBR stays with the logic that it feeds:

```
Info:   clk-to-q  4.26  4.26 Source tiles[8].queue.top_mem.0.0.DOB7
Info:    routing  3.03  7.29 Net tiles[8].queue.top_rd[25] (37,46) -> (89,55)
Info:      setup  0.00  7.29 Source tiles[8].queue.read_data_TRELLIS_FF_Q_10.M
ERROR: Max frequency for clock 'clk': 137.12 MHz (FAIL at 166.00 MHz)
```

The read data of each tile is now registered twice. The first register has
no control input and one load, and the second clears the data and crosses
the die. The read-data OR is registered once per group of four tiles, which
also let seed 2 of run 33 route: that run still had 22,000 overused wires
after 7 minutes of routing and was stopped. The lane buffer output is copied
once beside its EBR, the header queue write is registered, and the header
level counts from that write. In run 42 the first register of the top EBR
still fed the head queue as well, and seed 2 failed at 130.96 MHz with the
top EBR of four tiles placed up to 71 columns from it. Run 43 takes the
prefetched top from the second register into a staged top, which joins the
head queue at the end of phase 0, so the leaves still change only by the
pop between phase 3 and phase 0.

### 7.3 Control paths

The other failures were short logic paths that reached a far register or an
EBR pin. The silence counters are read in one cycle and written back in the
next. The room of a tile is formed from a registered free index and tests
the top bits of the used count instead of a second carry chain. The rejoin
compare is made a cycle ahead on the time of the merge's last release, which
removed the release-point register of every tile, and a tile whose head
changes at the end of phase 0 skips its drain step of that round. The fetch
conditions are registered in phase 3, when they already hold their phase 0
values. The lane keeps its row end, pixel-4, slot-end and hit-count
conditions, its next read slot and its slot count in registers, and the FIFO
level forms both neighbours ahead, so a ready input only selects. The event
counters step from registered flags, and the window registers its first-row
flag. The testbench checks the stage-1 select, the fetch, the staged top, the
rejoin compare and the lane registers against the conditions they stand for,
and each of these checks was seen to fail on a planted fault.

### 7.4 Runs

The runs are given in the table below, with the seeds that were run.

| Run | Change | Fmax (MHz) by seed | Logic cells | FFs |
|-----|--------|--------------------|-------------|-----|
| 31  | Start of this round | 1: 151.24, 2: 155.42, 3: 152.79 | 8,330 | 6,436 |
| 32  | Stage-1 compares in phase 3 for every pop, no leave in phase 3, silence default 800 cycles | 1: 139.28 | 8,967 | 6,460 |
| 33  | One final pick register, header write registered | 1: 156.37, 2: stopped | 8,930 | 6,575 |
| 34  | Read-data OR registered per group of four tiles | 1: 149.86, 2: 153.05, 3: 160.10 | 8,927 | 7,012 |
| 35  | Silence visit over two cycles, registered free index, rejoin compare a cycle ahead, lane flags | 1: 137.12, 2: 173.73, 3: 142.39 | 9,815 | 7,637 |
| 36  | Rejoin compare on the last release time, second read register per tile | 1: 166.89, 3: 150.99 | 8,970 | 8,974 |
| 37  | Lane buffer copy, fetch conditions in phase 3, FIFO level neighbours | 1: 161.47, 2: 171.03, 3: 156.89 | 8,983 | 9,410 |
| 38  | High winner against both low nodes, header level at the write, first-row flag | 1: 165.62, 3: 163.03 | 9,002 | 9,411 |
| 39  | Event counters from registered flags | 2: 146.22, 3: 165.67 | 9,004 | 9,413 |
| 40  | First read register without control input | 1: 168.58, 3: 164.55 | 9,004 | 9,445 |
| 41  | Lane slot end, pixel-4 flag and slot count in registers | 2: 173.91, 3: 158.00 | 9,113 | 9,485 |
| 42  | Room test on the top bits of the used count | 1: 175.01, 2: 130.96, 3: 178.92 | 8,987 | 9,485 |
| 43  | Prefetched top staged from the second read register | 1: 171.61, 2: 174.67, 3: 155.26 | 9,093 | 10,029 |

Run 35 added about 900 logic cells, because the rejoin compare selected the
release point and the head per tile before its subtraction, and run 36 took
both selects out. The seeds spread widely on one netlist: run 42 reached
178.92 MHz on seed 3 and 130.96 MHz on seed 2, and run 43 the reverse order.
Run 42 was run with `ooc.sh` itself on all three seeds.

### 7.5 Result

The final netlist (run 43) gives the figures below with `runs/ooc-builder/ooc.sh`.

| Seed | Before (MHz) | After (MHz) | Target | Logic cells | FFs | EBR | LUT RAM cells |
|------|--------------|-------------|--------|-------------|-----|-----|---------------|
| 1    | 151.24       | 171.61      | 166    | 9,093       | 10,029 | 64  | 56            |
| 2    | 155.42       | 174.67      | 166    | 9,093       | 10,029 | 64  | 56            |
| 3    | 152.79       | 155.26      | 166    | 9,093       | 10,029 | 64  | 56            |

Before this round the unit took 8,330 logic cells, 6,436 FFs, 64 EBR and 56
LUT RAM cells.

Seed 3 misses the target on the read of one tile's top EBR, placed at x = 37
while its first read register sits at x = 80:

```
Info:   clk-to-q  4.26  4.26 Source tiles[4].queue.top_mem.0.0.DOB0
Info:    routing  2.18  6.44 Net tiles[4].queue.top_rd[18] (37,46) -> (80,45)
Info:      setup  0.00  6.44 Source tiles[4].queue.read_near_TRELLIS_FF_Q_76.M
ERROR: Max frequency for clock 'clk': 155.26 MHz (FAIL at 166.00 MHz)
```

The logic cells rose by 9.2 % and the flip-flops by 56 %, most of them in
the added read register of each tile (1,728), the group registers of the
read OR (432), the staged tops (528) and the lane copies (384).

### 7.6 Not done

The 166 MHz target is not met on seed 3. The only endpoints of that seed
that miss the 6.02 ns period are the first read registers of two tile EBR
(6.44 and 6.08 ns), and the slowest other path arrives at 5.92 ns, so the
logic keeps little margin too. What is left is where the placer puts an EBR
against its first read register. Every change of the netlist draws that
anew, so further changes were not tried for the sake of one seed.
Hold was not checked, the ports were not timed against the units that drive
them, and the full device was not placed and routed with this netlist.

## 8. Alignment Loss and Epoch Return

Two changes to the drain and rejoin logic of section 6.7 of the builder
specification were placed and routed again with the same script. Each tile
now registers its inactive flag in phase 3, so a tile that leaves at the end
of phase 0 is not drained in the round whose decision can still release its
head. The unit also has an epoch_valid input, a counter of its low cycles and
a 16-cycle flush register that reaches all sixteen tiles. The figures are
given in the table below.

| Netlist | Seed | Fmax (MHz) | Logic cells | FFs | EBR | LUT RAM cells |
|---------|------|------------|-------------|-----|-----|---------------|
| Before | 1 | 171.61 | 9,093 | 10,029 | 64 | 56 |
| Before | 2 | 174.67 | 9,093 | 10,029 | 64 | 56 |
| Phase 3 flag only | 1 | 175.62 | 9,156 | 10,045 | 64 | 56 |
| Phase 3 flag only | 2 | 181.52 | 9,156 | 10,045 | 64 | 56 |
| Both changes | 1 | 180.31 | 9,219 | 10,078 | 64 | 56 |
| Both changes | 2 | 181.62 | 9,219 | 10,078 | 64 | 56 |

On seed 1 the critical path lies outside the changed logic in both new
netlists, through the counter sweep with the phase 3 flag alone and from a
tile's top EBR to its first read register with both changes:

```
Info:   clk-to-q  4.26  4.26 Source tiles[9].queue.top_mem.0.0.DOB5
Info:      setup  0.00  5.55 Source tiles[9].queue.read_near_TRELLIS_FF_Q_72.M
```

The rise in Fmax therefore comes from placement. The critical paths of seed 2
were not read, seed 3 was not run again, and hold was not checked.

## 9. Four Seeds on Commit 8dec0ab

The builder of commit 8dec0ab, unchanged since section 8, was run with
`ooc.sh` on seeds 1 to 4. The figures are given in the table below.

| Seed | Fmax (MHz) | Logic cells | FFs | Worst path |
|------|------------|-------------|-----|------------|
| 1 | 177.75 | 9,226 | 10,078 | merge level 2 into pick_high |
| 2 | 169.41 | 9,226 | 10,078 | return_busy into the reset of a queue's need_timed |
| 3 | 156.13 | 9,226 | 10,078 | a queue's phase count into its rejoin step, 3.41 ns of route |
| 4 | 174.86 | 9,226 | 10,078 | merge level 2 into level 3 |

Seed 3 misses 166 MHz again. The cells of one tile queue were placed 76
columns apart:

```
Info:   clk-to-q  0.40  0.40 Source tiles[4].queue.phase_count_TRELLIS_FF_Q.Q
Info:    routing  3.41  3.81 Net tiles[4].queue.body_addr[0] (33,52) -> (109,54)
Info:      setup  0.29  6.41 Source tiles[4].queue.need_timed_TRELLIS_FF_Q.LSR
Info: 1.40 ns logic, 5.00 ns routing
```

On the full device the builder has its own region (specification, section
14.1), which this run does not apply. Hold was not checked.

## 10. Room Flop and Queue Control Copies

Three changes to the tile queue were placed and routed with `ooc.sh` on
seeds 1 to 4. hit_room now leaves the unit from its flop, which takes the
next-cycle reset of the engine's group (room_rst_next, builder specification,
section 6.5), instead of passing a gate on room_rst. The rejoin clears
need_timed a cycle later, from rejoin_inc, because the rejoin step reached
that flop's reset input across the unit on seeds 2 and 3 of section 9. The
flag is read only in row 1 of the next round, so no decision changes. The
block RAM addresses take a row register of their own, so the row of the
control logic no longer sits beside an EBR that the placer put far away.
The figures are given in the table below.

| Seed | Before (MHz) | After (MHz) | Target | Logic cells | FFs | Worst path after |
|------|--------------|-------------|--------|-------------|-----|------------------|
| 1 | 177.75 | 176.65 | 166 | 9,206 | 10,114 | top EBR of tile 0 into its first read register |
| 2 | 169.41 | 174.31 | 166 | 9,206 | 10,114 | merge level 1 into level 2 |
| 3 | 156.13 | 177.97 | 166 | 9,206 | 10,114 | top EBR of tile 7 into its first read register |
| 4 | 174.86 | 173.31 | 166 | 9,206 | 10,114 | merge level 2 into pick_high |

Every seed meets 166 MHz. Seed 3 ended as follows:

```
Info:   clk-to-q  4.26  4.26 Source tiles[7].queue.top_mem.0.0.DOB17
Info:    routing  1.36  5.62 Net tiles[7].queue.top_rd[35] (82,46) -> (82,51)
Info:      setup  0.00  5.62 Source tiles[7].queue.read_near_TRELLIS_FF_Q_107.M
```

With the room flop alone, the four seeds gave 176.09, 170.62, 159.31 and
165.43 MHz, seeds 3 and 4 on the rejoin step into the reset of need_timed.
With the need_timed change as well, seeds 3 and 4 gave 151.84 and
166.78 MHz, seed 3 on a row register placed 86 columns from its queue:

```
Info:   clk-to-q  0.40  0.40 Source tiles[14].queue.row_TRELLIS_FF_Q.Q
Info:    routing  3.82  4.22 Net tiles[14].queue.body_addr[0] (13,47) -> (99,44)
Info:      setup  0.29  6.59 Source tiles[14].queue.active_TRELLIS_FF_Q.LSR
```

A first version of the row copy sat in a shared always block and was merged
with row by Yosys (10,078 flip-flops, as before). With it, seed 1 gave
159.26 MHz on the top EBR of tile 9 against its first read register, 15
columns away, so the EBR placement still decides part of the margin. The
unit testbench runs of `tb/builder/run_tests.sh` pass on the final netlist.
Hold was not checked, and the ports were not timed against their drivers.
