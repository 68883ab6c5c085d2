==================================================
betimes-pet Detector-Module Back End, Verification
==================================================

1. Testbench Design
===================

1.1 Structure
-------------

The top-level testbench (tb/top/tb_top.sv) instantiates betimes_pet_top with
the project's ECP5 primitive models (tb/primitives/) and drives every package
pin from a model of the device on the board. It is written in SystemVerilog and
runs under Verilator with timing for speed and under Icarus for the four-state
run. The same sources serve both simulators. The testbench checks its own
results and ends with one verdict line (``tb_top: PASS`` or ``tb_top: FAIL``)
and a non-zero exit status on any failure.

The models are listed in the table below.

==================  ======================  =========================================
File                Model                   Behaviour and checks
==================  ======================  =========================================
tb_oscillator.sv    Local oscillator        25 MHz on osc_25 at -35 ppm, or at the
                                            offset of its scenario (section 4.1),
                                            with a 6 ppm wander over 250 us and
                                            30 ps of jitter
tb_top.sv           Scanner reference       100 MHz on ref_clk_p at +15 ppm with a
                                            4 ppm wander over 400 us, stopped and
                                            restarted by the scenario, sync pulses
tb_lane.sv          Tile lane (32)          Serial 8b/10b symbols at 400 Mb/s from the
                                            model's stream, per-lane clock segments,
                                            20 ps of jitter per bit
tb_tile_spi.sv      Tile ASIC port (16)     Answers each 32-bit transfer with the word
                                            of the previous one, transfer length and
                                            unknown MOSI checked
tb_hyperram.sv      HyperRAM                64 Mbit, 1.8 V device with fixed latency
                                            (first data on CK rising edge 13), linear
                                            and wrapped bursts, byte masks, tCKD of
                                            4.0 ns and protocol checks
tb_board.sv         Coincidence board       Samples on bus_clk_out, drives ready and
                                            reject 4 ns after it, stalls, rejects
                                            records and checks their replay
tb_host.sv          Host                    SPI master at 25 MHz with the shortest
                                            allowed set-up, hold and gap, for writes,
                                            reads (repeated without DONE), cut frames
                                            and domain resets
tb_checker.sv       Singles checker         Compares every single with the model's
                                            expected file and records its latency
==================  ======================  =========================================

1.2 Time base
-------------

Scenario time zero is the rising edge of ref_clk on which the first sync pulse
is sampled, as in the Reference Model, stimulus sets. The model gives every
time in picoseconds of the scanner reference. The testbench maps model time to
simulation time through the reference's own offset and wander, so the tiles
that are locked to the reference follow the reference edge for edge, while the
local oscillator and every clock derived from it drift against both. A tile in
holdover runs on the ppm offset of its clock segment. Time zero is placed
800 us into the simulation by default (``+zero_us``), which leaves the set-up
sequence of section 2.2 room to finish. Most of that time is the counter
reading, because one read frame takes 4.16 us at 25 MHz and a stimulus set
names 116 counters.

2. Stimulus and Expected Results
================================

2.1 Stimulus sets
-----------------

Every scenario uses a stimulus set written by the reference model
(``python3 -m model.scenario NAME OUTDIR``). The runner uses the committed set
under tests/cases/model/NAME when it exists and otherwise writes one into the
build folder. The files used by the testbench are given in the table below.

====================  ========================================================
File                  Use in the testbench
====================  ========================================================
tile<T>_lane<L>.hex   Symbols sent on lane 2T + L, after an idle preamble
lanes.txt             Clock segments of every lane
control.txt           Sync pulses, reference loss and return, bus stalls and
                      their ends, end of stimulus
registers.txt         Configuration writes through the host port
singles.hex           Expected singles, in event order
singles_info.txt      Last-hit time (for latency) and check flag per single
windows.txt           Event-time intervals whose singles are not predicted
counters.txt          Expected counter increments
faults.txt            Lane outages: tile, cut, return and resume of its frames
                      (ns), in the sets that have them
capture.txt           Frames of tile 5 in arrival order, in the stall set
====================  ========================================================

No set writes the silence time-out, so every scenario runs with its reset
value of 800 dp cycles (6.4 us), which the model uses as its default.

The check flag of singles_info.txt is 1 for a single that must arrive exactly
and 0 for one that may be missing. Flag 2 marks a single whose last hit lies
between a reference loss and the next sync pulse in a set written without a
trace (section 2.3). Its event time depends on the L stamps of the RTL, so
only its crystal, energy and untimed flag are compared, with the closest open
single of that kind within 64 places of the queue pointer. It must still
arrive. The second pass of a traced scenario writes no flag 2, so its
holdover singles are compared in every bit.

A lane outage is made in two places. The testbench holds both lanes of the
tile low from the cut to the return. The model lets the tile send nothing
from 1 us before the cut, so that no frame is cut in half, until the resume
time, which lies 100 us after the return. The frames that the tile builds in
that interval still take their sequence numbers, so the expected LOST_HITS of
the tile equals the number of frames lost in the outage, and the singles of
every other tile stay exact. The receiver must be aligned again before the
resume time.

2.2 Set-up and closing sequence
-------------------------------

Every lane sends K28.5 idles from the start of the simulation. The preamble
holds an even number of symbols and begins with negative running disparity,
so it joins the stream file without a disparity error. The host polls the
receiver status until all sixteen tiles are aligned, applies the writes of
time zero, and reads every counter named in counters.txt and the output unit
counters. The tiles must be aligned early enough for these reads to end
before time zero, or the run fails. The release sets name 164 counters
(FULL_DROPS, CODE_ERRORS and RETRAINS of every receiver in addition), so
their time zero lies at 1 ms. After the end action and at least
5 us after the last symbol, the testbench waits until the bus has been idle for
40 us, reads the counters again and compares the increments. With capture on,
it then writes the capture region from the HyperRAM model to a file and reads
the first and last eight records again through the capture registers.

The testbench writes the files given in the table below into the result
folder of the run. run_top.py reads them after the run (section 4.2).

=======================  =====================================================
File                     Content
=======================  =====================================================
received.txt             Every single the board took: record, late flag,
                         index of the expected single (-1 if none), arrival
                         and latency in us
hyperram.txt             HyperRAM words written and read, every 20 us
capture_dump.txt         Capture region, one 64-bit record per line
capture_registers.txt    Records read through the capture registers
trace.txt                Trace of a traced scenario (section 2.3)
holdover.txt             Every holdover offset taken by a mark or hit entry,
                         the changes of epoch_valid and the clock
                         definitions of the testbench (section 4.3)
traced/                  Expected files of the model's second pass and its
                         trace check (trace_check.txt), and in the
                         reference scenarios the hits of every expected
                         single (singles_hits.txt) and the singles of the
                         physical pass (physical.txt, section 4.3), from
                         run_top.py
report.txt               Figures and misses of section 4.2, from run_top.py
=======================  =====================================================

2.3 Traced scenarios
--------------------

Three inputs of the datapath cannot be derived from the stimulus: the dp cycle
in which a receiver's aligned level changes, the cycle in which epoch_valid
changes, and the local time L with which the correction engine stamps each
time mark. L counts cycles of dp_clk, which runs from the local oscillator at
its own offset and wander, so a model that takes L from the arrival time in
reference time gets other holdover offsets than the RTL. The retrain,
ref_loss, ref_reset, sync_loss, sync_down, down_loss, reset_down and sync_busy
scenarios are therefore checked against a trace. Their expected singles and
counters come from a second model pass that reads these inputs from the run
itself, and not from the stimulus alone.

With ``+traced=1`` the testbench writes trace.txt into the result folder.
Times are simulation ns. The lines are given in the table below.

========================================  ==========================================
Line                                      Written
========================================  ==========================================
timebase ZERO PPM WANDER_PPM WANDER_US    Once, the map from model time to
                                          simulation time of section 1.2
aligned TILE LEVEL TIME                   At every change of the tile's aligned
                                          level in dp
epoch LEVEL TIME                          At every change of epoch_valid
dp_reset LEVEL TIME                       At every change of dp_rst
mark TILE PARITY COARSE L OFFSET D TIME   At the holdover offset write of every
                                          mark job that wrote O, with the L stamp
                                          (2 ns steps modulo 2^28), the low 28
                                          bits of the mark's coarse time, the
                                          holdover offset of its entry and the
                                          16 D that its job took
