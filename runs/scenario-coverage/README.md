# Line coverage of the top-level scenarios

Verilator line coverage (`--coverage-line`) was collected in the burst,
errors, retrain, silence, access, ref_reset and stall runs of commit 3ff8c68
(with the testbench and runner of tb/top, model/scenario.py and the then
uncommitted silence time-out default of 800 dp cycles in model/datapath.py
and rtl/builder/event_builder.v). The stall run with coverage was a second
full-length run of that scenario, and it gave the same result as the run of
runs/scenario-stall. The data were merged with `verilator_coverage --write`
and annotated with `--annotate-min 1 --annotate-all`, which is what
`run_top.py --coverage` does. Together the seven runs hit 96.3 % of the
annotated RTL lines (3,297 of 3,423) against the target of 90 %. The stall
run alone reached 94.8 %. The steady and ref_loss runs were built without
coverage and are not included, and the runs on later commits are not merged
with these, because their RTL differs.

## Count

Two faults in the counting of run_top.py were found on the way and fixed.
verilator_coverage writes counts of a million or more with seven digits, and
the pattern took exactly six, so the busiest lines fell out of both the hits
and the total. It also leaves files in which every line was hit out of the
annotation unless `--annotate-all` is given. Under the former count five of
the first six runs alone stayed between 88.4 % and 89.5 %, and
`run_top.py --coverage` failed them on the target. The figures before and
after the fixes, on the merged data of those six runs, are given in the table
below.

| Count | Lines hit | Lines | Share |
|---|---|---|---|
| Six-digit pattern, files with misses only | 1,535 | 1,816 | 84.5 % |
| Any count, files with misses only | 2,558 | 2,784 | 91.9 % |
| Any count, every file | 3,140 | 3,366 | 93.3 % |
| Any count, every file, stall run added | 3,297 | 3,423 | 96.3 % |

## Share by unit

The share by unit folder over the seven runs is given in the table below.

| Unit | Lines hit | Lines | Share |
|---|---|---|---|
| builder | 486 | 493 | 98.6 % |
| control | 420 | 456 | 92.1 % |
| correct | 406 | 431 | 94.2 % |
| estimate | 456 | 470 | 97.0 % |
| link | 714 | 718 | 99.4 % |
| output | 753 | 793 | 95.0 % |
| top | 62 | 62 | 100.0 % |
| Total | 3,297 | 3,423 | 96.3 % |

## Lines not hit

The 126 lines not hit are listed by unit in the table below, by source line
number at commit 3ff8c68. In output_hyperram they are the steps of the read
phase after training (the phase never had to move) and the read time-out and
stray-word paths, in control_regs the bridge time-out and the upper entries of
the counter fold, in correct_group the counter clear and the offset capture
sequence, and in the register read multiplexers the registers that no
scenario reads.

| Unit | File | Lines | Line numbers |
|---|---|---|---|
| builder | builder_key_lane.v | 1 | 184 |
| builder | event_builder.v | 6 | 61, 249, 250, 258, 259, 260 |
| control | control_bridge_dp.v | 2 | 101, 102 |
| control | control_ref_monitor.v | 8 | 233, 234, 249, 250, 251, 252, 253, 254 |
| control | control_regs.v | 26 | 158, 159, 160, 161, 162, 163, 171, 179, 180, 181, 182, 183, 184, 191, 192, 219, 233, 234, 286, 287, 290, 291, 292, 293, 294, 295 |
| correct | correct_group.v | 25 | 449, 820, 821, 822, 823, 824, 871, 872, 873, 875, 1006, 1007, 1008, 1009, 1087, 1088, 1089, 1090, 1093, 1094, 1095, 1098, 1099, 1101, 1102 |
| estimate | completion.v | 3 | 120, 121, 157 |
| estimate | estimate_fifo.v | 1 | 74 |
| estimate | estimator.v | 3 | 50, 51, 53 |
| estimate | estimator_lane.v | 2 | 204, 389 |
| estimate | pce.v | 5 | 52, 54, 175, 179, 309 |
| link | link_counters.v | 2 | 160, 161 |
| link | link_frame.v | 1 | 286 |
| link | tile_rx.v | 1 | 377 |
| output | output_hyperram.v | 32 | 173, 176, 177, 178, 179, 308, 309, 310, 311, 312, 328, 330, 331, 332, 333, 334, 335, 336, 337, 338, 339, 446, 447, 448, 449, 450, 477, 478, 479, 480, 481, 493 |
| output | output_spill.v | 2 | 291, 292 |
| output | output_unit.v | 6 | 173, 174, 460, 634, 642, 646 |

## Not checked

The coverage of the reference loss at full length and of the netlist are not
in these figures. Branch, toggle and expression coverage were not collected.

## Run on commit 8dec0ab

The sixteen release scenarios ran with line coverage on the RTL of commit
8dec0ab, from a clean tree of commit edb456d, with `make test-top-coverage
TOP_PARALLEL=9`. Every scenario passed (stall in 3,980 s), and the merged
runs hit 97.5 % of the annotated RTL lines (3,609 of 3,702). The files below
100 % are given in the table below.

| File | Lines hit | Lines | Share |
|---|---|---|---|
| builder_key_lane.v | 114 | 115 | 99.1% |
| clock_reset.v | 21 | 22 | 95.5% |
| completion.v | 38 | 41 | 92.7% |
| control_bridge_dp.v | 40 | 42 | 95.2% |
| control_ref_monitor.v | 139 | 148 | 93.9% |
| control_regs.v | 162 | 188 | 86.2% |
| correct_group.v | 481 | 497 | 96.8% |
| estimate_fifo.v | 47 | 48 | 97.9% |
| estimator.v | 42 | 45 | 93.3% |
| estimator_lane.v | 212 | 214 | 99.1% |
| event_builder.v | 45 | 51 | 88.2% |
| link_counters.v | 76 | 78 | 97.4% |
| link_frame.v | 155 | 156 | 99.4% |
| output_hyperram.v | 274 | 281 | 97.5% |
| output_spill.v | 171 | 173 | 98.8% |
| output_unit.v | 103 | 108 | 95.4% |
| pce.v | 134 | 139 | 96.4% |
| tile_rx.v | 74 | 75 | 98.7% |

The register block is lowest (86.2 %). The lines not hit in this run were
not read one by one, and the runs of later commits are not merged with
these.
