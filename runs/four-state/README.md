# Four-state run of the short scenario

The short scenario was run under Icarus 13.0 on the RTL of commit 3ff8c68
with `python3 tb/top/run_top.py --scenario short --sim icarus --build BUILD
--time-limit 10000`, which is `make test-top-icarus` with a longer time limit.
Besides the checks of tb_top, tb/top/netlist/tb_unknown_outputs.sv watched
the control outputs of each domain from the first clock edge after its reset
was released (doc/verification.rst, section 6.3). The domains left reset at
0.728 us (dp), 0.735 us (hr), 0.770 us (bus) and 0.840 us (reg) of simulation
time.

## Cause and fix

The first run failed at once on the host port. tb_host drives host_cs_n to 1
and back to 0 in the same time step at time zero. Icarus sees the step from X
to 1 as a rising edge, and by the time the frame logic of control_host_spi.v
runs, CS# is low again, so the slave counts one bit too many. The first read
of IDENTIFICATION returned status 00:

```
4240000 tb_host: ERROR status 00 without the 1010 mark, reading 000000
tb_top: ERROR IDENTIFICATION reads 00000000 (error 0), expected 42504554
```

This is a race of the testbench, not of the design, because host_cs_n is high
long before the first frame on the board. In a private copy, `select` in
tb_host.sv was made to wait until GAP_NS has passed
(`while (busy || $realtime < GAP_NS) #(SCK_NS);`), and the runs below use
that copy. The repository's tb_host.sv is unchanged.

The second run found unknown values on host_miso during every read of REJECTS
(0x500016) and HR_ERRORS (0x500019), both in the set-up and in the closing
reading:

```
612938970 tb_unknown_outputs: ERROR host_miso is unknown (x) 612.1 us after the reg reset
614560000 tb_host: ERROR unknown read data from 500016
623040000 tb_host: ERROR unknown read data from 500019
tb_unknown_outputs: 128 unknown samples; samples bus 70532, hr 141068, reg 35265, dp 176336
```

The unknown comes from the event toggles of output_unit.v. reject_toggle
(bus_clk) and timeout_toggle (hr_clk) have no start value and are cleared only
by bus_rst and by link_hr_rst from the hr reset bridge. The dp side takes them
through a level_sync and toggles_last, which have neither reset nor start
value, and nothing holds the dp side until a cleared toggle has passed the
synchronizer. reject_event and timeout_event can therefore be unknown in the
first dp cycles after the dp reset, the counter sweep adds them to bank words
6 and 9, and the read-modify-write keeps the unknown for the rest of the
run. On the device every flip-flop starts at zero from the
bitstream, so the counters read zero there. The proposed change, tried in a
second private copy, gives reject_toggle, timeout_toggle and toggles_last a
start value of zero (with the PROCASSINIT waiver used elsewhere in the RTL).
rtl/ is unchanged.

## Results

The table below gives the runs. Runs 2 and 3 received the 6 expected singles
with 0 mismatches and matched all 116 counters. Run 1 was stopped once the
host error was seen.

| Run | Copy | Verdict | Unknown samples | Errors | Wall time |
|---|---|---|---|---|---|
| 1 | Repository | FAIL | none before the stop | IDENTIFICATION read | stopped |
| 2 | tb_host.sv change | FAIL | 128 | 196 | 2,741 s, 1,712 s of CPU |
| 3 | tb_host.sv and output_unit.v changes | PASS | 0 | 0 | 1,759 s |

Runs 2 and 3 took the same samples (bus 70,532, hr 141,068, reg 35,265, dp
176,336), and the singles arrived 5.35 us after their last hit on average and
5.72 us at most. Run 3 shows that the unknown counter words are the only
unknown control output of the short scenario, and that start values on the
three toggle flops remove them.

The check was seen to fail on a planted fault. With the reset value of
spi_cs_n removed from control_spi_master.v in a copy, it reported
tile_spi_cs_n as unknown on the first reg_clk cycle after the reg reset:

```
839948 tb_unknown_outputs: ERROR tile_spi_cs_n is unknown (xxxxxxxxxxxxxxxx) 0.0 us after the reg reset
```

That run was stopped after 200 s, once the errors had been printed.

## Not checked

hr_dq and hr_rwds are not watched, because they are released to Z between
transfers. Only the short scenario was run, so domain resets after the
start-up, reference loss and long stalls were not seen in four-state
simulation. run_top.py stops a run after 1,500 s by default, and the run needs
about 1,700 s of one core, so `make test-top-icarus` fails by its time limit
unless the limit is raised.

## Run on commit 8551367

`make test-top-icarus` was run on commit 8551367 from a clean tree, with the
start values of the toggle flops that commit f18903f added and the time limit
of 3,600 s that the Makefile now gives. It passed in 2,566 s of wall time on a
loaded machine. The domains left reset at the same times as before, 6 of 6
singles arrived with 0 mismatches, all 116 counters matched, and the watcher
found no unknown sample:

```
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
tb_unknown_outputs: 0 unknown samples; samples bus 70612, hr 141228, reg 35305, dp 176536
tb_top: 1 bus cycles with valid not low during power-up
run_top: short          icarus    PASS (exit 0, verdict PASS, 2566 s)
```

The power-up line counts bus cycles before the bus reset ends, which tb_top
reports but does not judge, because the flops of the device start at zero.
The tb_host.sv race of run 1 did not appear with the repository's testbench
of this commit. The later RTL changes were run on commit 95150c3 (below).

## Run on commit 95150c3

`make test-top-icarus` was run again on commit 95150c3, which adds the link
FIFO reset bridge, the counter fold forward, the training rule and the timing
changes, from a clean tree. It passed in 2,369 s:

```
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
tb_unknown_outputs: 0 unknown samples; samples bus 71168, hr 142340, reg 35583, dp 177924
```

The domains leave reset two dp cycles later than before, which gives the
slightly higher sample counts.

## Run on commit 0e8d8b5

`make test-top-icarus` was run on commit 0e8d8b5, which holds the five mends
of runs/pnr-twelfth, from its working tree. It passed in 2,352 s, with the
same sample counts as on 95150c3:

```
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
tb_unknown_outputs: 0 unknown samples; samples bus 71168, hr 142340, reg 35583, dp 177924
```

## Run on commit 8dec0ab

`make test-top-icarus` was run on the tree of commit edb456d, whose RTL is
that of commit 8dec0ab (the reference monitor's phase sum and the tile phase
P, D and J of the holdover rule), from a clean export. It passed in 1,405 s,
with the same sample counts as before:

```
tb_checker: 6 received (0 late), 6 expected, 0 missing, 0 excused, 0 unchecked, 0 mismatches
tb_unknown_outputs: 0 unknown samples; samples bus 71168, hr 142340, reg 35583, dp 177924
run_top: short          icarus    PASS (exit 0, verdict PASS, 1405 s, log BUILD/top-icarus/short/icarus.log)
```

The short scenario has no epoch loss, so no capture of O0 is made in this
run.

## Run on the sync sum rule

`make test-top-icarus` was run on a copy of the working tree whose RTL is
that of the commit that adds this section (the sync sum of the holdover rule,
epoch_valid kept through a dp reset, and the link and dp_clk timing changes
of runs/pnr-eighteenth). It passed in 2,782 s beside other runs, with the
same sample counts as before:

```
tb_top: 116 counters compared
tb_unknown_outputs: 0 unknown samples; samples bus 71168, hr 142340, reg 35583, dp 177924
run_top: short          icarus    PASS (exit 0, verdict PASS, 2782 s, log BUILD/top-icarus/short/icarus.log)
```

A run on the netlist before the last two engine mends (runs/pnr-eighteenth,
section 2) passed in 2,175 s with the same counts.

epoch_valid and the new registers of the monitor and the engines start from
their initial values at configuration, and none showed an unknown value. The
short scenario has no epoch loss and one sync pulse, so no capture of O0 is
made in this run.