fall GROUP D TIME                         In the cycle after each epoch loss of
                                          a correction group, with its 16 D at
                                          the loss
sync GROUP JUMP KNOWN TIME                In each cycle in which a sync pulse
                                          reaches a correction group, with the
                                          jump -80 N and its known flag
counter NAME TILE INCREMENT               At the closing counter reading
window LOW HIGH                           At the end, for every window of the
                                          checker, reset windows included
end TIME                                  At the end of the run
========================================  ==========================================

After the run, run_top.py calls
``python3 -m model.scenario NAME OUTDIR --trace trace.txt``. The second pass
generates the same stimulus and changes only the following:

- Each time mark takes the L and 16 D of its trace line, found by tile,
  epoch parity and coarse time, and among lines of the same key, which recur
  two sync pulses later, by the nearest time. Its traced time orders it
  among the other entries of its correction group. A mark without a line is
  removed, because it never updated O in the RTL.
- Each traced fall of epoch_valid takes the 16 D of the fall lines of the
  four correction groups, and a fall without them is a problem of the
  trace.
- The sync sum of each correction group takes the pulses of its sync lines,
  in time order with the marks and the falls. A mark whose O write comes
  1 to 6 dp cycles after a pulse is taken before it and stores no P, as
  the engine cancels such a job. A pulse without one equal line from each
  group, and a mark whose epoch disagrees with the pulses before it, are
  problems of the trace. Without a trace, the pulses come from the sync
  times of the stimulus, the first with N unknown.
- An entry belongs to an invalid epoch when its traced time (a mark) or its
  arrival time (a hit) lies where epoch_valid was low.
- The merge drops a tile at every traced fall of its aligned level, drains
  its queue as lost hits and lets it rejoin only while it is aligned. The
  tile's earliest entry after the fall, by traced time, marks it as
  realigned for the offset rule.
- The merge takes an epoch return at every traced rise of epoch_valid after
  at least 2,048 cycles without it.

run_top.py then matches every single of received.txt with the second pass by
the rules of section 3 and compares the traced counter increments with its
counters.txt. The in-simulation checker still compares with the first pass
and prints its counts, but in a traced run its singles do not enter the
verdict.

The trace is checked as well. A traced run fails when the trace has no end
line or no mark, when a traced mark is not in the stimulus, when a mark of
the stimulus has no line although its tile was aligned (from 5 us before a
fall of the aligned level to 1 us after the rise) and no dp reset was within
1 us, or when the holdover offset of a traced mark differs from the model's
for the same L. The offset of a mark whose O update lies within 100 ns
before a rise of dp_rst, or within 100 ns either side of a fall of its
tile's aligned level, is not compared, because the testbench reads it a few
cycles after the update, when the reset or the alignment loss may already
have cleared it, and a job read before an alignment loss that writes O just
after it leaves O unknown. The rules of the correction engine and the merge are
therefore checked in every bit, while the cycles of the alignment and epoch
changes and the stamp of L are taken from the RTL. A wrong stamp would
therefore pass into the second pass unseen, so the stamp of every mark is
checked in the simulation (section 3), and every holdover offset is compared
with the drift of its tile computed from the clock definitions of the
testbench (section 4.3). For the cycles of the alignment changes, the top
level checks only that a tile is aligned again within 1 ms of its lanes'
return. ``python3 tb/top/run_top.py --scenario NAME --build DIR --recheck``
repeats the checks on the files of an earlier run, and ``--trace FILE``
makes them use another trace, which is how a wrong trace is shown to fail.

3. Checks
=========

The checks and the conditions under which they fail are given in the table
below. Every check adds to one error count, and the verdict is PASS only when
that count is zero.

===================  =========================================================
Check                Fails when
===================  =========================================================
Single content       A received single, with the late bit ignored, equals no
                     expected single that is still open, and its event time
                     lies in no window of windows.txt or of a reset
Live order           A live single is older than the previous live single
Late order           A late single skips an expected single that has not
                     arrived and is not excused
Completeness         An expected single with check flag 1 and outside every
                     window never arrives
Duplicates           A single arrives twice (the second finds no open match)
Replay               After a reject, the next single of the same queue (live
                     or late) differs from the rejected one
Counters             An increment differs from counters.txt, where the file
                     gives a value other than -1
Output counters      The increments of LIVE_SINGLES, BACKLOG_SINGLES and
                     REJECTS differ from what the board saw, PROTOCOL_ERRORS
                     or HR_ERRORS rise, or with capture on (tile 5)
                     CAPTURE_FRAMES plus CAPTURE_LOST differ from the tile's
                     expected rx_frames
Bus protocol         A word carries an unknown bit, a record has a gap or a
                     new first word before its fourth word (except around a
                     bus reset), a word arrives without a first word, or a
                     word arrives more than five edges after ready went low
HyperRAM protocol    Unknown DQ during command-address or write data, CS#
                     low longer than tCSM (4 us) or high shorter than tCSHI
                     (10 ns), a burst ends inside a word, a write beyond the
                     device or to a read-only register
Tile SPI             A transfer of other than 32 bits, or an unknown MOSI bit.
                     The model answers each transfer with the word of the
                     previous one, and the host checks RX and TILE_STATUS
Mark stamp           The L with which the offset job of a time mark starts
                     differs from the dp cycle in which the mark's first word
                     first showed at the head of its link FIFO, also when the
                     word was read in that cycle, or the L of an engine
                     differs from the dp_clk edges counted by the testbench
                     (RTL runs)
Unknown outputs      A control output is unknown after the set-up (four-state
                     run only, section 6.3)
Run                  A stimulus file is missing or holds an unreadable line,
                     no expected single exists, or the run reaches its time
                     limit
===================  =========================================================

The first mismatches (up to eight of each kind) are printed with the received
and expected singles decoded into time, crystal, energy and flags. The checker
also writes the latency of every single, from the coarse time of its last tile
hit to the first word on the bus, into latency.txt, and prints the mean and
maximum.

4. Scenarios
============

4.1 Table
---------

The scenarios are given in the table below. The short, resets and
quiet_resets scenarios run in CI (``make test-top``). All of them run at a
release (``make test-top-release``, six side by side, TOP_PARALLEL), and any
one alone with
``python3 tb/top/run_top.py --scenario NAME``. The
stall scenario sets the length of a release run at about 85 minutes. Each
uses the stimulus set of
its own name, and all rates are event rates of the model, with its tile
sharing, dark counts, LYSO background and pile-up. Random bus stalls start
with a 2 % chance per bus cycle and last up to 40 cycles, except in the short
scenario (5 %) and the burst and stall scenarios (none).

============  ================================================  ==========  =======
Scenario      Content                                           Rejects     Run
============  ================================================  ==========  =======
short         Nine events in 20 us, one CRC error (tile 5),     15 %        CI
              one frame cut short (tile 9), two tiles without
              hits, drifting clocks
resets        300 us at 2 Mcps with a reset of each of the      5 %         CI
              eight clock domains in mid-traffic and an access
              in the first cycle after each reset ends
steady        1.2 ms at 2 Mcps, the first 100 us taken as       2 %         release
              warm-up
burst         4 Mcps from 100 us to 200 us inside 2 Mcps from   none        release
              2 us to 400 us
stall         14 ms at 2 Mcps. The board holds ready low from   2 %         release
              50 us to 10,050 us and again from 10,900 us to
              11,400 us, while the ring still drains. Raw
              capture of tile 5 is on throughout
stall_short   4.8 ms at 2 Mcps, ready low from 50 us to         2 %         release
              3,500 us and from 3,550 us to 3,750 us, capture
              of tile 5 on
ref_loss      2.7 ms at 2 Mcps. ref_clk and sync stop from      2 %         release
              100 us to 2,300 us, the tiles run at +50 ppm
              (even) and -50 ppm (odd) in holdover, and the
              next sync comes at 2,400 us. The lanes of tile 6
              are cut from 1,000 us to 1,010 us, and from
              1,500 us a link reset empties a FIFO between a
              selection and its first word (section 4.3)
retrain       600 us at 2 Mcps, the lanes of tile 5 cut from    2 %         release
              200 us to 230 us
silence       150 us at 2 Mcps, tile 5 silent from 30 us to     2 %         release
              40 us
errors        400 us at 2 Mcps. Tile 5 sends 20 frames with a   2 %         release
              CRC error, six of them where the loss leaves the
              longest gap before a hit frame that held back
              the next mark (up to 4.3 us), 8 frames with a
              code error and 5 code errors between frames
