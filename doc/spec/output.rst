10.1 Output Path
----------------

output_unit takes the singles of section 9 from completion in the dp domain
and sends them on the 16-bit bus of the Interfaces, Output Bus. Every single
goes into one of two queues. The live queue is a 16-record async FIFO to the
bus domain. The backlog is the list-mode FIFO (2,048 records, 8 EBR), behind
it the spill ring in HyperRAM (2 MB, 262,144 records) and behind that a dp
staging buffer of two bursts (32 records). The bus sender always prefers the
live queue, so a live single never waits behind the backlog, and backlog
records fill the bus slots that live records leave free. Backlog records are
sent with the late flag (bit 2) set.

The blocks and their clocks are given in the table below.

======================  ======  ============================================
Block                   Clock   Content
======================  ======  ============================================
output_spill            dp      Routing, staging, ring pointers, commands
output_capture          dp      Raw frame capture of one tile
async_fifo (2)          dp/bus  Live queue and list-mode FIFO (section 13.9)
output_bus_sender       bus     Record words, replay, live-first choice
async_fifo (2)          dp/hr   Commands to hr, responses to dp
output_hyperram         hr      HyperRAM bursts, I/O cells, read capture,
                                read words through an async_fifo
======================  ======  ============================================

The ports of output_unit are given in the table below.

=================  =========  ======  ================================================
Port               Width      Dir     Use
=================  =========  ======  ================================================
dp_clk, dp_rst     1, 1       in      dp clock and its synchronous reset
bus_clk, bus_rst   1, 1       in      Bus clock (50 MHz) and its synchronous reset
hr_clk, hr_rst     1, 1       in      HyperRAM logic clock (100 MHz) and its reset
hr_ck_clk          1          in      100 MHz at 90 degrees, drives CK
hr_rd_clk          1          in      100 MHz read capture clock
hr_rd_phase_step   1          out     hr_rd phase step request (hr_clk), training only
hr_rd_phase_late   1          out     Step direction, always later
cfg_*              bus        in/out  Configuration bus, range 0x5
single_valid       1          in      Single from completion
single_data        64         in      Single of section 9, late bit 0
single_ready       1          out     Single taken
fifo_valid         16         in      Link FIFO valid of tile t, for capture
fifo_ready         16         in      Link FIFO read by correction unit t
fifo_data          16 x 36    in      Link FIFO word of tile t
bus_*              21         out/in  Output bus pins of the Interfaces, Output Bus
hr_*               13         out/io  HyperRAM pins of the Interfaces, HyperRAM
=================  =========  ======  ================================================

The reset bridges and the hr_rd reset synchronizer are inside the unit, so
the top level connects only the plain domain resets.

Every FIFO and staging buffer of the path is held in block RAM (18 DP16KD),
except the 8-entry read word FIFO of the HyperRAM controller, which is in LUT
RAM. A FIFO write is registered once before the RAM, and the Gray write
pointer is published in the cycle of the RAM write. The list-mode FIFO and
the command FIFO take their data a cycle after the write strobe, straight
from flops of the spill engine, because the staging RAM output is too slow
to pass a multiplexer in the same cycle.

The nine event counters of the output registers (Interfaces, section 3.8)
share one 16-word LUT RAM. Each source keeps a 4-bit count of its own (13 bits
for BUS_RESET_DROPS, which adds a whole queue level at once), and a sweep
folds one count per dp cycle into its 32-bit word, reading the word in one
cycle and writing the sum in the next. The sweep is one-hot, and the host
reads the RAM through a read port of its own, so the sweep never waits and
every count is folded every nine cycles. No source gives more than one event
per cycle, so a count stays below 10, and a queue level is at most 2,064
records. A register read can therefore lag its events by up to 10 dp cycles
(80 ns), and no event is lost.

10.2 Routing of Singles
-----------------------

