# Netlist smoke test of the short scenario

The whole design of commit 3ff8c68 was synthesized with Yosys 0.69
(`scripts/flow/synth.sh`, `synth_ecp5 -nowidelut`), written as Verilog and
simulated under Verilator 5.046 with the short scenario, using
`python3 tb/top/run_top.py --scenario short --netlist --build BUILD --jobs 1
--time-limit 3000`. That is `make test-top-netlist` with one build job, and
the one-hour limit of the Verilator build in run_top.py was lifted for this
run by a wrapper outside the repository, because one job needs longer.

## Cause and fix

An earlier build from an older synthesis ran the short scenario but produced
no single. Yosys 0.69 declares DP16KD in ecp5/cells_sim.v as an empty black
box with ports and parameters only:

```
(* blackbox *)
module DP16KD(
```

All 177 block RAMs of the netlist (link FIFOs, merge FIFOs, TDC tables, lane
buffers, list-mode FIFO) therefore had undriven outputs, and no tile hit could
pass the first FIFO. The earlier failure was not run again without the model.

The netlist export now renames every DP16KD cell to a project model,
tb/top/netlist/dp16kd_model.v (`chtype -map DP16KD dp16kd_model` before
`write_verilog`), and checks that none is left. The model follows the block
RAM mapping of Yosys, which the synthesized design uses in six forms:

| Ports | Output reset | Cells |
|---|---|---|
| 36-bit write, 36-bit read | asynchronous, unused | 107 |
| 36-bit write, 36-bit read | synchronous | 2 |
| 9-bit, read before write, initialized | synchronous | 32 |
| 9-bit, read before write | asynchronous, unused | 20 |
| 18-bit, read before write | asynchronous, unused | 4 |
| 1-bit, read before write | asynchronous, unused | 12 |

tb/top/netlist/run_ram_check.py synthesizes eight memory shapes with 14 DP16KD
and compares each with its RTL under Icarus for 20,000 cycles:

```
run_ram_check: 14 DP16KD cells
run_ram_check: model PASS ram_check
run_ram_check: fault '36-bit halves swapped' caught (FAIL ram_check)
run_ram_check: fault 'write-through read as old data' caught (FAIL ram_check)
run_ram_check: fault 'byte enables ignored' caught (FAIL ram_check)
run_ram_check: PASS
```

The same check also passed under Verilator (43,531 results compared over
5,000 cycles). Two smaller points were found on the way. cells_sim.v includes
its flip-flop and I/O files twice, which Verilator accepts with a warning and
Icarus refuses, so an Icarus build of a netlist defines NO_INCLUDES. vvp
buffers its output when it writes to a file, and a run stopped by its time
limit then leaves an empty log, so the long runs were made under
`stdbuf -oL`.

## Results

The netlist passed the short scenario:

```
tb_top: all receivers aligned at 89.60 us
tb_top: 116 counters compared
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
tb_checker: latency from last hit to bus, mean 5.29 us, max 5.63 us over 6 singles
tb_top: PASS short, 6 singles
- Verilator: $finish at 1ms; walltime 614.858 s; speed 2.307 us/s
```

The table below compares the earlier build with this one.

| Item | Earlier build | This run |
|---|---|---|
| DP16KD model | none (empty black box) | dp16kd_model.v |
| Singles received | 0 | 6 of 6, 0 mismatches |
| Counters compared | not recorded | 116, all equal |
| Synthesis | not recorded | 6 minutes |
| Netlist export | not recorded | 7 s, 49.4 MB of Verilog |
| Verilator build | 60 minutes on two cores | 6 minutes of Verilator and 58 minutes of C++ on one core |
| Simulation | 7.5 minutes | 615 s |

## Not checked

Only the short scenario was run on the netlist. The netlist was simulated
without timing, so it shows the synthesized logic and not the routed delays.
The block RAM model follows Yosys's assumptions about DP16KD, which the RAM
check compares with the RTL, not with the silicon. Collisions between the two
ports of one block are left out of the RAM check where the RTL leaves their
outcome open. The model check was run on its own before this run, and
netlist_sources() in run_top.py runs it before every later export. The
one-hour build limit of run_top.py is too short for a build with one job.

## Run on commit cb7b04d

`python3 tb/top/run_top.py --scenario short --netlist --jobs 4 --build BUILD`
was run on commit cb7b04d from a clean tree, which is `make test-top-netlist`
with four build jobs. Synthesis and the netlist export took about 13 minutes,
the Verilator build 1,609 s of wall time (425.9 s of CPU on 4 threads, 4.66 GB
allocated), inside the one-hour limit of run_top.py, and the simulation 601 s.
It passed:

```
tb_top: 116 counters compared
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
run_top: short          netlist   PASS (exit 0, verdict PASS, 601 s)
```

The HyperRAM training rule of commit fe5e88b and the later RTL were not
simulated as a netlist in this run (see the run on commit 95150c3 below).

## Run on commit 95150c3

The same command on commit 95150c3, with the training rule and the timing
changes, passed. The Verilator build took 1,493 s of wall time (363.1 s of
CPU on 4 threads, 4.74 GB), and the simulation 635 s:

```
tb_top: 116 counters compared
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
run_top: short          netlist   PASS (exit 0, verdict PASS, 635 s)
```

## Run on commit 0e8d8b5

`make test-top-netlist` on commit 0e8d8b5, with the five mends of
runs/pnr-twelfth, passed; the simulation took 500 s:

```
tb_top: 116 counters compared
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
run_top: short          netlist   PASS (exit 0, verdict PASS, 500 s)
```

The mark stamp monitor and the holdover records of tb_top are left out of a
netlist run, because they read internal signals of the correction engines.

## Run on commit 8dec0ab

`make test-top-netlist` was run on the tree of commit edb456d, whose RTL is
that of commit 8dec0ab, from a clean export after `make pnr` of the same
tree. The netlist build took about 20 minutes beside other runs, and the
simulation passed in 490 s:

```
tb_top: 116 counters compared
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
run_top: short          netlist   PASS (exit 0, verdict PASS, 490 s)
```

## Run on the sync sum rule

`make test-top-netlist` was run on a copy of the working tree whose RTL is
that of the commit that adds this section (the sync sum of the holdover
rule, epoch_valid kept through a dp reset, and the timing changes of
runs/pnr-eighteenth), beside the release scenarios and the layout. The
simulation passed in 495 s:

```
tb_top: 116 counters compared
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
run_top: short          netlist   PASS (exit 0, verdict PASS, 495 s)
```