access        150 us at 2 Mcps. Before time zero the host       30 %        release
              reaches one register of every block, writes and
              reads back a setting in each block that has one,
              and checks the reset value of every setting it
              reads
ref_reset     600 us at 2 Mcps, the reference stopped from      2 %         release
              60 us to 360 us and a dp reset at 200 us
sync_loss     420 us at 2 Mcps. The tiles' epoch began before   2 %         release
              the run, so no sync pulse is sent at time zero,
              and the one at 60 us restarts a coarse count of
              46,330,724. ref_clk and sync stop from 114 us to
              300 us, tile t runs at -50 + 100 t / 15 ppm in
              holdover, and the next sync comes at 360 us.
              From 200 us a link reset empties a FIFO between
              a selection and its first word (section 4.3)
quiet_resets  60 us at 2 Mcps. After the closing counter        30 % up to  CI
              reading, the bus and the hr domain are reset      13 rejects
              alone with no traffic (section 5). Only the
              module counters are read, so time zero lies at
              300 us
sync_down     660 us at 2 Mcps with WINDOW 6 and osc_25 49.9    2 %         release
              ppm slow against the reference. The tiles' epoch
              began before the run. The lanes of tile 12 are
              cut from 30 us to 330 us, across a sync pulse at
              40 us that restarts a coarse count of
              23,871,406. ref_clk and sync stop from 50 us to
              540 us, tile t runs at -50 + 100 t / 15 ppm in
              holdover except tile 12 at +45 ppm, and the next
              sync comes at 600 us
down_loss     669 us at 2 Mcps with WINDOW 6 and osc_25 97.4    2 %         release
              ppm slow against the reference. The lanes of
              tile 9 are cut from 34 us to 339 us. ref_clk and
              sync stop from 334 us to 549 us, tile t runs at
              -50 + 50 t / 15 ppm in holdover, and the next
              sync comes at 609 us
reset_down    760 us at 2 Mcps with WINDOW 6 and osc_25 99.0    2 %         release
              ppm fast against the reference. The lanes of
              tile 5 are cut from 70 us to 375 us, dp is reset
              alone at 130 us, and ref_clk and sync stop from
              370 us to 640 us. Tile t runs at 50 t / 15 ppm
              in holdover, and the next sync comes at 700 us
sync_busy     720 us at 2 Mcps with WINDOW 6 and osc_25 49.1    2 %         release
              ppm slow against the reference. The lanes of
              tile 5 are cut from 29 us to 323 us, across a
              sync pulse at 37 us and a stop of ref_clk and
              sync from 43 us to 600 us. Tiles 4, 6 and 7
              trigger every 0.9 to 1.0 us from 33 us to 46 us,
              while other events pause. Tile t runs at -50 +
              100 t / 15 ppm in holdover except tile 5 at
              +48.9 ppm, and the next sync comes at 660 us
============  ================================================  ==========  =======

Each scenario runs with the oscillator offset of section 1.1, except the
four given in the table below. The reference runs at +15 ppm against
simulation time. The offset is a define of tb_top.sv (TB_OSC_PPM), so
run_top.py builds one binary for each offset.

==========  ===================  ===========================
Scenario    Offset (TB_OSC_PPM)  osc_25 against the reference
==========  ===================  ===========================
sync_down   +64.9 ppm            49.9 ppm slow
down_loss   +112.4 ppm           97.4 ppm slow
reset_down  -84.0 ppm            99.0 ppm fast
sync_busy   +64.1 ppm            49.1 ppm slow
==========  ===================  ===========================

These four scenarios also write 6 to WINDOW at set-up, and the model builds
their events with the same window. A dp reset returns WINDOW to 4, so
reset_down writes 6 again at 160 us (section 5).

Every scenario writes two words to each of the sixteen tile SPI ports and
reads both back through the host (section 3). At set-up and at the end it
also reads the read training bits of the output unit's STATUS over the host
port, which must show the phase trained and no training failure, and it reads
one capture record, so that every scenario has HyperRAM reads. The top-level
memory model drives RWDS 4.0 ns after each CK edge and a wrong byte within
0.45 ns of each RWDS edge, and every hr_rd edge after training must fall
outside that window (the assumed figures of Interfaces, section 6.5).

4.2 Results of the release scenarios
------------------------------------

After a release scenario, run_top.py reads the files of section 2.2, writes
report.txt, and fails the scenario on any of the conditions in the table
below, in addition to the checks of section 3.

================  ===========================  ==================================================
Check             Scenarios                    Fails when
================  ===========================  ==================================================
Latency           steady, stall, ref_loss,     A live single reaches the bus more than 20 us
                  retrain, silence, errors,    after its last hit, unless a stall of the
                  access, sync_loss,           scenario lies between the two
                  sync_down, down_loss,
                  reset_down, sync_busy
Stall             stall                        A single with its last hit more than 25 us
                                               inside the 10 ms stall is missing, lacks the late
                                               flag or arrives before ready returns, fewer than
                                               10,000 such singles exist, RING_LEVEL is zero when
                                               the second stall starts, or RING_PEAK does not
                                               exceed the 2,048 records of the list-mode FIFO
Capture           stall                        A frame in the capture region differs from the
                                               frame tile 5 sent at the place given by the lost
                                               counts of the headers, or a record read through
                                               the capture registers differs from the region
Untimed flag      ref_loss, ref_reset,         A single of the epoch in which the reference was
                  sync_loss, sync_down,        lost, with its event time more than 60 us after
                  down_loss, reset_down,       the loss, lacks the untimed flag, or a single of
                  sync_busy                    the next epoch has it
Outage            ref_loss, retrain,           The tile stays aligned through the cut, is not
                  sync_down, down_loss,        aligned 1 ms after its lanes return, or aligns
                  reset_down, sync_busy        only after its frames resume
Traced singles    retrain, ref_loss,           A received single matches no open single of the
                  ref_reset, sync_loss,        second pass and lies in no window, or a single of
                  sync_down, down_loss,        the second pass with flag 1 and outside every
                  reset_down, sync_busy        window never arrives (section 2.3)
Traced counters   retrain, ref_loss,           A traced increment differs from the second pass
                  sync_loss, sync_down,        where it gives a value, or none was traced
                  down_loss, sync_busy
Trace             retrain, ref_loss,           The trace fails one of its checks of section 2.3,
                  ref_reset, sync_loss,        or the second pass splits an untimed interaction
                  sync_down, down_loss,        (section 4.3)
                  reset_down, sync_busy
Holdover offsets  ref_loss, ref_reset,         A mark or hit entry takes a holdover offset more
                  sync_loss, sync_down,        than 2 periods from its tile's drift since the
                  down_loss, reset_down,       last fall of epoch_valid (section 4.3), no mark
                  sync_busy                    takes one, or the tile that was down takes none
                                               after its lanes return (the last four)
Holdover singles  ref_loss, ref_reset,         A holdover single lies further than its bound
                  sync_loss, sync_down,        from the single that the physical pass builds
                  down_loss, reset_down,       from the same hits, or no holdover single is
                  sync_busy                    compared, or fewer than 10 in reset_down and
                                               sync_busy (section 4.3)
Window rewrite    reset_down                   The write of WINDOW at 160 us can come before the
                                               write of 4 that follows the dp reset (section 5),
                                               or the log lacks the reset or that access
Quiet group       sync_busy                    A traced time mark of tile 4, 6 or 7 updates O
                                               between the sync pulse at 37 us and the first
                                               fall of epoch_valid after it, no fall is traced
                                               within 100 us of the pulse, or none of the three
                                               tiles has a traced mark before the pulse
================  ===========================  ==================================================

The report also gives the delivered singles rate, the mean, 99.9th percentile
and maximum latency of the live and late singles, the latency of the burst's
singles, the drain time of the backlog, and the HyperRAM write and read rates
in each stall and drain. The burst scenario reports its latency without a
bound, because a centre tile cannot send its frames in time at 4 Mcps
(Specification, section 12.3). The record of every run is in
runs/scenario-NAME.

4.3 Holdover offsets
--------------------

