==================================
betimes-pet Design Review Findings
==================================

1. Method
=========

The plan was reviewed before design work by readings that had no part in it
and saw only the Requirements and the plan. Each finding is a concrete case
worked through the plan, with its arithmetic. A second set of cases (S1 to S6)
was raised against the plan later and is handled the same way. Each finding
below names the test or run that covers it. A row whose test does not exist
yet says so.

2. Findings
===========

The findings and their coverage are given in the table below. Severity is
critical (the product cannot meet a requirement), major (a requirement fails
in a mode or after an error) or minor.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A centre tile is in 4/9 of events. At 4 Mcps it is offered 1.78 M
       frames/s against 1.18 M/s, queues 60 frames in a 100 us burst and
       holds the merge watermark back by 51 us. Merge FIFOs of 46 hits
       overflow, and every single of the burst misses 20 us.
     - critical
     - Merge FIFOs hold 128 tile hits. The rates use the busiest tile. Both
       request figures stay, and the latency miss in bursts is recorded in
       the specification, section 12.3, and listed as a known issue.
     - Burst scenario of the top-level testbench (release set), not run yet
   * - R2
     - An EBR reads 36 bits per cycle, so a 390-bit tile hit takes 11
       cycles, and the merge needs 176 M cycles/s of 125 M at 4 Mcps.
     - critical
     - Merge FIFOs are 108 bits wide and move a tile hit in 4 cycles.
     - Event builder throughput run of tb/builder (one release per 3.93
       cycles) and runs/ooc-builder
   * - R3
     - After a 10 ms stall the ordered backlog takes 1.9 ms, so every live
       single misses 20 us. The drain with capture needs 164 MB/s of 140,
       and no read-back path existed.
     - major
     - Live singles go first, the backlog fills free bus slots with the late
       flag, an hr-to-dp FIFO reads the ring back, capture gives way.
     - Murphi output_queues model (runs/model), tb/output stall and drain
       scenarios; the 10 ms top-level stall run is not run yet
   * - R4
     - The link PLLs take only ref_clk, so a lost reference stops all lanes.
     - critical
     - A DCSC feeds the link PLLs from ref_clk or loc_100. Untimed is decided
       per tile hit.
     - tb/top_smoke tb_clock_reset (switch to loc_100), tb/control reference
       stop and return; the top-level reference-loss scenario is not run yet
   * - R5
     - A reset of one domain alone leaves a crossing inconsistent (replayed
       records, replayed host write, lost ring pointers).
     - major
     - Reset bridges per crossing, ring pointers in dp, the burst held in dp
       until hr acknowledges it.
     - resets scenario of the top-level testbench, per-unit reset tests in
       tb/control, tb/output, tb/estimate, tb/builder, tb/link
   * - R6
     - A tile that is aligned but silent freezes the watermark, and all
       merge FIFOs fill in about 90 us.
     - major
     - Silence time-out of 2.7 us, rejoin at a time mark later than the
       release point, losses counted.
     - silence runs of tb/builder; the top-level silence scenario is not
       run yet
   * - S1
     - During a reference loss the tiles drift apart on their holdover
       clocks. At +-50 ppm their coarse times differ by 640 ns after 6.4 ms,
       so one gamma splits into two events, and after seconds the merge
       FIFOs overflow.
     - major
     - Each correction unit tracks its tile's offset against a local clock
       from the time marks, and maps untimed hits onto it (specification,
       section 5.5).
     - tb/correct_group (epoch losses, holdover offsets); a loss lasting
       seconds at top level is not run yet
   * - S2
     - A DCSC in glitchless mode waits for an edge of the outgoing clock, so
       it never leaves a stopped ref_clk and the links stay dead.
     - critical
     - The DCSC switches in its non-glitchless mode while both link PLLs are
       held in reset. The DCSC model needs outgoing edges in glitchless mode.
     - tb/control stopped-reference tests, tb/top_smoke tb_clock_reset
   * - S3
     - One sample per bit cannot follow a tile 50 ppm fast: one bit per lane
       is lost every 50 us, inside a frame during a burst.
     - critical
     - Each lane is sampled twice per bit (IDDRX2F at 800 M samples/s), the
       edge samples steer DELAYF, and the gearbox takes one bit more or
       fewer in a word.
     - tb/link at +-100 and +-200 ppm with jitter and lane skew
   * - S4
     - A second stall during the backlog drain puts new singles in the FIFO
       ahead of older ones still in the ring.
     - major
     - While the ring holds any record, new stalled singles go to its tail.
       FIFO first only while the ring is empty.
     - Murphi output_queues model with two stalls, tb/output second-stall
       scenario
   * - S5
     - A dp reset during a reference loss waits for the stopped ref_clk side
       of its bridge, and a reg reset waits for host_sck edges.
     - major
     - Bridges to ref_clk and host_sck clear the far side asynchronously and
       let the running side become ready alone.
     - tb/control (dp reset with the reference stopped, first SPI access
       after a reg reset), tb/top_smoke tb_reset_bridge
   * - S6
     - An hr reset mid-burst empties the dp-to-hr FIFO, so the repeated
       burst has no data or old ring contents become valid singles.
     - major
     - dp keeps each burst until hr acknowledges it and advances its write
       pointer only then.
     - Murphi spill_pipeline model with two hr resets, tb/output hr reset
       in mid-traffic
   * - A1
     - A shared correction engine stamped the local time L of a time mark when
       it read the mark, not when the mark reached the head of its link FIFO.
       After a retrain while the epoch is invalid, the first mark loads
       O = 16 d without filtering. A mark read 17 cycles late loads O 1,088
       low, the tile's merge times are 136 ns late, and a gamma on four tiles
       splits into two events for tens of microseconds.
     - major
     - L is stamped per tile in the cycle in which a mark's first word
       appears at its FIFO head, and that stamp enters the offset update.
     - tb/correct_group retrain in holdover (a mark waits 50 cycles behind
       the other tiles' frames; the old RTL is off by 39 periods); the
       top-level reference-loss scenario with a retrain in holdover
   * - A2
     - The first frame after realignment reset the sequence reference
       without counting, so hits lost while a link retrains were never
       counted. A bank reset at 2 Mcps loses about 23 frames of four tiles
       in 8.6 us with LOST_HITS unchanged.
     - major
     - The last sequence number and its valid flag are kept through an
       alignment loss and cleared only by a dp reset. 16 bits cover 55 ms at
       the link limit.
     - tb/correct_group alignment drops with lost-hit counts; the top-level
       retrain scenario (lost count equal to the frames sent in the outage)
   * - A3
     - The 4.0 us silence time-out dropped a healthy tile after one CRC
       error. A failed frame and a hit that holds back the next mark leave a
       gap of up to 5.7 us, so about a third of the CRC errors on a centre
       tile would drop it and lose about 1.8 more frames.
     - major
     - The default is 800 dp cycles (6.4 us), two frame periods plus the
       engine wait. A silent tile then holds the merge 6.7 us, inside the
       20 us latency bound.
     - tb/builder crc run (a CRC error and a held-back mark on a busy tile,
       no drop at 800, two drops at 500); the top-level errors scenario

3. Changes After the Review
===========================

The changes below were made to the plan during design. The table gives each
change, its reason and what covers it. The first ten rows were read once
against the Requirements with worked cases. That reading found A1 to A3 in
section 2. The other seven changes held for the cases tried (engine load of
79 M of 125 M cycles/s at 4 Mcps, HyperRAM at 16 + 85 MB/s during a stall,
181 of 208 EBR). The later rows were read the
same way, with the results in section 4.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The link PLLs take ref_clk or loc_100 through a LUT, switched only while
       both PLLs are held in reset
     - Nextpnr 0.11.1 has no route from a DCSC output to a PLL input
     - runs/clock-trial, tb/top_smoke tb_clock_reset
   * - One edge clock and one CLKDIVF per side, shared by its two banks
     - A CLKDIVF takes only ECLK0 of its side, and nextpnr gives ECLK0 to the
       first edge clock of every bank
     - runs/clock-trial
   * - Lanes sampled at 800 M samples/s, link clocks at 200 MHz
     - Case S3
     - tb/link
   * - Four correction engines, each serving four tiles
     - Sixteen per-tile units took 33,400 LUT cells and the design did not fit
     - tb/correct_group, runs/pnr-first
   * - HyperRAM read data captured in fabric flip-flops on hr_rd
     - An ECP5 I/O cell has one clock for both directions
     - runs/pnr-first, tb/output
   * - Silence time-out of 6.4 us (800 cycles) instead of 2.7 us
     - A healthy tile can leave 2.85 us between entries (the model's
       figure), and 6.13 us around a CRC error with the engine wait (A3)
     - tb/builder silence and crc runs
   * - Raw capture taken from the link FIFO read side in dp
     - One crossing (dp to hr) instead of one per link clock
     - tb/output capture scenario
   * - Receiver counters of all sixteen tiles in one EBR bank in dp, fed by
       a snapshot handshake from each receiver
     - The design filled 87% of the logic cells and did not place
     - tb/link, top-level short scenario (counters bit-exact)
   * - Four tile SPI shift engines, each serving four ports in turn
     - Logic cells, as above
     - tb/control
   * - Output FIFOs and staging buffers in block RAM, correction entries in
       block RAM, estimator counters in one LUT RAM bank
     - Logic cells, as above. The EBR count rises from 148 to 177 of 208
     - tb/output, tb/correct_group, tb/estimate
   * - Each estimator lane forms its sixteen products on four multipliers
       over four cycles
     - With 64 multipliers the operand and product flops could not all sit
       beside them (block at 138 to 166 MHz out of context). A sum starts
       at most every 34 cycles
     - tb/estimate (bit-exact vectors, 23 planted faults), runs/ooc-lane
   * - Every dp unit, receiver and configuration stage takes its own copy
       of dp_rst through two registers, two cycles late alike
     - One reset net across the die started the worst dp_clk path
     - Top-level short and resets scenarios, runs/pnr-sixth
   * - One async FIFO module for the link and output crossings, with frame
       commit published one word per link cycle
     - Five copies of the Gray crossing, and a commit that moved the Gray
       pointer by a whole frame
     - tb/fifo (seven settings, per-bit skew model, seven planted faults),
       tb/link, tb/output
   * - Raw capture tap fed from registered receiver pops, counter bank
       written through a register stage with forwarding
     - Long dp_clk paths across the die (runs/pnr-fifth, runs/pnr-sixth)
     - tb/link, top-level short (116 counters) and resets

4. Review of the Later Changes
==============================

The last four rows of section 3, with the correction and builder changes
for A1 to A3 and the new merge pipeline of the event builder, were read
against the Requirements and the specification with worked cases. The
faults found are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - B1
     - A tile that loses alignment in phase 3 of a merge round leaves at the
       end of phase 0, after stage 1 stored it as active. The drain counts
       and pops its head in phases 1 and 2, the decision of phase 3 still
       releases it, and phase 0 pops an empty queue. The FIFO count reads
       255 of 128 and the tile never rejoins (18 of 802 loss cycles in a
       sweep).
     - major
     - Each tile records in phase 3 whether it was already inactive, and only
       such a tile is drained
     - tb/builder align sweep over 202 loss cycles with an empty-pop
       assertion (the old RTL fails 9), planted fault loss_drain
   * - B2
     - Merge times compare modulo 2^28 periods. When the reference returns
       after 0.6 s from a loss at 0.9 s, the last holdover time is
       150,000,000 and the first timed hit 134,217,828, which the compare
       puts 15.8 M periods earlier. Queued holdover entries then wait
       158 ms and their tiles' merge FIFOs fill in 144 us.
     - major
     - A rise of epoch_valid after at least 2,048 dp cycles without it
       flushes the merge. Every active tile leaves and is counted, the release
       point is cleared, each tile rejoins only at a timed mark, and holdover
       entries are drained as lost hits (specification, section 6.2). A sync
       pulse inside the 35 us return window is not handled
     - tb/builder epoch runs, a model test with four tiles switching near
       2^27 within 2 us, planted fault no_return. The traced model takes the
       return times of the run, so the top-level ref_loss and ref_reset
       scenarios cover the flush at a return (runs/scenario-ref_loss)
   * - B3
     - A dp reset during a reference loss clears L, O and O0, and the first
       marks set O0 = O. After 1 s at +-50 ppm the tiles keep an offset of
       10,000 periods against the 4-period window, and multi-tile events
       split until the next sync pulse.
     - major
     - L, O, O0, their flags and the last epoch state survive a dp reset and
       are cleared only at configuration. A dp reset still clears the
       sequence state, the counters and every frame in progress
     - tb/correct_group holdover run over 2.2 s with a dp reset 10 ms into
       the loss (worst error 1.18 periods of 1.5), reset-in-holdover case,
       planted faults reset_base and reset_job
   * - B4
     - The two event-count snapshot enables took the first synchronizer
       flop as a logic input, so a late-resolving request could load the
       hold registers without clearing the counts, or the reverse.
     - major
     - Both enables are decoded behind the second synchronizer flop, and the
       acknowledge changes in the edge in which the hold registers load
       (commit 347ef71)
     - tb/link exact counter checks; the routed crossing check (row L7)
   * - B5
     - A silent tile's last entry can itself wait 2.0 us before it is
       popped, so singles held by it wait up to 14.1 us, not 12.1 us.
     - minor
     - The arithmetic of the specification, section 12.8, is corrected. The
       bound of 20 us holds
     - Top-level silence scenario
   * - B6
     - A tile already retraining when the epoch falls sets O0 at its first
       mark, about 500 us later. At 100 ppm between tile and oscillator the
       error is 5 periods, more than the window.
     - minor
     - Partly fixed. O0 is taken from the last O written when the epoch
       falls, also for a tile that is retraining. The error still grows with
       the outage, to about 10 periods for an outage of 1 ms at 100 ppm
     - tb/correct_group retrain-across-a-loss case (the old RTL gives 0
       against 5.07 periods), planted fault held_base

The other changes held for the cases tried: the four-multiplier sum (51 + j
cycles of latency, 65.3 cycles per event against a budget of 72, weights
fetched before the next gate search ends), the mark stamp at the FIFO head,
the 800-cycle time-out (worst healthy gap about 6.23 us with the extra
pipeline cycles, six more entries per merge FIFO while a tile is held), the
merge compares (804 sweeps over drop and rejoin cycles), the reset copies,
the capture tap and the counter bank forwarding.


5. Review of the Epoch Rule
===========================

The O update was changed so that the first mark of a new epoch loads O = 16 d,
and in an invalid epoch O0 as well, because the sync pulse restarts the
tile's coarse count and the filter followed that jump by 1/16 per mark
(specification, section 5.5). The L stamp of a mark is now copied in the
cycle after its first word is read. One reading of the changed rule, with
the model's HoldoverState and the correction testbench, worked cases through
it. The faults found are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - A tile loses alignment 10 us before a sync pulse, the epoch is lost
       10 us after it, and the tile realigns 500 us later. Its first mark
       belongs to a new epoch in an invalid epoch, so it loads O0 and drops
       the O0 of the old epoch that B6 keeps. At 100 ppm the offset is 0
       against a drift of 5.07 periods.
     - minor
     - None. The O0 of the old epoch cannot be carried over without the
       count that the tile had reached at the sync pulse. The limit is
       stated in section 5.5
     - Worked case in the review, not kept as a test
   * - E2
     - A tile sends no mark across two sync pulses, so its next mark has the
       old parity, and the filter takes a jump of d of about 10^9. An epoch
       loss 100 marks later leaves an offset of 9,947 periods against a
       drift of 0.
     - minor
     - The whole epoch field (tag bits 6:0) of the mark that wrote O is kept
       and compared
     - tb/correct_group case two sync pulses without a mark, planted fault
       epoch_parity
   * - E3
     - A tile leaves holdover at a sync pulse that the module ignores
       (section 11.4). Its hits of the new epoch read before its first mark
       of that epoch take the holdover offset of the old epoch, 11,000
       periods off after 0.55 s at 200 ppm.
     - minor
     - An untimed hit of an epoch that differs from that of O takes no
       offset
     - tb/correct_group case hit before the first mark, planted fault
       hit_epoch
   * - E4
     - The loss of drift between a reference loss and the first mark of the
       new epoch was given as 0.01 periods for 100 us at 100 ppm. It is one
       period, and a busy tile can send no mark for that long.
     - minor
     - Section 5.5 corrected
     - None needed

The other cases held: a normal sync pulse, a loss 5 us before and 0.5 us
after a sync pulse, the sync pulse inside the return window for marks, an
alignment loss across a sync pulse in a valid epoch, a dp reset across a sync
pulse in holdover, hits in flight at a sync pulse, a mark job that meets an
epoch loss, configuration followed by a mark of parity 1, and the stamp copy
a cycle after the read.

6. Review of the Reference Phase
================================

The stored offset O0 is now formed at an epoch loss from the tile phase P,
the reference phase D of the reference monitor and the jump J of the last
sync pulse (specification, sections 5.5, 5.9 and 11.4). One reading of this
rule against the Requirements, the specification and the RTL of the monitor
and the correction engine worked cases through it. The model's
HoldoverState and HoldoverJump took the marks of tiles that count reference
edges and then run on their holdover clocks, with L stamped at the first
dp_clk edge after a mark reaches the FIFO head and 16 D taken from a
cycle-by-cycle copy of the monitor's phase registers. The monitor RTL was
run alone under Icarus for the values of ref_phase. The faults found are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - The monitor adds four 28-bit samples of D in 30 bits. When they lie
       on both sides of the wrap at 2^28, the sum is off by 2^28 for every
       sample past the wrap and 16 D by 2^30. D starts near zero at
       configuration. With the reference 100 ppm fast against dp_clk,
       ref_phase reads 0xbfffffe8, 0x7ffffff8 and 0x40000008 from 101 us to
       161 us after configuration, where 16 D is -24, -8 and 8. A tile whose
       link fell at 95 us gets an offset of -26,843,136 periods against 0
       after an epoch loss at 130 us. An idle tile with its last mark at
       120.9 us gets 13,421,568 periods after a loss at 121.3 us. At 100 ppm
       the wrap returns every 89 minutes and lasts 60 us.
     - major
     - The samples, their pairs and the sum are kept modulo 2^30, so the
       wraps cancel
     - Worked case of the monitor RTL under Icarus, reference 100 ppm fast,
       with HoldoverState on its ref_phase values. tb/control/ref_phase_tb
       checks ref_phase against 5 R - L at +100 and -100 ppm across the
       wrap
   * - F2
     - D follows the reference until the loss is declared, which takes up
       to 4.1 us off frequency. The reference steps to 60 MHz at 0.45 of a
       monitor window, the loss is declared 3.20 us later, and D falls by
       121.6 periods meanwhile. Tiles that take their holdover clocks at the
       step get first offsets of 6 to 36 periods when idle, and 122 periods
       for a tile whose link has been down since 20 us before the step,
       against drifts below 0.6 periods. Events of the idle tiles split,
       because their offsets differ by 30 periods. At 77 MHz the idle tiles
       get 2 to 20 periods. Tiles that follow the reference up to the
       declaration get -5 to 42 periods, because O lags the ramp of d.
     - major
     - A sum becomes ref_phase only at the end of the following monitor
       window, and only if that window was in the return band without a
       stall, so a failing reference leaves D at its value of up to two
       windows earlier (specification, section 11.4)
     - Worked case of four tiles on a reference that steps to 60 MHz and
       77 MHz, monitor windows copied per cycle. tb/control/ref_phase_tb
       steps the reference to 60 MHz, and to 80 MHz and then stops it, and
       checks that ref_phase at the declared loss is a value from before
       the step
   * - F3
     - An untimed hit or mark uses O - O0 whenever both are known, also
       when O0 belongs to an earlier epoch than O. A tile that sets its
       holdover bit before the monitor declares the loss (within 0.33 us of
       a stop, 4.1 us off frequency) takes its offset against the O0 of the
       last loss. After a loss at 0.6 s in epoch 5 and the sync pulse that
       restores the epoch at 1.0 s, such a hit at 1.4 s takes 7,374,069
       periods against about 0. The O0 of a dp reset stays in the epoch of
       O, and the offset then grows by 10,000 periods a second at 100 ppm.
       The rule before this change did the same.
     - major
     - Not merged. A timed mark in a valid epoch ending O0 of its tile mends
       it in every test run, but the layout of that netlist met every clock
       on one seed of eight (runs/pnr-sixteenth), so the mend is kept as a
       patch and listed in the known issues of the README
     - Worked case of HoldoverState across a loss, a return and a hit with
       the holdover bit in a valid epoch
   * - F4
     - A dp reset clears epoch_valid for one monitor window, which acts as
       an epoch loss. It spends every P and drops J, so a later loss gives
       O0 = O to a tile whose link fell before the reset. With dp_clk
       100 ppm fast, a link down at 100 us, a dp reset at 200 us, a loss at
       400 us and realignment at 900 us give an offset of -9 periods against
       a drift of -5.00 (-6 without the reset). With the link down at 90 us,
       a sync pulse at 100 us, a dp reset at 110 us and a loss at 120 us,
       the first mark after realignment loads O0, and the offset is 0
       against -5.00 as in E1.
     - minor
     - A dp reset keeps epoch_valid (specification, section 11.4), so it is
       no epoch loss, and P is kept through it
     - Worked case of four tiles with and without the dp reset. The
       top-level scenario reset_down and the correction testbench's case of
       a dp reset while a link is down (specification, section 5.14)
   * - F5
     - A reference pause shorter than the stall time is not declared. A
       pause of 200 ns leaves 30 dp cycles between divider changes and a
       window count of 46, but phase_gap stops at 7 cycles, so D moves by
       -12 units of 2 ns where a tile that counts reference edges moves by
       -100 and a tile that coasts by 0. A tile with its link down across
       the pause gets O0 off by 17.6 periods at a later loss, or by
       2.4 periods if the tiles coast. A pause of 40 ns gives 1.6 and
       2.4 periods.
     - minor
     - The count of dp cycles between phase toggle changes is 28 bits wide
       and wraps with L, so a pause of any length enters D as the periods it
       lost, as for a tile that counts reference edges. A tile that coasts
       through a pause is not modelled
     - Worked case of the phase registers copied per cycle with pauses of
       40 ns to 250 ns. tb/control/ref_phase_tb checks that pauses of the
       reference move ref_phase by the periods they lost
   * - F6
     - Section 5.5 gives up to 0.8 periods from the L stamps and 0.2 from
       D. A tile that takes J also carries the stamp error of the mark that
       measured J, because that mark and the tile's mark before the sync
       pulse are not a multiple of four reference periods apart when a hit
       falls between them. With dp_clk 54.8 ppm slow, a link down 9.0 us
       before a sync pulse, a loss 10.4 us after it and realignment 20 us
       later, O - O0 gives 1.55 periods against a drift of 0.09, 0.6 of it
       from J, and the offset is 2. The worst of 14,100 such cases is
       1.91 periods against the testbench bound of 2.
     - minor
     - The jump of a sync pulse now comes from the monitor's count of
       reference periods (sync sum S, specification, section 5.5) and adds
       no error. Only S taken from a mark, after the first pulse that the
       monitor sees after configuration, still carries this error
     - Worked cases of a link down across a sync pulse and a loss, random
       and hill-climbed phases. The correction testbench's case of a link
       down across a sync pulse and a loss (specification, section 5.14)
       and the top-level scenario sync_down, whose tile 12 had a worst error
       of 0.94 periods
   * - F7
     - The four samples of D lie a quarter cycle apart, which gives 16 D
       steps of 16 (2 ns, 0.2 periods), as the RTL run shows. Section 11.4
       gives steps of 0.5 ns, and the correction testbench drives ref_phase
       in steps of 4 units and never applies the 2 ns steps of the RTL.
     - minor
     - Section 11.4 gives steps of 2 ns
     - Worked case of the monitor RTL under Icarus, reference 100 ppm fast.
       The top-level scenarios run the monitor RTL with its 2 ns steps; the
       correction testbench still drives steps of 4 units
   * - F8
     - A tile that stays aligned but sends no mark across two sync pulses
       can send the group's first mark after the second. It measures J from
       its P of two epochs before, and the other tiles then measure none. A
       tile whose link fell 10 us before the second pulse takes no J at a
       loss 20 us after it, and its first mark after realignment 500 us
       later loads O0. At 100 ppm its offset is 0 against 5.0 periods.
     - minor
     - The sync sum S adds the jump of every pulse from the monitor's count
       of reference periods, so P of a tile holds across any number of
       pulses without a mark
     - Worked case of HoldoverState with four tiles across two sync pulses.
       The correction testbench's case of a tile silent across two sync
       pulses (specification, section 5.14)
   * - F9
     - Section 5.5 takes J as unknown only when no tile of the group has
       sent a mark of the new epoch. A tile that realigned across the sync
       pulse has O unknown, and its marks measure no J. The first tile to
       mark retrains from 95 us to 104 us, two tiles are busy from 90 us to
       130 us, the sync pulse comes at 100 us and the loss at 120 us. A tile
       down from 90 us to 620 us then gets an offset of 0 against -5.00
       periods at dp_clk 100 ppm fast.
     - minor
     - The sync sum S needs no mark of the group after a pulse
       (specification, section 5.5)
     - Worked case of four tiles with a retrain of the first tile to mark.
       The top-level scenario sync_busy and the correction testbench's case
       of a link down across a pulse and a loss with no mark between them
   * - F10
     - The synchronizer flops have no initial value and the phase registers
       no reset. In a four-state simulation phase_step0 is unknown within
       eight cycles of configuration and ref_phase stays unknown (20,000
       cycles run). P, O0 and J then turn unknown at the first mark and
       loss, and a four-state run with an epoch loss would see unknown merge
       times. The short scenario has no epoch loss.
     - minor
     - The synchronizer flops start at zero
     - Worked case of the monitor RTL under Icarus without initial values

The other cases held. A tile whose link fell 10 us before a sync pulse and
which realigned 500 us after a loss 20 us past the pulse took an offset of
-5 against a drift of -5.00 periods (E1), and a link down 300 us before a
loss at 100 ppm gave -6 against -5.00 (B6). Without a sync pulse the worst
error of 1,500 random cases was 1.17 periods. A loss within 1 us of a sync
pulse leaves J unknown only until the first mark of the new epoch (0.31 us
after the pulse in the case worked), and otherwise behaves as section 5.5
states, as do two sync pulses while a tile is down. A retrain of the first
tile to mark left J to the next tile. When the reference returned and a sync
pulse restored the epoch while a tile was down, no J was measured, because
every P had been spent. An epoch loss in the cycle of a P write or of a J
measurement captures the P and J of that write, and one in the cycle of the
O write makes the capture first and measures no J. A stopped reference holds
D at its last toggle. The wraps of L and O hold, and a toggle that a
metastable flop passes a cycle early or late moves one sample by one cycle,
within the step of D. The reading did not simulate the correction engine RTL
for these cases. The RTL has since run E1, B6 and the cases of F6 and F8 in
the correction testbench (specification, section 5.14), and E1 and B6 in the
top-level scenarios sync_down and down_loss. The behaviour of a tile at a
failing reference is not specified and was assumed as stated in F2, F3 and
F5. The effect on the merge of the faults left open or stated as limits (F3,
F4, F8 and F9) was not run.

7. Review of the Sync Sum
=========================

The stored offset O0 is now formed at an epoch loss from the tile phase P,
the reference phase D and the sync sum S, which adds -80 N for every sync
pulse that the monitor counts (specification, sections 5.5, 5.9 and 11.4).
A dp reset keeps epoch_valid, D stays 5 R - L across a stop, and P is no
longer spent by a loss. One reading of the changed rule against the
Requirements, the specification and the RTL of the monitor and the
correction engine worked cases through it. The engine RTL ran under Icarus
with four modelled tiles that count reference periods, a link delay of 40
dp cycles from a mark's sending to the head of its link FIFO, and the
monitor replaced by its latencies. Every O0 capture and every holdover
offset of an untimed mark was compared with the tile's drift since the
loss. Those runs are compressed in time, with sync pulses 2,400 periods
apart, and the figures for the field are scaled from them. The monitor RTL
ran alone under Icarus for the epoch state after a dp reset and for D
after a pause. The faults found are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - A holdover mark that a tile sends just before the sync pulse that
       ends a loss is read after the pulse has set epoch_valid (sent 5
       cycles before the pulse and read about 35 cycles after it in the
       run). It belongs
       to the epoch before the current one, so it stores P with the sum of
       that epoch, although its count ran on the holdover clock through the
       whole stop while R stood still. P is then off by the periods of the
       stop until the tile's next mark. The tile's link falls 50 cycles
       after the pulse, and the reference stops again 16 us later. With a
       stop of 160 us, O0 of the tile is 16,001.17 periods off, and its
       offsets after realignment are -16,001 against a drift of -0.29. With
       the mark read before the pulse, O0 is 0.51 periods off. The
       reference loss of 2.2 ms in the ref_loss scenario gives 220,012
       periods. When the return pulse is the first after configuration, S
       is taken from such a P, and every older P of the group is off by the
       same amount. The rule before this change stored the same P.
     - major
     - P is written and S is taken only from a mark without the holdover
       bit, that is with job_untimed clear. The case then gives 0.51
       periods, and the other cases of this reading give the same results
     - Worked case of the engine RTL with and without the mend. The
       correction testbench's planted fault holdover_mark and the model's
       case of a mark with the holdover bit. A directed case of a holdover
       mark read after the return pulse, a link loss and a second loss does
       not exist
   * - G2
     - The group counts every pulse that the monitor samples, and takes a
       mark one epoch behind its own as a mark still in flight. A tile in
       holdover keeps its count until the first pulse after the reference
       returns (section 2.2). A pulse sampled while the reference runs at
       60 MHz after a declared loss, or one that comes before a tile has
       relocked, therefore moves the group's epoch and S but not the epoch of
       the tiles.
       From then on every mark counts as one of the epoch before, and P is
       formed with the sum before the last pulse. Every later loss captures
       O0 off by N of the last pulse (2,400 periods in the run, about 10^8
       with a sync period of 1 s) and tags it with the group's epoch, so
       the first holdover mark of every tile loads O0 again. A tile whose
       link is down at the loss then gets an offset of zero against its
       drift (3.44 periods in the run, with the tile at 1,000 ppm, and up
       to 10 periods after a retrain of 1 ms at 100 ppm), as before P was
       kept. Nothing aligns the epochs again before configuration.
     - minor
     - None. Section 5.5 states the case. Counting pulses only while the
       group's copy of epoch_valid is set passed every case of this reading
       except G5, but a pulse between a return and its declaration would
       then clear every P at the next pulse, so a tile down across both and
       a later loss would take O0 = O
     - Worked case of the engine RTL with a pulse during the loss that the
       tiles do not take, a return, a pulse and a loss with one tile down.
       A correction testbench case of the same would cover it
   * - G3
     - A mark one epoch ahead counts as a pulse of unknown N, and S of the
       new epoch is then taken from a mark. The monitor, which missed that
       pulse, gives N of the next one counted from the pulse before the
       missed one, with the known flag set, so S takes the missed period
       twice. A tile whose P was written between the two pulses and that
       sends no mark after the second, such as a tile whose link falls
       1,000 cycles before it, gets O0 off by the missed period at a later
       loss. The run gives O0 2,400.84 periods off and offsets of 2,401
       against a drift of -0.25, and a sync period of 1 s gives about
       10^8 periods.
     - minor
     - After a pulse counted from a mark, the next pulse of the monitor
       adds to S as one of unknown N. A flag set by the pulse from the mark
       and cleared by sync_seen does it. The case then gives 0.84 periods
     - Worked case of the engine RTL with and without the mend. The
       correction testbench's random pulses that do not reach the group,
       checked against its reference, whose test_model.py case covers the
       pulse after a mark one epoch ahead, and the model's case of the same.
       No planted fault removes the flag
   * - G4
     - A dp reset during a loss, after the reference is back in band but
       before the return is declared, puts the monitor in START and then
       SETTLE toward ref_clk, where the next sync pulse sets epoch_valid.
       The monitor RTL set it 10, 1,000 and 2,000 cycles after the end of
       the reset. The event builder clears its count of cycles without the
       epoch at the reset, so a rise within 2,047 cycles (16.4 us) of the
       end of the reset is not taken as a return. The holdover entries
       written after the reset and the first timed entries after the pulse
       then meet in the merge as section 6.2 describes. The comment of the
       builder that a dp reset clears the epoch for one window no longer
       holds.
     - minor
     - The builder keeps its copy of epoch_valid and its low count through
       a dp reset and starts them at configuration, like epoch_valid, so
       every rise after 2,048 cycles without the epoch is a return
     - Monitor RTL run. The builder was read, not run. A top-level
       scenario with a dp reset 10 us after the reference returns and the
       pulse 8 us after the reset would cover it
   * - G5
     - In START the monitor's target is ref_clk, so a sync pulse in the
       first window after a dp reset sets epoch_valid whatever the
       reference does, against the statement of section 11.4 that a dp
       reset neither loses nor restores the epoch. With the reference at
       60 MHz after a declared loss, a pulse 10 or 125 cycles after the
       reset set epoch_valid in the monitor RTL, and the end of the window
       cleared it. The group counts that pulse, which the tiles in holdover
       do not take, and the fall captures O0 again in the group's new
       epoch. The first holdover mark of every tile then loads O0 again,
       and its offset restarts from zero. With tiles at +500 and -500 ppm
       in the engine run, offsets of 12.55 and -12.85 periods dropped to 0.
       Half a second into a loss, tiles at +50 and -50 ppm lose 2,500
       periods each, so they stand 5,000 periods apart and every event
       with hits of both splits until the epoch returns.
     - minor
     - A sync pulse sets epoch_valid only in RUN_REF and during the switch
       back to ref_clk, not in START, so the first window after a reset
       decides alone
     - Monitor RTL run and worked case of the engine RTL. A monitor
       testbench case of a dp reset with the reference at 60 MHz and a
       pulse in the first window would cover it

The change mends F4, E1, F8 and F9 and removes the error of J in F6. A tile
whose link fell 50 cycles before a pulse, with a dp reset at each of 26
points from 60 cycles before the pulse to 150 cycles after it and a loss
100 cycles after it, kept every O0 within 0.84 periods and every mark
offset within 1.25 periods of its drift (3,554 checks). The case of F8, a
tile silent across two pulses that sends the group's first mark after the
second and a tile down across it, gave O0 0.96 periods off. S no longer
depends on which tile marks first after a pulse, except after the first
pulse after configuration and after a mark one epoch ahead, where it is
taken from a mark with an error of up to 1 period as section 5.5 states,
which is how F9 is mended without a run of its own. F3 is left as it was,
and G1 shares its root, a mark with the holdover bit in a valid epoch. G2
and G3 come from the new dependence of S on the pulses that the monitor
counts.

The other cases held. Marks of the old epoch read after a pulse took the sum
of their own epoch. A loss 3 to 500 cycles after the pulse reached the group
captured O0 of the old epoch before the new sum was in place and of the new
one after it, within 1.1 periods either way. The first pulse after
configuration with a loss 20 cycles later gave O0 of the epoch before, as
section 5.5 states, and with a loss 2,000 cycles later S taken from a mark
and O0 within 0.84 periods. Two pulses while S was unknown, then a loss with
a tile down, gave 0.84 periods. A pulse at each of 31 cycles of a mark job
either let its P write through or cancelled it, with every later O0 within
1.84 periods (372 checks). A pulse between the return and its declaration,
with a tile down from before the first loss to after a second loss, gave
that tile O0 0.28 periods off, so P survived the loss, the return and the
pulses. Because 80 times 2^28 is 5 times 2^32, N kept modulo 2^28 gives
-80 N modulo 2^32 exactly, and S, O, L and D stay modular as before. N is
taken in the cycle after the synchronized sync toggle changes, two dp cycles
after the first flop could have sampled the toggle, and holds for a sync
period (rows C12 and C13). The pulse reaches the group's epoch within 3
reference and 7 dp cycles (86 ns), while a mark of the new epoch takes at
least the 100 ns of its own serialization, so a mark cannot come one epoch
ahead in normal operation. The specification does not state this margin. A
pause of 200 ns placed at 22 points around a window end moved ref_phase in
one step of 1,600 units, the 20 periods lost, with no mixed sum. The monitor
alone showed no unknown value on sync_seen, sync_jump or sync_known after
configuration, and the new registers of the engine all have start values.

The reading did not run the top-level testbench, the correction testbench
or synthesis, and the mends of G1, G2 and G3 ran only in the engine cases
above. The mends of G4 and G5 were not run by the reading. The mends of G1,
G3, G4 and G5 are in the RTL, and the mend tried for G2 is not. The behaviour of a tile at a
failing reference, at a pulse during holdover and at a restart of its own
count is not specified and was assumed as stated in G2 and G5. A sensor
ASIC that restarts its count and epoch was not worked. The effect of the
faults on the merge was not run.