A single from completion first enters an input stage of two registers, the
entry register and a spare, which moves to the entry register before any
later single. single_ready is high while the spare is empty and dp_rst is
low, so it comes from a flop, and the routing starts from flops of the unit
rather than from completion. The stage adds one dp cycle to every single
that finds it empty. A single is routed in the cycle in which the entry
register offers it, by the first rule of the table below that holds.

====  ==========================================  ==========================
Rule  Condition                                   Destination
====  ==========================================  ==========================
1     Live queue not full                         Live queue
2     Ring empty, staging empty, no staging       List-mode FIFO
      record in flight, FIFO room
3     Staging not full                            Staging tail
4     None of the above                           Held in the entry register
====  ==========================================  ==========================

The live queue fills only while the board holds ready low or the bus is
saturated, so the stall is detected without crossing bus_ready into dp.
Rule 2 lets a stalled single into the FIFO only while nothing older waits in
the ring or in staging. While the ring holds any record, newly stalled
singles are appended behind it, so a second stall during the drain keeps the
backlog in order. The routing ready depends only on registers and is low in
every cycle in which rst is high.

10.3 Spill Ring
---------------

The ring pointers are kept in dp. ring_wr counts bursts of 16 records and
moves only when hr reports that a burst write has completed. ring_rd counts
records and moves only when a read-back record is written into the list-mode
FIFO. The ring holds the records from ring_rd up to 16 x ring_wr, and it is
empty when both are equal. Record r of the ring is stored at HyperRAM record
address r mod 262,144, 8 bytes per record.

In each cycle the spill engine can move one staged record by bypass and
issue one HyperRAM command. The conditions are given in the table below in
priority order, and a bypass holds back a write burst. Every condition starts
from registered flags.

========  ==============================================================  =====================
Priority  Condition                                                       Action
========  ==============================================================  =====================
1         Ring empty, no write in flight, staging not empty, FIFO room    Bypass one staging
                                                                          record into the FIFO
2         No write in flight, 16 records staged, ring room for a burst,   Write burst of the 16
          command room for 17 words                                       oldest staged records
3         No read in flight, read-back register empty, ring not empty,    Read the rest of the
          FIFO room for 16, command room                                  burst that holds
                                                                          ring_rd
4         Host capture read pending                                       Capture read
5         16 capture records staged, capture region not full              Capture burst write
========  ==============================================================  =====================

The staged burst stays in staging until hr reports its write complete, and
only then is ring_wr advanced and the staging space freed. The pipeline has
two stalls that the protocol model needs. Rule 2 of the routing waits while a
bypass record is in its one-cycle staging read, because the FIFO write port
takes one record per cycle and that record is older. A new read waits while
the read-back register holds the last record of the previous burst, because
ring_rd has not yet moved past it and the same record would be read twice.

FIFO room is taken from a free count that is one cycle old. The flags hold
18 entries back (one write in the present cycle, a read burst of 16 and a
bypass record), so the FIFO is never overfilled. A read always reserves a
whole burst even when it asks for fewer records.

10.4 Bus Sender
---------------

The sender runs in bus_clk and sends a record as four words, bits 63:48
first, with bus_first on the first word. It starts a record only while the
registered bus_ready is high, and it always finishes a record once started.
A record of a queue is removed from that queue's FIFO only when its verdict
is known, so the dp side counts every unaccepted record as occupied.

A queue FIFO fetches its next record only while its RAM output holds none,
and moves it to its output register only while that is empty. That gives one
record every two bus cycles and keeps both enables off the sender's decision
path. A queue never starts records faster than that.

The verdict of a record is the registered bus_reject in the fifth cycle after
its first word left the sender register (section 5 of the Interfaces gives
the same instant at the pins). A rejected record is sent again before any
later record of its own queue. A queue therefore starts a new record at most
every 6 bus cycles, and the other queue may send in between. The live queue
wins every slot in which it has a record ready.

The resulting rates are given in the table below.