In holdover the correction engines map every tile onto the local clock
(Specification, section 5.5), so the holdover offset of an entry must equal
its tile's drift against L / 5 since the epoch loss. The testbench writes
every offset that a mark entry takes at its offset write, and every one that
a hit takes with its first word, into holdover.txt, with each change of
epoch_valid and the clock definitions of the local oscillator and of the
time base. run_top.py computes the drift of the tile from these definitions
alone, without the offset arithmetic of the design or the model. It is the
count of tile periods on the tile's lane 0 clock segments (lanes.txt, ppm
against the reference) less the periods counted by L / 5, from the last fall
of epoch_valid to the time of the entry. dp_clk runs at five times the
local oscillator, so L / 5 counts t / (10 ns (1 + p(t) 1e-6)) with
p(t) = P + 6 sin(2 pi t / 250 us) ppm in simulation time, taken to second
order in p. P is the oscillator offset of the scenario (section 4.1), which
holdover.txt records. Model time is mapped to simulation time as in section
1.2.

An offset more than 2 periods from the drift fails the check. The bound
covers the quantization of L (0.8 periods), the time that a mark waits
behind its own tile's frames, and the lag of O, which follows d by 1/16 per
mark. A tile that drifts at 100 ppm against the local clock and sends a mark
every few microseconds gives O a lag of about one period, and its hits take
the offset of the tile's last mark. A stale L stamp of a mark that loads O
gives an error of hundreds of periods, and an O0 that did not follow a
restart of the coarse count one of hundreds of thousands.

The sync_down and down_loss scenarios give a tile whose link is down an O0
that is far from the moment of the loss. O moves only when a mark of the
tile is read, while d = 5 coarse - L also moves without marks, by five times
the coarse count at a sync pulse and by the oscillator's offset against the
reference while the reference is present. In sync_down, tile 12 loses its
lanes before the sync pulse at 40 us and the reference loss at 50 us, so its
first mark after the return belongs to a new epoch. An O0 loaded from that
mark leaves out the drift from the loss to the mark, 380 us at about 95 ppm
or 3.6 periods. In down_loss, tile 9 sends its last mark 300 us before the
loss while osc_25 runs 97.4 ppm slow against the reference, so an O0 taken
from its last O is 2.9 periods off. In these two scenarios and the two
below, the check also fails when the tile that was down takes no holdover
offset after its lanes return.

The reset_down and sync_busy scenarios make the same case for tile 5 with
a change between its last mark and the loss that O0 must not depend on. In
reset_down, dp is reset alone 240 us before the loss, with the reference
present and the link of tile 5 down. The reset keeps epoch_valid and the
tile's P (Specification, section 5.5), so the tile still takes O0 from P.
An O0 taken from its last O instead leaves out 300 us at 99 ppm, or 3.0
periods. In sync_busy, the sync pulse comes 6 us before the loss while
tile 5 is down, and tiles 4, 6 and 7, the rest of its correction group,
trigger about once a microsecond, so they send no time mark
(Specification, section 3.3). The group therefore reads no mark of the new
epoch before the loss, and O0 of tile 5 rests on the jump that the
reference monitor counted for the pulse. An O0 loaded again from the
tile's first mark after its return leaves out 300 us at 98 ppm, or 2.9
periods. The case is made only when none of the three tiles updates O
between the pulse and the loss, which the Quiet group check of section 4.2
confirms from the trace.

A stale L stamp arises when a link reset empties a tile's FIFO after the
engine has selected the tile and before it reads word 0. The engine then
waits on the tile, and reads the first word after the realignment in the
cycle in which it shows. Such a reset lands in that one cycle only by
chance, and none did in the ref_loss run of commit 5ec0d63 without help
(11,018 stamps checked). The testbench therefore makes the case once in
ref_loss (from 1,500 us) and in sync_loss (from 200 us). The testbench waits until an engine
is idle, every tile of its bank is aligned and empty, and the FIFO of one
tile holds a fetched first word that shows in the next cycle. It then
forces link_rst of the bank high for 1 us, which flushes the FIFO in the
cycle after the selection. It tries the banks in turn, up to 16 times, until
the engine is left waiting and the first frame that it reads after the
realignment is a time mark, and fails otherwise. Singles from 25 us before
each such reset to 15 us after every tile of the bank has sent a mark again
lie in a window.

Event wholeness is checked in the model's second pass, which follows the
offsets of the RTL exactly. Every untimed interaction that two or more tiles
saw with triggers within one reference period, and whose earliest tile hit
opens an event, must go into one event. With right offsets the merge times
of such hits lay at most three periods apart in every run of section 9.3,
inside the event window of four, which leaves a margin of one period
(three in the four scenarios that use a window of six). An
interaction whose hits fall into an event opened by an
earlier hit can be cut by the window end at any offset, so it is left out.
The second pass writes the counts into trace_check.txt, where a split or
the absence of such interactions is a miss of the trace check.

The holdover singles are compared with a third model pass,
``python3 -m model.scenario NAME OUTDIR --trace trace.txt --physical holdover.txt``,
which run_top.py makes in every reference scenario. It takes the entries of
the second pass, but every untimed entry takes as its holdover offset its
tile's drift from the last traced fall of epoch_valid to its arrival,
rounded to whole periods. The drift is computed as above, from the tile
clocks of the stimulus and the oscillator line of holdover.txt. Each
received single that has the untimed flag, belongs to the epoch of the loss
and holds a hit of the tile that was down (sync_down, down_loss, reset_down
and sync_busy) or any hit (the other reference scenarios) is compared with the single of the
third pass that holds the same hit, found by tile and sequence number, when
that single is built from the same hits.

The difference of the two event times must stay within a bound derived from
the 2 periods of the holdover check. An offset within 2 periods of the drift
is also within 2 periods of the rounded drift, because both are whole
numbers. The weights of every energy bin sum to one, but some of them are
negative, so a shift of each order statistic by at most 2 periods moves the
weighted sum by at most 2 periods times the sum of the magnitudes of the
bin's weights. That sum is 1.08 to 1.25 in the committed tables, and the
rounding of t_est adds one unit. The bound assumes that both passes build
the event from the same hits and that the density gate starts at the same
order statistic. An offset within the bound can still move a hit across
the end of the window, and the regrouped events can then lie anywhere, so a
single whose hits differ in the third pass, or lie in no single of it, is
counted but not compared. In the ref_loss run of section 9.3, 104 of 3,002
singles were regrouped so, and 44 of them lay up to 4.55 periods off. A
single further off than its bound fails the check, and so does a run in
which no single is compared.

5. Resets in Mid-Traffic
========================

The resets scenario resets the eight clock domains one at a time through
SOFT_RESET, 32 us apart from 30 us on, and never while the bus is stalled.
The order is dp, bus, reg, hr and the link banks 7, 6, 2 and 3. A reset can
lose the singles in flight, so each reset adds a window of event times from
25 us before the SOFT_RESET write to 15 us after every receiver is aligned
again and dp is out of reset. Singles inside these windows may be missing, and
every other single must arrive exactly. The receivers must be aligned again
within 1.2 ms. Counters are not compared, because a dp reset clears them.

The ref_reset scenario resets dp alone at 200 us, while ref_clk and sync are
stopped (60 us to 360 us) and the link PLLs run from loc_100. The holdover
offsets are kept through the reset (Specification, section 5.5), and the
holdover check of section 4.3 follows them across it. Its singles are
compared with the traced second pass.

The reset_down scenario resets dp alone at 130 us, with the reference
present and the lanes of tile 5 cut. The reset comes after the reg case of
this section, which ends about 100 us after time zero. The reset returns
WINDOW to 4, and the dp access above writes 4 again, so the scenario writes
6 at 160 us and the Window rewrite check of section 4.2 confirms the order
from the log. Its reset window stays open until tile 5 has realigned and
sent a mark after the loss at 370 us, so singles from 105 us to about
425 us are not predicted.

An access right after a reset ends is made at the port of each domain, with
the release taken from the RTL reset nets. A host frame takes 2.56 us at
25 MHz and SOFT_RESET lasts 640 ns, so no frame can follow a SOFT_RESET write
closely enough to hit the first reg_clk cycle. For the reg domain the
testbench therefore holds the reset request (soft_reset bit 3 at the top
level) high itself and releases it so that reg_rst falls just before the
request point of a host write that is already on the wire. The release
latency is measured on a first stretched reset, and up to four tries absorb
the synchronizer phase. The accesses are given in the table below.

=========  =====================================================================
Domain     Access
=========  =====================================================================
reg        Host write to SCRATCH with its request point within 40 ns (one
           reg_clk cycle) after reg_rst falls, then read back
