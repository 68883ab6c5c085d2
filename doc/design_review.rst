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

3. Changes After the Review
===========================

The changes below were made to the plan during design. They have not yet had
a review by readers outside the design work. The table gives each change, its
reason and what covers it.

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
   * - Silence time-out of 4.0 us instead of 2.7 us
     - A healthy tile can leave 2.85 us between entries (the model's figure)
     - tb/builder silence runs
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