==================================  ======================
Traffic                             Records per second
==================================  ======================
One queue alone                     8.33 M
Both queues interleaved             12.5 M
Backlog beside 2 M live singles/s   7.0 M (at least)
==================================  ======================

The backlog of a 10 ms stall at 2 Mcps (20,000 records) therefore drains in
about 2.9 ms, not the 1.9 ms of a sender that needs no verdict gap.

10.5 HyperRAM Controller
------------------------

The controller in hr_clk takes commands from an async FIFO and answers
through another. A write command is a header and 16 data records, and the
controller starts the burst only when the whole burst is in its FIFO, because
a HyperRAM write cannot pause. A read command is a header, and the
controller starts it only when the response FIFO has room for 17 words, so
the read never pauses either. Both FIFOs fetch one entry every two cycles at
most, which is twice the record rate of a burst (one 64-bit record every four
hr cycles). The bus transactions, latency and pins are given in the
Interfaces, HyperRAM.

CS# is driven through an ODDRX1F on hr_clk, D0 first. A command starts with
D0 high and D1 low, so CS# falls in the middle of the cycle, and every close
sets both high and reloads the 4-cycle recovery count. No command starts
before that count has run out, which keeps CS# high for at least 5.5 cycles
(55 ns) after every write, read, repeated read, training access and hr
reset, against a tCSHI of 10 ns.

Read data are captured on hr_rd_clk by a rising-edge and a falling-edge
flip-flop beside each pad. An IDDRX1F cannot be used, because an ECP5 I/O
cell has one clock for both directions and the pins are driven on hr_clk. In the hr_rd domain a
word is a pair of samples in which RWDS was high and then low, either within
one hr_rd cycle or across two, so any phase of hr_rd between transitions
works. The read window opens in cycle 5 of the transaction, two cycles after
the last CA cycle, when a device that drives RWDS low in the latency has
ended its latency flag. No pair counts until a low RWDS sample has been seen
inside the window, because the device may instead hold RWDS high through the
latency and drop it for a one-cycle preamble just before the data
(Interfaces, HyperRAM). Without that rule the end of the held flag was taken
as a word, every read came back one word late, and training found no clean
phase. The window reaches hr_rd more than 5 cycles before the preamble, so
the preamble falls inside it at every hr_rd phase. Words cross to hr_clk
through an 8-entry Gray FIFO. A read that sees no word for 63 cycles is
closed and the rest of it is read again.

The hr_rd phase is trained after every hr reset, before the first command
is served. The controller writes two known records at record address
0xFFFFE and reads them back at each of the 48 phases of hr_rd (one step every
16 cycles, section 13.7). Phases p and p + 24 place the rising-edge and the
falling-edge capture flops on the same two points of the 10 ns data period,
so the eye repeats every 24 phases. A phase of the 24 counts as clean only
when both of its reads were clean, and the controller then steps to the
middle of the longest circular run of clean phases. Without that fold a data
edge that is seen at only one of the two phases, because of clock jitter or
a window narrower than one step, leaves a run of up to 47 phases whose middle
is the other phase, on the data edge. A read that times out in training
counts as unclean and is not repeated. Training takes about 30 us. If no
phase reads cleanly, STATUS bit 5 is set and the phase stays where it
started. The two records are outside both regions, so training never touches
ring or capture data.

10.6 Raw Capture
----------------

Capture takes the link FIFO words of one tile in the cycle in which its
correction unit reads them (fifo_valid and fifo_ready both high). It takes a
frame only when staging can hold the whole frame, otherwise the frame is lost
and counted. A frame is stored as one header record and then its payload
words in pairs, first word in bits 63:32. The header is given in the table
below.

=======  =====  ================================================
Bits     Width  Field
=======  =====  ================================================
63:60    4      0xA, header mark
59:56    4      Tile
55       1      Time mark (1) or hit frame (0)
54:48    7      Zero
47:32    16     Frames lost since the previous header, saturating
31:0     32     dp cycle count when the first word was read
=======  =====  ================================================