dp         Host write of the default to WINDOW as soon as the host is free
           after the release, then read back. The lanes keep the link FIFOs
           filled, so dp also sees words in its first cycle
bus        The board changes ready on the first bus clock edge after the release
link       The lanes send without a pause through the reset
hr         The HyperRAM controller starts its own first access
=========  =====================================================================

The quiet_resets scenario resets the bus and the hr domain alone once the
traffic has ended and every single has been delivered. REJECTS counts the
records that the board rejected and HR_ERRORS the read time-outs and stray
data words (Interfaces, section 3.8), so neither may move. Each count
crosses into dp as a toggle, so each case starts after an odd number of
events. The board rejects records at 30 % until it has rejected 13. On
request the HyperRAM model leaves one read burst without data (RWDS held
low), so that the controller times out once and reads again. A stray data
word comes from the controller's own command queue, which no pin of the
memory can cause, so only the time-out is made. The steps are given in the
table below. Each reset must rise and fall on its RTL reset net within
20 us, and the counter is read again 20 us after that.

=============================================  ===============================
Step                                           Check
=============================================  ===============================
Closing counter reading                        REJECTS up by the 13 rejects of
                                               the board (section 3)
SOFT_RESET bus bit alone, then REJECTS read    Equal to the closing reading
One capture record read back, its burst left   HR_ERRORS up by one, to an odd
without data                                   total, and the read-back done
SOFT_RESET hr bit alone, read training         Equal to the reading before the
waited for, then HR_ERRORS read                reset
=============================================  ===============================

6. Coverage Plan
================

6.1 Line coverage
-----------------

The release runs the scenarios of section 4 with Verilator line coverage
(``--coverage-line``), merges the data and annotates the RTL. The share of
annotated RTL lines that were hit must reach 90 %. The figure per file is
written to coverage.txt in the build folder.

6.2 Netlist smoke test
----------------------

The synthesized netlist of ``make synth`` is written as Verilog by Yosys and
simulated under Verilator with the short scenario
(``make test-top-netlist``). The logic cells, LUT RAMs and flip-flops take the
models of the installed Yosys share folder (ecp5/cells_sim.v), the I/O and
clock primitives come from tb/primitives as in the RTL run, and the other two
cells come from tb/top/netlist, as given in the table below. Every flip-flop
of the netlist starts at its set or reset value, as after configuration.

================  =====================  ==========================================
Cell              Model                  Reason
================  =====================  ==========================================
DP16KD            dp16kd_model.v         Yosys declares it as an empty black box,
                                         so the export renames every DP16KD cell
                                         to the model (``chtype``)
MULT18X18D        MULT18X18D.v           Yosys has no model. Only the unregistered
                                         form is used, and any register setting
                                         stops the run
================  =====================  ==========================================

The block RAM model holds 1,024 words of 18 bits in the INITVAL order, with
ports of 1, 2, 4, 9, 18 and 36 bits, byte enables, the three write modes,
synchronous and asynchronous output reset and inverted clocks. A synchronous
output reset also blocks the write of its port, which is how Yosys maps a read
reset. The netlist of commit 3ff8c68 uses 36-bit simple dual ports and 18-bit,
9-bit and 1-bit ports, and the TDC tables are initialized 9-bit blocks. The
counts are in runs/netlist-smoke.

Before the export, tb/top/netlist/run_ram_check.py synthesizes eight memory
shapes (tb/top/netlist/ram_cases.v, 14 DP16KD) with the same synth_ecp5
options and compares the RTL with its netlist on the model for 20,000 cycles
of random traffic under Icarus. The run fails unless every result matches, and
it must also fail on each of three faults planted in a copy of the model
(36-bit halves swapped, a write-through port that returns old data, byte
enables ignored).

6.3 Four-state run
------------------

The short scenario runs under Icarus (``make test-top-icarus``) without the
two-state initialization of Verilator. A second top module,
tb/top/netlist/tb_unknown_outputs.sv, watches the control outputs of each
clock domain from the first clock edge after that domain's reset is first
released, and samples them at the falling edge of every cycle of the domain's
clock from then on, through later resets too. Any X or Z counts as an error of
tb_top and turns the verdict into FAIL. The outputs are given in the table
below.

======  ========  ================================================================
Domain  Clock     Outputs
======  ========  ================================================================
bus     bus_clk   bus_valid, bus_first, bus_clk_out
hr      hr_clk    hr_cs_n, hr_reset_n, hr_ck, hr_ck_n
reg     reg_clk   tile_spi_sck, tile_spi_cs_n, tile_spi_mosi, soft_reset, and
                  host_miso while host_cs_n is low
dp      dp_clk    link_pll_rst and dcsc_sel of the reference monitor
======  ========  ================================================================

A domain whose reset has not been released by the end of the set-up is an
error, so the check cannot pass without running. hr_dq and hr_rwds are left
out, because they are released to Z between transfers, and the HyperRAM model
checks them for unknown values during command-address and write data. The
link domains drive no output. tb_top keeps its own check of the outputs on
every local oscillator edge from the end of the set-up on.

The run takes 1,700 to 2,600 s of one core, more than the 1,500 s that
run_top.py allows by default, so ``make test-top-icarus`` gives it 3,600 s.

6.4 Random start
----------------

A flip-flop without a start value comes out of configuration at an unknown
value, and the calibration tables must still hold the values of their files
(Interfaces, section 3.7). The short scenario is therefore also run from
random start values, with ``python3 tb/random_start/run_random_start.py``.
The runner builds the sources of the top-level testbench under the wrapper
tb/random_start/tb_random_start.sv, with the Verilator options of run_top.py
(``--x-assign unique --x-initial unique``), and runs each seed with
``+verilator+rand+reset+2 +verilator+seed+N``. The wrapper instantiates
tb_top and compares every entry of every table that the bitstream
initializes with its file, every 100 us of simulated time
(``+table_check_us``). The tables are given in the table below.

===================  =========  ================================================
Table                Entries    File
===================  =========  ================================================
TDC table, 16 tiles  2,048      data/tables/tdc_tileN.hex
Count gains          16         data/tables/gain_tileN.hex
Weights, 4 lanes     128        data/tables/weights.hex
Crystal map          16,384     data/tables/crystal_map.hex
Crystal gain         4,096      data/tables/crystal_gain.hex
===================  =========  ================================================

No host write reaches a table in the short scenario. A seed passes only when
tb_top ends with PASS, at least one table check was made and no entry
differs. The default seeds are 1 to 6, 8 and 9 (seed 7 is the one of
run_top.py), and the test step of CI runs seeds 3 and 9 (suite
random_start). Verilator draws each start value from the seed and the name
of the variable, so a seed gives a register the same start value as long as
its name and scope stay. A seed takes about 310 s of one core and the build
about 80 s.

On commit 5ec0d63, whose weight write register had no start value, seed 3
failed with weight 22 (bin 1) of all four lanes holding 2A366 instead of
001BF, although tb_top passed because no single of the short scenario falls
in bin 1, and seed 9 failed with weight 68 (bin 4) wrong and one single of
bin 4 with a t_est of 0. The other six seeds passed. The check finds a
start-up write into any of the five table kinds, but whether such a write
happens depends on the start values. The TDC, count gain, crystal map and
crystal gain writes need the configuration bus copy to start with its write
strobe set and an address inside the table, and the correction engines also
gate their writes with a reset copy that starts high. On commit 5ec0d63 that
was about one start in 2,000 for the crystal map and fewer for the others,
so the run shows such a fault only by chance.

7. Planted Faults
=================

7.1 Table
---------

The planted faults are listed in tests/mutations.tsv, one row per fault, with
the columns given in the table below.

=========  ===============================================================
Column     Content
=========  ===============================================================
id         M and a three-digit number, never reused
file       Path of the faulty file in the repository
line       Line number when drawn
operator   One of the operators of section 7.2
check      The check expected to catch the fault (section 7.3)
scope      ci (run in every CI) or release
status     active, or equivalent once shown to change no behaviour
text       The original line, which finds it again after edits above it
=========  ===============================================================

Rows are added only by ``scripts/mutate.py draw``, which takes a seed and picks
lines at random from the given files and, for each line, one operator that
applies to it. A row leaves the table only when its fault does not build or its
line is gone. A fault shown to be equivalent stays listed with the status
equivalent, and another row is drawn. The table is committed before it is run,
and ``scripts/mutate.py run`` refuses a table with uncommitted changes.

7.2 Operators
-------------

The operators are given in the table below. Each applies to the first place in
the line where it fits.

=============  ===========  =================================================
Operator       Files        Fault
=============  ===========  =================================================
invert_cond    RTL          Condition of an if or while negated
swap_compare   RTL          Operands of <, <=, > or >= swapped
const_inc      RTL, flow    First constant of an expression plus one
const_dec      RTL          First constant of an expression minus one
drop_register  RTL          Clocked always block made combinational
and_or         RTL          && and || exchanged
freq_scale     LPF          FREQUENCY value times 0.8
io_type        LPF          IO_TYPE changed to another standard
locate_move    LPF          Ball number of a LOCATE moved by one
drop_option    flow         One command-line option removed
drop_line      LPF, flow    Line removed
=============  ===========  =================================================

7.3 Runs
--------

For every selected row the script copies the tracked files into a folder of
its own, plants the fault, checks that the design still elaborates (Verilator
lint with warnings off, for RTL faults), and runs the row's check there. The
fault is caught when the check fails. Each check is first run once on an
unfaulted copy, and a check that fails there fails the whole run, so a check
that cannot run is never taken as a catch. The checks are given in the table
below.

============  ==================================================================
Check         Command in the faulty copy
============  ==================================================================
constraints   python3 scripts/pinout.py, then python3 tb/top/check_constraints.py
unit:UNIT     bash tb/UNIT/run.sh, the unit's own testbench runner
top_short     python3 tb/top/run_top.py --scenario short
netlist       python3 tb/top/run_top.py --scenario short --netlist
lint, synth,  make lint, make synth, make pack
pack
============  ==================================================================

check_constraints.py compares every port of betimes_pet_top with the LPF and
the pin tables of the interface document, checks every ball against the
package data of the Trellis database (bank, PIO letter, VCCIO of its bank),
and compares every FREQUENCY constraint with the clock table of the
specification.

7.4 Equivalent faults
---------------------

The faults shown to be equivalent are given in the table below, with the
reason. They stay in the table and are not run.

====  ==========================================================================
Row   Reason
====  ==========================================================================
M004  tap_valid resets to 1 instead of 0. It differs only while dp_rst is high
      and in the first cycle after it, when tap_data is still zero, so the
      capture unit sees no first word, in_frame is clear and capture is
      disabled by the same reset. No output or register can change.
====  ==========================================================================

7.5 Weak checks
---------------

A trial draw of planted faults found three weak checks, and three more paths
were left unprovoked by the unit testbenches. The state of each is given in
the table below.

==============  ========================================  ===============================
Fault           Finding                                   Check now
==============  ========================================  ===============================
SWITCH_LAST     The control testbench timed the loss      HOLD must last exactly 64 dp
off by one      detection and the return of the           cycles and dcsc_sel must change
                reference monitor, but not its switch     as it ends. A PLL release after
                sequence                                  a dp reset must come exactly
                                                          1,024 cycles after SETTLE
TDC_WRITES      The table write counters were read once   Every table write counter is
counted twice   after nine mixed writes                   read after each single write at
                                                          both ends of its range and just
                                                          outside it, and after three
                                                          back-to-back writes
M005, M007      The scenario runs of tb/builder end       A run that releases no entry
                through the drain time-out of the         and takes no key or header for
                testbench                                 20,000 cycles with work queued
                                                          ends at once and fails. Every
                                                          key lane must hold no slot at
                                                          the end of a run
fold_write      The control testbench never takes a       A counter read, a host write
with && and     request or receives an RX word in the     and an RX word meet the last
|| exchanged    cycles of a counter fold                  cycles of the fold
                                                          (section 7.6)
rx_collision    The control testbench never reads an RX   An RX read meets the RX write
ignored         word in the cycle in which it is written  of its tile, also in the first
                                                          access after a reg reset
                                                          (section 7.6)
link_clk        The receiver testbench never stops        Every receiver case stops
stopped         link_clk                                  link_clk with frames waiting in
                                                          the FIFO (section 7.7)
==============  ========================================  ===============================

The tdc_writes register of the trial no longer exists, because the global
counters are now kept in the register RAM of control_regs.v. A double
increment planted on the RAM fold of TDC_WRITES is caught by the testbench
both before and after the change. Off-by-one faults in the decode of the
weight and crystal gain counters kept the old totals and are caught only by
the new checks. These faults and the two sequence faults are part of
``tb/control/run.sh BUILD mutants``.

The PLL reset at a switch lasts 1,024 dp cycles (8.19 us) from the start of
HOLD, because the switch timer runs on from HOLD into SETTLE. The control
testbench checks this length at every switch.

Under M005 at commit 3ff8c68, tb/builder/run_tests.sh fails after 343 s
without reaching its own time limit. The four-state reset bench fails on its
checks (no event built, one unknown output). Every Verilator scenario first
reaches the drain time-out of the testbench at 5,000,000 cycles and only then
reports its counter errors (lost hits, drops). The fix of review finding B1
later removed the faulty line of M005, so the row left the table and M007
(rtl/builder/builder_key_lane.v, const_dec) was drawn with seed 2112 in its
place.

M007 keeps the slot count of a key lane from falling, so the lane reports no
room after 125 slots and the unit stalls. The testbench compared the count
with the slot pointers in every cycle, but its runs still waited for the drain
time-out, and the planted-fault step of CI caught M007 only by its time limit.
The progress check now ends such a run about 20,000 cycles after the stall.
Under M007, tb/builder/run_tests.sh fails in 87 s (94 s without the fault),
and ``scripts/mutate.py run M007`` reports the row caught by exit status.
Every scenario fails except merge (seed 5), whose hits have no valid pixel
and take no slot.
With the pointer comparison removed from a copy of the testbench, the normal,
burst and fast scenarios still fail, by the progress check between cycles
25,355 and 28,684 and by the lane drain check. The same fault is the
slots_kept entry of tb/builder/plant_bugs.sh.

7.6 Register RAM collisions
---------------------------

The register RAM of control_regs.v serves the host read, which takes the
word in the cycle in which the engine takes a request, the counter fold (read,
add and write in four cycles), and the RX words of the tile SPI engines.
tb/control/regs_collision_tb.sv drives control_regs alone. Its request points
are at least 33 reg_clk cycles apart, because the host timing of the
interface puts at least 1,338 ns (33.45 host_sck periods) between two request
points, for a read cut after its request point. Its dp side becomes ready 8
to 12 cycles after the request point, near the end of the engine's wait for
it, and then times out or answers one cycle before the time-out. The fold of
the two counts that such an access raises ends just before the next request
can be taken, and an RX word in the fold's write cycle holds it one cycle
longer. The cases and the outcomes checked are given in the table below. The
outcomes are those of the register map (Interfaces, sections 3.2 and 3.4) and
of the register path (Specification, sections 11.1 and 11.5). The table of
meeting requests in the interface has no row for these cases.

=============================================  =================================
Case                                           Outcome checked
=============================================  =================================
REQUESTS read 33 or 34 cycles after a table    The count of every request
write whose dp is ready 8 to 12 cycles late,   served before it, and never a
with no RX word or one landing 24 to 37        word of another counter
cycles after the write
Host write to SCRATCH 33 or 34 cycles after    REQUESTS, TDC_WRITES and
such a write, with an RX word of tile 3        BRIDGE_ERRORS exact. SCRATCH and
landing 24 to 37 cycles after it               RX hold the new words
RX read of tile 9 whose take meets the RX      The old word (zero after the
write of that tile, before and after a reg     reset) or the new word
reset
=============================================  =================================

The bench counts the meetings that it produced and fails unless each kind
occurred. Each run had 4 counter reads and 2 host writes taken in the add or
write cycle of a fold, 36 RX writes in its write cycle and 2 RX writes on the
word being taken, under Icarus and under Verilator.

The unfaulted control_regs.v fails the first case in 4 of 300 reads, so
tb/control/run.sh fails. When dp was ready 10 cycles after the request point,
the write timed out or was answered late, and an RX word landed 29 or 33
cycles after it, the REQUESTS read 33 cycles later was taken in the write
cycle of the fold and returned one less than the requests served before it
(for example 447 for 448). The next read returns the full count. The register
path states that both counts of a request are written long before the next
request is taken, which does not hold for a bridge access that waits for
ready and then runs to the end of its time-out.