A hit frame takes 9 records and a time mark 2. Capture bursts of 16 records
fill the region from record address 0x40000 up to 0xFFFEF and stop when it is
full. Capture gives way to every spill write and read, so during a drain its
staging fills and its losses are counted. The host reads the region one
record at a time (registers of section 3.8 of the Interfaces).

10.7 Resets
-----------

Each domain can be reset alone. The outcome of each reset is given in the
table below.

=========  ====================================================================
Reset      Outcome
=========  ====================================================================
dp         Every single in dp, in staging, in the ring and in both queue FIFOs
           is dropped. Ring and capture pointers return to empty, so old ring
           contents never reappear. The hr controller aborts its burst through
           the reset bridge. Counters and CAPTURE_CONTROL return to zero.
bus        The sender stops, and a record cut short on the bus is followed by
           a new bus_first (the board discards it). Both queue FIFOs are
           emptied on both sides, and dp adds their occupancy, plus any write
           made during the reset, to BUS_RESET_DROPS. Singles offered during
           the reset go to staging and the ring and are sent afterwards.
hr         The controller ends its transaction (CS# high) and both hr
           crossings are emptied. dp drops the outstanding burst and issues it
           again from the staged records or from ring_rd, so nothing is lost
           or sent twice. The read phase is trained again before the first
           command. HR_RESETS counts the event.
=========  ====================================================================

The reject and read time-out toggles keep their value through the reset of
their own domain, because dp keeps its copy, and an event in a cycle of that
reset is not counted. REJECTS and HR_ERRORS therefore do not change at a bus
or hr reset.

No port takes a transfer while the logic behind it is in reset. The queue
and hr crossings reach dp through the project reset bridge and two more dp
flops, so the FIFO write sides and the spill engine enter and leave reset on
the same edge. The hr controller does not assert RESET#, so an hr reset keeps
the ring contents.

10.8 Clock-Domain Crossings
---------------------------

The crossings inside output_unit are given in the table below.

==========================  ============  =========================================
Signal                      Direction     Kind
==========================  ============  =========================================
Live queue                  dp to bus     Async FIFO, Gray pointers, 16 records
List-mode FIFO              dp to bus     Async FIFO, Gray pointers, 2,048 records
Commands                    dp to hr      Async FIFO, Gray pointers, 32 x 66 bits
Responses                   hr to dp      Async FIFO, Gray pointers, 32 x 66 bits
Read words                  hr_rd to hr   Async FIFO, Gray pointers, 8 x 16 bits
Read window                 hr to hr_rd   Two flops, level held for the whole read
Reject event                bus to dp     Toggle, at most one per 4 bus cycles
Read time-out event         hr to dp      Toggle, at most one per burst
Queue and hr bridge resets  to dp         Reset bridge, then two dp flops
==========================  ============  =========================================

The queue FIFOs publish the commit pointer, so a record that was fetched but
not accepted still counts as occupied in dp.

10.9 Protocol Model
-------------------

The routing, the ring and the replay were model-checked in Murphi before the
RTL was written (make model). The message model covers the live queue, the
FIFO, staging, the ring with its dp pointers, the hr controller, rejects,
stalls that start and end at any point and an hr reset at any point. The
cycle model covers the dp spill pipeline with its read-back and bypass
registers. Both check order per queue, no loss, no duplicate, that no ring
word that was never written reaches the bus, that every message is expected,
and, as a liveness property, that every single reaches the board. The sizes
are a live queue of 1, a FIFO of 2, bursts of 2 and a ring and staging of 2
bursts each.

The model settled the rules of sections 10.2 and 10.3, the stall after the
last read-back record (found by the model), and that the reset bridge empties
both hr crossings once dp has seen the reset. The RTL is more conservative
than the model in two places, which only removes behaviour: the FIFO room is
held 18 entries back, and a read reserves a whole burst. The models leave out
dp and bus resets, capture traffic, HyperRAM timing and the lag of the
synchronized levels. The counterexamples are kept in tests/cases/murphi/.

10.10 Verification
------------------

The unit testbench (tb/output/run.sh) runs output_unit with the project's
ODDRX1F and IDDRX1F models, a behavioural HyperRAM and a coincidence-board
model. The board checks order per queue, duplicates, record contents and the
ready skid, and the testbench measures the live latency. The HyperRAM model
fails a scenario on any CS# high time below tCSHI (10 ns), and a rise and fall
of CS# in one time step counts as a high time of zero. It also fails a write
burst that does not end on a record boundary, except around an hr reset. Its
RWDS between CA and the read data is low, held high or released, as chosen
by +rwds_latency (Interfaces, HyperRAM). The testbench can also make the
model send read bursts without RWDS edges (mute_reads), so that the
controller times out. A scenario also fails when the read
phase training has not found a clean phase, or when the trained sample points
of hr_rd lie less than 1 ns from the model's invalid read data, less the
jitter of hr_rd. The testbench places every hr_rd edge from a running edge
time that each phase step moves by 208.3 ps, and +rd_jitter_ps adds a random
offset of up to that amount to every edge. Two rules are checked inside the
unit: a backlog record never starts while a live record is
ready, and the list-mode FIFO port never has two writers. The run also fails
when an output port reaches an input port other than dp_rst without passing
a flop (tb/estimate/port_paths.py). The scenarios and their results are
given in the table below.

================  ===============================================  ==========================
Scenario          Case                                             Result
================  ===============================================  ==========================
basic             3,000 singles, no stall                          Pass, all live
stall             Stall past the FIFO into the ring, live singles  Pass, ring peak 2,432,
                  during the drain                                 live latency 1.1 us
stall, tCKD       The same with tCKD of 2.5 ns and 4.0 ns, read    Pass, phase trained
2.5 and 4.0       data wrong for 0.8 ns after each change
bypass            Staging used with an empty ring, second stall    Pass
bypass_end        One staged single, FIFO at its room limit, live  Pass, 4 of 4 offers in
                  queue held full by rejects, a single offered     the bypass cycle
                  in the cycle after the bypass
second_stall      Second stall while the ring drains               Pass
reject            10 % rejects, random stalls                      Pass, skid 5 words
random            Rates swept around the bus rate, stalls, 3 %     Pass
                  rejects
hr_reset          Three hr resets in spill writes and read-back    Pass, no loss
bus_reset         Bus reset with 1,000 records queued              Pass, drops equal count
drain_reset       Bus reset while the ring drains                  Pass, drops equal count
dp_reset          dp reset with a full backlog                     Pass
reject_bus_reset  Rejects up to an odd count, then a bus reset     Pass, REJECTS 35 before
                  alone with no traffic. REJECTS must keep its     and after, HR_ERRORS 0
                  count
timeout_hr_reset  One read burst without data, so one read         Pass, HR_ERRORS 1 before
                  time-out and the burst read again, then an hr    and after, no single lost
                  reset alone with no traffic. HR_ERRORS must
                  keep its count
events_dp_reset   One reject and one read time-out, then a dp      Pass, both counters 0
                  reset. Both counters read 0 4,000 cycles after   after the reset
                  it
capture           60 frames of tile 3, read back by register       Pass, 32 frames compared
RWDS held         basic, stall, stall at a tCKD of 4.0 ns,         Pass, 20 clean phases of
high              hr_reset and capture with the latency flag       24 in each, as with RWDS
                  held until the preamble                          low
RWDS              stall with RWDS released until the preamble      Pass, 20 clean phases
released
jitter            stall with no invalid read window, 60 ps of      Pass, 23 clean phases of
                  hr_rd jitter and a tCKD of 2.45 ns, which puts   24, samples 2.39 ns clear
                  the samples of phases 0 and 24 50 ps after a     of a data change
                  data change
four_state        basic, stall, hr_reset and stall with RWDS       Pass
                  released under Icarus, no unknown control
                  output after reset
================  ===============================================  ==========================

Each Murphi counterexample has a directed scenario: FIFO-first during the
drain (second_stall), the write pointer at issue and the unflushed crossings
(hr_reset), backlog before live (stall), the bypass stall (bypass_end) and the
read-back stall (drain_reset). Fifteen planted faults in copies of the RTL
(run.sh --plants) were each caught by their scenario, among them a missing
reset caught by the four-state run, a disabled phase training caught at a
tCKD of 2.5 ns and a close that raises CS# for half a cycle only. A read
capture that takes words before any low RWDS sample is caught by stall with
RWDS held high. A toggle cleared by the reset of its own domain is planted
once for the reject toggle and once for the time-out toggle, and
reject_bus_reset and timeout_hr_reset catch them. The capture scenario does
not finish under Icarus and runs only in Verilator.

The jitter scenario reproduces the loss of read words seen at the top level.
The controller before the fold of section 10.5 took the middle of the longest
run over all 48 phases. On this scenario it found 47 clean phases, trained
both samples to 50 ps after a data change, inside the jitter, and the board
received corrupt ring records with words lost. Over +rd_seed values 1 to 8 that
controller failed four (1, 3, 7 and 8, one of them with no edge seen at all)
and the present one passed all eight. Every trained phase in the table above
lies at least 1.9 ns from the invalid read data.

The results above were obtained with an ODDRX1F model whose output is a
register written on both clock edges (OUTPUT_TB_PRIMITIVES names its folder).
The shortest CS# high time was 55 ns in every scenario. The project's own
model in tb/primitives drives Q as SCLK ? first : second, where first is
written on the same rising edge. At the rising edge after a CS# fall, Q shows
the old D0 (high) for one time step before the new D0 (low) arrives, and every
scenario fails on these zero-width pulses until that model is changed. The
top-level testbench reports the same pulses.

10.11 Timing and Resources
--------------------------

Out of context (tb/output/ooc.sh) the unit was placed with targets a third
above each clock. The results for three seeds are given in the table below,
and every seed meets every target.

=======  ============  ============  ============  ============
Seed     dp_clk        hr_clk        bus_clk       hr_rd_clk
=======  ============  ============  ============  ============
Target   166.7 MHz     133.3 MHz     66.7 MHz      133.3 MHz
1        170.2 MHz     169.4 MHz     188.8 MHz     373.4 MHz
2        170.8 MHz     171.6 MHz     180.4 MHz     390.0 MHz
3        179.3 MHz     164.8 MHz     176.2 MHz     467.7 MHz
=======  ============  ============  ============  ============

The input stage of section 10.2 lowered dp_clk from 188.2 MHz to 170.2 MHz
on seed 1. The worst dp path of seeds 1 and 2 is now the block RAM output of
the response FIFO into its read register (4.26 ns clock to output and 1.6 ns
of routing). The stage does not touch that path, so the loss is taken to be
one of placement, which was not investigated further.

The out-of-context copy replaces the DDR cells by flops and splits the
tristate pins, because nextpnr cannot pack them without pads. The flop that
stands in for an ODDRX1F takes D0 or D1, so the bus data, which drive both
halves, keep their path to the pins. An earlier copy took D0 xor D1, which
made the bus data constant and let synthesis remove the list-mode FIFO and
the logic behind it, and it read the HyperRAM data back from the output
pins. Figures from that copy are not comparable with these.

Nextpnr counts 3,593 logic cells (every LUT4, both halves of each CCU2C and
the LUT RAM slices), 2,650 flip-flops, 12 LUT RAM write ports and 18 DP16KD.
The corrected flow gave 5,246 logic cells, 2,620 flip-flops, 152 LUT RAM write ports and 8 DP16KD for the unit
before its FIFOs and staging buffers moved to block RAM and its counters to
the counter RAM. The unit is now 10 % below the 4,000 LUT4 that the
Requirements estimate for the output bus, spill and capture together.