The two faults were planted in copies, with the results given in the table
below. Both are part of ``tb/control/run.sh BUILD mutants``, which runs only
once the unfaulted testbenches pass.

==================================  ============================================
Fault                               Failing checks
==================================  ============================================
fold_write with && and ||           REQUESTS read 33 cycles after a table write
exchanged                           returned 81, no count of REQUESTS near 164.
                                    No counter read or host write met the fold
Request taken without waiting for   RX read meeting its RX write after a reg
a colliding RX write                reset returned d0000012, expected 00000000
                                    or e0000012
==================================  ============================================

With && and || exchanged, the fold writes its last sum into the next counter's
word during the read and add cycles, and a read taken then returns that word.
An RX write that meets the fold's write cycle drops the fold's write, but the
faulty fold writes the word again in the next idle cycle, so the counts at the
end of the second case stay exact. Without the wait, a read that meets the RX
write of its word returns the old word in simulation, which the specification
allows. The fault shows only in the first RX write after a reg reset, when the
RAM still holds the word from before the reset and the read returns it.

7.7 Receiver clock stop
-----------------------

Every case of tb/link ends with a stop of link_clk, as when the link PLL
relocks. The reader stops taking words, eight hit frames are published to
the FIFO, and eclk and link_clk stop in the middle of a ninth frame. link_rst
rises 100 ns later without a clock edge, as the reset synchronizer raises it,
and the reader resumes 1 us after that. The clocks run again 5 us after the
stop, link_rst falls on a link_clk edge 3 us later, and ten frames follow the
alignment. The checks are given in the table below.

==================  ============================================================
Check               Fails when
==================  ============================================================
Alignment           rx_aligned is high 1 us after link_rst rises
Stale frames        A word is delivered during the stop or before the receiver
                    is aligned again, or a frame delivered after the restart is
                    not the next one sent after it
Retrain             The receiver is not aligned 1 ms after the restart
Frames              One of the ten frames after the restart is missing or
                    differs
Counters            FRAMES differs from 18 (the eight published frames and the
                    ten after the restart), or CRC_ERRORS, FULL_DROPS or
                    RETRAINS is not zero
==================  ============================================================

RETRAINS stays at zero because the event counts ignore their sources while the
link reset lasts (Specification, section 4.6). In every case the receiver was
aligned again 11.0 us after the clocks restarted. Two faults planted in copies
of tile_rx.v are caught by the stop and passed the receiver testbench without
it. When dp takes only the registered copy of the link reset
(stopped_reset_missed), rx_aligned stays high through the stop and the eight
published frames (128 words) are delivered. When rx_aligned is not forced low
by the read-side reset (aligned_kept_while_stopped), it stays high through the
stop. Both are entries of ``tb/link/run.sh --plants``.

8. Continuous Integration and Release
=====================================

8.1 CI
------

.ci/run installs what a fresh machine may lack (make, git, coreutils and bc
from Debian, docutils and pytest from PyPI) and runs the steps in the table below. Steps on
one line of the table run side by side. Each step has its own log under
build/ci/logs and a time limit, and a step that times out fails. The last line
printed is ``N passed, M failed``, and the exit status is non-zero on any
failure.

=============  ==========================================================  =====
Step           Command                                                     Limit
=============  ==========================================================  =====
lint           make lint                                                   10 min
test           make test (model tests, unit testbenches, make test-top)    25 min
constraints    scripts/pinout.py and tb/top/check_constraints.py           5 min
implement      make synth, then make pack                                  25 min
crossings      scripts/flow/check_crossings.py --netlist on the netlist    5 min
               of implement
mutate         scripts/mutate.py run --scope ci                            25 min
=============  ==========================================================  =====

8.2 Release
-----------

The release adds the runs that are too long for CI: every scenario of
section 4 (``make test-top-release``), line coverage
(``make test-top-coverage``), the netlist smoke test
(``make test-top-netlist``), the four-state run (``make test-top-icarus``),
every planted fault (``make mutate-release``) and the place-and-route seeds.

9. Status
=========

9.1 Model self-tests
--------------------

The checker, the board model and the HyperRAM model have their own self-test
(``python3 tb/top/run_top.py --selftest``, part of ``make test-top``). It
drives scripted traffic into the models, which must pass correct traffic and
fail each planted error. The results under Verilator on commit c97fac5 with
the testbench of this document are given in the table below. A late single
that passes an open single is no longer an error by itself, because that
single can still be waiting in the stalled live queue, so a late single sent
out of order is caught as a late single with no open match.

========  =================  =======  =============================================
Model     Case               Verdict  First message
========  =================  =======  =============================================
singles   pass_order         PASS     60 singles, 8 rejects replayed, stalls
singles   pass_backlog       PASS     20 late singles between live singles
singles   pass_cut_in_reset  PASS     a cut record around a bus reset is dropped
singles   fail_wrong         FAIL     single 31 (live queue) does not match
singles   fail_missing       FAIL     expected single 30 never arrived
singles   fail_order         FAIL     single 32 (late queue) does not match
singles   fail_replay        FAIL     live queue sent another single after a reject
singles   fail_duplicate     FAIL     single 32 (live queue) does not match
singles   fail_cut           FAIL     gap inside a record after 2 words
singles   fail_skid          FAIL     word 6 edges after ready went low
hyperram  pass_burst         PASS     68 words written and read back
hyperram  fail_data          FAIL     word 0 reads 1200, expected 1201
hyperram  fail_tcsm          FAIL     deselected in the middle of a word
hyperram  fail_cut_word      FAIL     deselected in the middle of a word
========  =================  =======  =============================================

9.2 Constraint check
--------------------

check_constraints.py passes on the committed LPF and was seen to fail on each
of five planted errors in a copy: a FREQUENCY of 20 MHz on osc_25, LVCMOS25 on
a bank 0 output, bus_reject moved to another ball, a LOCATE removed, and a
pin table row that disagrees with the LPF.

9.3 Integrated design
---------------------

Every scenario of section 4 was run at full length on commit 29c9616 with
line coverage on, each in a process of its own from a clean tree of that
commit. The results are given in the table below, and runs/scenario-release
holds the report lines. The history of the failures that led here, on
commits 3ff8c68, 505aca3, 8551367 and 09c3dd4, is in the record of each
scenario (runs/scenario-NAME).

===========  =======  ==============================================================
Scenario     Verdict  Figures
===========  =======  ==============================================================
short        PASS     6 of 6 singles and 116 counters equal to the model
resets       PASS     340 singles received, none wrong, 128 excused inside the
                      reset windows
steady       PASS     1,637 of 1,637 singles bit-exact, 1.338 M singles/s after the
                      warm-up, latency 6.23 us mean, 9.00 us at the 99.9th
                      percentile and 9.09 us at most, 164 counters equal
burst        PASS     563 of 563 singles bit-exact, every drop counter zero, burst
                      singles 7.69 us mean and 9.42 us at most
stall        PASS     18,747 of 18,747 singles exact, 13,268 stalled singles
                      once, late and after ready, RING_PEAK 11,280, drain 2,328.0
                      us, live singles in the drain 10.58 us at most, HyperRAM
                      115.3 MB/s at most, 9,873 capture frames equal, 909 lost
stall_short  PASS     6,416 of 6,416 singles exact, 4,473 stalled singles once, late
                      and after ready, RING_PEAK 2,480, live singles in the drain
                      9.57 us at most, 3,365 capture frames equal, 289 lost
ref_loss     PASS     3,520 received, none wrong or missing against the traced
                      model, 11,018 of 11,018 mark offsets equal, 48 counters
                      equal, flags right, latency at most 9.09 us
retrain      PASS     844 of 844 singles and 163 counters equal to the traced
                      model, LOST_HITS of tile 5 up by 75, aligned 2.70 us after the
                      lanes returned
silence      PASS     214 singles bit-exact, drops, lost hits and rejoin equal to
                      the model, latency 12.85 us at most
errors       PASS     530 singles bit-exact, 164 counters equal, CRC, cut-frame and
                      code-error counts of tile 5 equal to the model
access       PASS     Every register block reached, 16 tile SPI ports, 213 singles
                      bit-exact
ref_reset    PASS     684 received, none wrong or missing against the traced
                      model, 2,434 of 2,434 mark offsets equal, flags right
===========  =======  ==============================================================

On commit 95150c3, which adds the timing changes (every unit's reset two
cycles and epoch_valid one cycle after the synchronizer, one more decoder
stage), all twelve scenarios passed again, the 10 ms stall with 18,747 of
18,747 singles exact (runs/scenario-release, section 5).

The holdover check and the mark stamp check (sections 3 and 4.3), the
timed link resets of ref_loss and sync_loss, and the sync_loss and
quiet_resets scenarios came after those runs. On the tree of commit
5ec0d63 with the testbench and stimulus of this document, each of the
three scenarios failed for the reason given in the table below.

============  =======  ==============================================================
Scenario      Verdict  Figures on commit 5ec0d63
============  =======  ==============================================================
ref_loss      FAIL     The link reset of bank 0 at 1,502.0 us left engine 0 waiting
                       on tile 3, whose next mark took L 312,678 for 313,910. 245 of
                       26,237 holdover offsets more than 2 periods from the drift,
                       the first 971 periods against -14.15 (1,512.0 us), 57 of
                       2,324 untimed interactions split. 3,507 singles and 11,011
                       mark offsets equal to the traced model
sync_loss     FAIL     945 marks and 1,426 hits with holdover offsets of up to
                       4,115,269 periods against drifts of at most 2.2, no single in
                       holdover and no untimed interaction in an event. The link
                       reset of bank 0 at 200.2 us left a stale stamp on a mark of
                       tile 1 (149,945 for 151,164). 191 singles and 1,811 mark
                       offsets equal to the traced model
quiet_resets  FAIL     REJECTS 13 before and 14 after the bus reset, HR_ERRORS 1
                       before and 2 after the hr reset, 80 of 80 singles exact
============  =======  ==============================================================

Without the timed link reset, ref_loss on the same tree had no stale stamp
(11,018 stamps checked) and its holdover offsets lay within 1.96 periods of
the drift. The largest errors belong to the centre tiles 5, 9 and 13 at
-100 ppm against the local clock, whose marks are farthest apart. short,
resets and ref_reset passed on the same tree, ref_reset with its offsets
within 1.26 periods of the drift and 282 untimed interactions whole.

On commit 0e8d8b5, which holds the mends, ref_loss, sync_loss and
quiet_resets passed, and so did every other scenario of section 4, the 10 ms
stall with 18,747 of 18,747 singles exact (runs/scenario-mends). The largest
holdover offset errors were 1.96 periods in ref_loss, 1.13 in sync_loss and
1.26 in ref_reset, with no stale stamp and no untimed interaction split.

The sync_down and down_loss scenarios and the holdover singles check came
after those runs. On commit 6d15183 with the testbench and stimulus of this
document, both scenarios failed for the reasons given in the table below.

=========  =======  ================================================================
Scenario   Verdict  Figures on commit 6d15183
=========  =======  ================================================================
sync_down  FAIL     All 113 holdover offsets of tile 12 after its return more than 2
                    periods from the drift, the first 0 periods against 3.62
                    (430.4 us), the largest error 4.94 periods. 30 holdover singles
                    with a hit of tile 12, all within 1.39 periods of the physical
                    pass. One mark of tile 4 traced with offset 0 against 1 in the
                    model. 691 singles received, none wrong or missing against the
                    traced model
down_loss  FAIL     All 112 holdover offsets of tile 9 after its return more than 2
                    periods from the drift, the first 4 periods against 0.81
                    (439.4 us), the largest error 3.19 periods. 41 of the 59
                    holdover singles with a hit of tile 9 that the physical pass
                    builds from the same hits off by more than their bound, the
                    largest by 3.04 periods. 772 singles received, none wrong or
                    missing against the traced model
=========  =======  ================================================================

The holdover singles check does not see the offsets of tile 12 in sync_down.
Its hits arrive about 4 periods late in events with two to six other tiles,
whose earlier stamps carry the event time. The mark of tile 4 updated O 16 ns
before the tile lost alignment at the switch back to the reference, and the
testbench read its offset after the loss had made O unknown. The trace check
excuses such a read only before a dp reset. With the lanes of tile 9 cut at
30 us, the last hit of the tile was released in the model 0.2 us before the
alignment loss, while the RTL drained it as lost, so the cut was moved to
34 us. On the same commit, the holdover singles check passed in sync_loss
(242 of 244 singles compared, within 1.00 periods of the physical pass), in
ref_reset (359 of 371, within 1.01 periods) and in ref_loss (2,898 of 3,002,
within 1.88 periods), and each of the three scenarios passed as a whole.

Commit b6682b3 forms O0 from the tile phase P, the reference phase D and the
sync jump J (Specification, section 5.5), and all sixteen scenarios passed on
it. They passed again on the RTL of commit 8dec0ab, from a clean tree of
commit edb456d (runs/scenario-phase). The offsets of tile 12 in sync_down
stayed within 0.94 periods of its drift after its return, and those of tile
9 in down_loss within 0.79 periods, with every holdover single of these
tiles within its bound of the physical pass. The largest offset errors of
all tiles were 1.74 periods in sync_down, 1.84 in down_loss, 1.96 in
ref_loss, 1.13 in sync_loss and 1.26 in ref_reset.

The reset_down and sync_busy scenarios came after those runs. Each was run
once on the RTL, model and trace block of commit 3d0dcb2 with the stimulus
and checks of this document, and both failed for the reasons given in the
table below.

==========  =======  ===============================================================
Scenario    Verdict  Figures on commit 3d0dcb2
==========  =======  ===============================================================
reset_down  FAIL     All 197 holdover offsets of tile 5 after its return more than 2
                     periods from the drift, the first -4 periods against -0.34
                     (410.6 us), the largest error 3.66 periods. epoch_valid fell
                     for 2.7 us at the dp reset. 106 holdover singles with a hit of
                     tile 5 compared, all within 0.98 periods of the physical pass.
                     One mark of tile 8, traced 24 ns after the tile lost
                     alignment at the switch back to the reference, with offset 0
                     against -3 in the model. 801 singles received, none wrong or
                     missing against the traced model
sync_busy   FAIL     All 223 holdover offsets of tile 5 after its return more than 2
                     periods from the drift, the first 0 periods against 2.97
                     (343.5 us), the largest error 3.72 periods. No mark of tiles
                     4, 6 and 7 between the pulse at 37.0 us and the loss at
                     43.27 us. 131 holdover singles with a hit of tile 5 compared,
                     all within 0.97 periods of the physical pass. 19 marks of tiles
                     8 and 13 one period from the model, and 9 singles wrong and 9
                     missing against the traced model
==========  =======  ===============================================================

The holdover singles check does not see the offsets of tile 5 in either
scenario. The error puts the hits of tile 5 3 to 4 periods late, and the
earlier stamps of the other tiles of each event carry its time, as in
sync_down. A hit that arrives early, as in down_loss, would move the event
time, but reset_down runs osc_25 fast, and in sync_busy tile 5 runs fast
against it.

The 19 marks of tiles 8 and 13 that differed from the model in sync_busy
came from the trace matching of section 2.3, which gave two marks of one
key the same trace line before it took the nearest line in time. The RTL
of the sync sum (Specification, section 5.5) passed all eighteen scenarios
(runs/scenario-sum). The offsets of tile 5 stayed within 0.66 periods of its
drift in reset_down and within 1.61 periods in sync_busy, and its holdover
singles within 0.96 and 1.00 periods of the physical pass.

9.4 Coverage
------------

Line coverage merged over the sixteen release runs of commit 8dec0ab
reaches 97.5 % of the annotated RTL lines (3,609 of 3,702), and
runs/scenario-coverage lists the files below 100 %. The twelve runs of
commit 29c9616 reached 97.3 % (3,473 of 3,571, runs/scenario-release). Two faults of the coverage count in
run_top.py were found and fixed earlier: lines hit a million times or more
were dropped from the count, and files with every line hit were left out of
the annotation.

9.5 Four-state and netlist runs
-------------------------------

The four-state run of section 6.3 passed on commits 8551367, 95150c3,
0e8d8b5 and 8dec0ab with no unknown sample (2,566 s, 2,369 s, 2,352 s and
1,405 s, runs/four-state) and on the RTL of the sync sum (2,782 s). The
netlist smoke test of section 6.2 passed on commits cb7b04d, 95150c3,
0e8d8b5 and 8dec0ab and on the RTL of the sync sum (runs/netlist-smoke).
