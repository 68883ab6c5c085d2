.. Estimator lanes, position unit and completion. The lane part belongs at
.. the end of section 7, the position part at the end of section 8 and the
.. completion part at the end of section 9. Each part starts after its marker.

.. lane-part

7.5 Lane Structure
------------------

The module estimator holds four estimator_lane instances and their shared
settings. Every lane runs in the dp domain at 125 MHz, and no signal of these
units crosses a clock domain. The ports of estimator are given in the table
below. Vectors put lane k in bits [(k+1)W-1 : kW].

==============  =========  ======  ============================================
Port            Width      Dir     Use
==============  =========  ======  ============================================
clk, rst        1, 1       in      dp clock and its synchronous reset
cfg_*           bus        in/out  Configuration bus, range 0x3
key_valid       4          in      Key beat valid, bit k for lane k
key_beat        4 x 26     in      {last, empty, key[23:0]}
key_ready       4          out     Lane k takes the beat
bin_valid       4          in      Energy bin valid, bit k for lane k
bin             4 x 3      in      Weight bin of the lane's next event
bin_ready       4          out     Lane k takes the bin
res_valid       4          out     Result valid, bit k for lane k
res_data        4 x 17     out     {gate_overflow, t_est[15:0]}
res_ready       4          in      Result taken
==============  =========  ======  ============================================

A lane is a chain of the stages given in the table below. The input buffer,
the sorter, the hold bank and the sum can each hold a different event.

===================  =========================================================
Stage                Content
===================  =========================================================
Input buffer         2,048 beats of 18 bits in 2 EBR, show-ahead output
Sorter               31 cells of 16-bit times behind one broadcast register
Hold bank            32 times of 16 bits that rotate during the gate search
Operand banks        16 times and 16 weights in four rows of four
Sum                  4 multipliers, a row adder, an accumulator, round and clamp
===================  =========================================================

The input buffer holds 32 events of 64 keys. It takes each beat into an
input register and writes it to the EBR in the next cycle, so key_valid
reaches one flop only. key_ready comes from a flop that is decided one cycle
ahead as if a beat arrived in every cycle in which key_ready was high. Near
full it can therefore stay low for one cycle while an entry is free, but the
whole buffer is used. key_ready is low while the buffer is full or rst is
high. The buffer keeps the last and empty bits and
the time, key bits 23:8. Tile and pixel (key bits 7:0) only decide the order
of equal times, and the kept times t(0) to t(n - 1) are the same for every
order of equal times, so the lane sorts on the time alone and every result is
the one that section 7.1 gives.

7.6 Sorter and Hold Bank
------------------------

The sorter takes one beat per cycle into its broadcast register. In the next
cycle every cell compares its time with the broadcast time, and the new time
is inserted in front of the first cell that holds a larger time or no time.
The cells behind it shift by one place, and the time in the last cell is
lost, so the cells keep the smallest times of the event in ascending order.
An empty beat clears the cells and inserts nothing. The broadcast register
and its strobes exist in four copies, one per group of eight cells, to limit
fanout.

There are 31 cells, because t(31) is never used. The gate reads times up to
t(22) and the sum times up to t(30). The key count n still counts to 32.

Every empty cell holds a copy of the last kept time t(n - 1). A time at or
above t(n - 1) is therefore written to every empty cell, while a smaller time
shifts the empty cells with the others. The test against t(n - 1) is made one
cycle ahead, against the last time that the current insertion leaves, so that
the cells take it from a flop.

The first beat of an event enters the broadcast register only when the cells
hold no event that still waits for the hold bank. The cells therefore never
stall, and one cycle is lost between events. One cycle after the last beat
enters the broadcast register the cells hold the sorted event, and they are
copied into the hold bank in the next cycle if the hold bank is free. Place
31 of the hold bank takes a second copy of cell 30. The key count n (0 to 32)
is copied with the times.

7.7 Gate Search
---------------

The hold bank rotates by one place per cycle, so that after r rotations
place 0 holds time t(r). Each cycle a four-stage pipeline tests candidate r
for r = 0 to 15: it reads places 0 and M - 1, checks r + M - 1 < n, forms
t(r + M - 1) - t(r) and compares it with D. The first candidate that passes
is j. If none passes, j = 0 and the event has the gate-overflow flag. The
bank keeps rotating until it has made a full turn plus j places (32 + j
rotations), so that place i then holds t(j + i). The search never needs a
second copy of the times because the overflow case returns to rotation 0.

M and D are copied from the settings when the event enters the hold bank, so
a register write takes effect from the next event. No selection follows the
search. Because the empty cells hold copies of t(n - 1), place i already
holds t(min(j + i, n - 1)), which is statistic x(i) of section 7.3 for
i = 0 to 15. An event with n = 0 has the gate-overflow flag, and its t_est
is forced to zero in the result register.

7.8 Weight Fetch and Sum
------------------------

The lane takes one bin at a time into a bin register. bin_ready is low from
the cycle after a bin is taken until its 16 weights have been written to the
weight bank. The table holds 128 weights of 18 bits in one EBR, addressed by
bin x 16 + i, and is read one weight per cycle. Each weight passes one flop
after the EBR, because of the EBR's clock to output time, and is then written
into place i of the weight bank. The fetch overlaps the gate search. The next
fetch begins only after the sum is done, because the sum shifts the weight
bank.

The sum starts when the gate search is done, the weights are in place and
the result register is empty. Places 0 to 15 of the hold bank are then copied
into the time bank. Both banks hold statistic i in row i / 4 and column
i mod 4. Four multipliers, one per column, form the products of row 0, and
both banks shift by one row per cycle, so the 16 products take four cycles.
Each multiplier reads its operands from free-running copies whose only load
is the multiplier, and each product passes two registers, so that the flops
on both sides of the DSP can be placed beside it. The products are formed in
MULT18X18D blocks inferred from the multiplications.

The four products of a row are added in one registered stage of two adder
levels, which fit in one cycle because their carry chains overlap. An
accumulator adds the four row sums to the 38-bit sum of section 7.3, which
cannot overflow for 16-bit times and 18-bit weights, and neither can a
partial sum. Rounding and the clamp are formed in the result register, and
res_valid rises 10 cycles after the sum starts. The hold bank is free again in
the cycle after the sum starts. The gate-overflow flag and the zero-key flag
of the event are read when the result is written, because they change only at
the end of the next gate search, 32 cycles or more after the sum starts.

7.9 Lane Rates and Latency
--------------------------

An event of k keys occupies the sorter for k + 1 cycles and the hold bank for
about 34 + j cycles, and the two overlap. The rates measured in the lane
testbench (600 events per lane of k keys each, res_ready always high) are
given in the table below.

==================  ==============  ==================
Keys per event      Cycles per      Events per second
                    event           per lane
==================  ==============  ==================
64                  65.1            1.92 M
16                  35.2            3.56 M
1                   35.0            3.57 M
==================  ==============  ==================

At 4 Mcps each lane receives 1 M events/s, so the lanes run at about half of
their rate with 64 keys per event. The latency from the last key taken by an
idle lane to the result transfer is 51 + j cycles (0.41 us to 0.53 us),
one cycle of it in the input register.

7.10 Lane Counters
------------------

The counters LANE_EVENTS, LANE_OVERFLOWS and LANE_TRUNCATED of the four lanes
are kept in one bank of 16 words of 32 bits in distributed RAM in the module
estimator. Word 4k + c holds counter c of lane k, in the order of the register
map. A lane strobes a counter for one cycle when it writes a result or copies
an event of more than 32 keys into its hold bank. The strobe sets a pending
bit, and a sweep visits one word per cycle, so every word is visited once in
16 cycles. The visit reads the word, and the next cycle writes it back plus
one if its pending bit was set. A count therefore shows at most 18 cycles
after its strobe.

No count is lost, because a lane strobes each counter at most once per hold
bank cycle. The hold bank takes an event only after the sum of the previous
one has started and keeps it for at least 34 cycles, which is longer than the
16-cycle sweep. Each word has a valid bit that a dp reset clears, and a word
reads as zero until its first count, so the bank needs no clearing pass.
LANE_BUFFER_PEAK stays a register in each lane.

.. position-part

8.4 Position Unit Structure
---------------------------

The module pce runs in the dp domain. Its ports are given in the table below.

==============  =========  ======  ============================================
Port            Width      Dir     Use
==============  =========  ======  ============================================
clk, rst        1, 1       in      dp clock and its synchronous reset
cfg_*           bus        in/out  Configuration bus, range 0x4 (part)
head_valid      1          in      Event header valid
head_data       115        in      {s, untimed, pile-up, tile hits, E, X, Y}
head_ready      1          out     Header taken
bin_valid       4          out     Energy bin valid, bit k for lane k
bin             4 x 3      out     The same bin on every lane
bin_ready       4          in      Lane k takes the bin
info_valid      1          out     Event result valid, to completion
info_data       53         out     Event result, layout in section 9.1
info_ready      1          in      Event result taken
==============  =========  ======  ============================================

The header is taken into a header register while that register is empty,
so head_ready comes from a flop, and the divider takes it from there when
idle. Two restoring dividers then form 8X / E and 8Y / E, one quotient bit
per cycle. A quotient of 128 or more is detected first and gives bin 127, and
so does a quotient of 124 to 127 after the offset of 4. The division takes 9 cycles after the divider
takes the header, which is one cycle after head_valid and head_ready meet
when the divider is idle.

The lookup pipeline reads the crystal map, registers the crystal and reads
the crystal gain. The gain table is built from EBR in two halves in depth,
and the multiplexer that joins them leaves no time for routing after the
EBR's clock to output time, so the gain is first taken into a flop beside the
EBR. It is then copied with E into operand registers of each multiplier,
which can sit beside their DSP. E x gain is formed as two products of 12 by
18 bits in MULT18X18D blocks, summed with the rounding constant and clamped
to 1023.
The window test and the bin, energy bits 9:7, follow in the result register.
The divider takes the next header while the lookup of the previous event
runs, so the unit takes one event every 10 cycles (12.5 M events/s).

The result register offers the bin to lane n mod 4 and the event result to
completion at the same time. The two transfers complete independently, and
the register is free when both are done. bin_valid and info_valid come
straight from flops, and each ready only clears its own valid, so no output
port of pce depends on an input port other than rst in the same cycle. The
lane pointer starts at lane 0 after a reset.

.. completion-part

9.1 Completion
--------------

The module completion runs in the dp domain. Its ports are given in the table
below.

==============  =========  ======  ============================================
Port            Width      Dir     Use
==============  =========  ======  ============================================
clk, rst        1, 1       in      dp clock and its synchronous reset
cfg_*           bus        in/out  Configuration bus, range 0x4 (part)
res_valid       4          in      Lane result valid, bit k for lane k
res_data        4 x 17     in      {gate_overflow, t_est[15:0]}
res_ready       4          out     Lane k result taken
info_valid      1          in      Event result valid, from pce
info_data       53         in      Event result
info_ready      1          out     Event result taken
single_valid    1          out     List-mode single valid
single_data     64         out     Single of section 9, late bit 0
single_ready    1          in      Single taken
==============  =========  ======  ============================================

The event result word from pce is given in the table below.

=======  =====  ================================================
Bits     Width  Field
=======  =====  ================================================
52:25    28     Start time s
24       1      Untimed
23       1      Pile-up
22       1      Inside the energy window
21:10    12     Crystal
9:0      10     Energy, keV
=======  =====  ================================================

Event results wait in a queue of 32 entries in distributed RAM, which has
the input register of the lane input buffer (section 7.5). Each lane result
is first taken into a result register of its own, and res_ready of
lane k is high exactly while that register is empty and rst is low.
Completion reads the result registers in rotation from lane 0 after a reset.
It joins the head of the queue with the result register of the current lane
when both are valid and, for an event inside the window, the spare entry of
the output stage is empty. An event outside the window is consumed without a
single.

The output stage holds two singles, the single register and a spare. A
joined single goes to the single register when that register is free or
being emptied, and otherwise to the spare, which moves to the single register
before any later single. single_ready therefore only enables the output
stage, and no output port of completion depends on an input port other than
rst in the same cycle. The latencies are given in the table below.

==========================================  =======
Step                                        Cycles
==========================================  =======
res_valid of a lane to its result register  1
Result register to the join                 0 or more
Join to single_valid                        1
==========================================  =======

A lane result with its event already at the head of the queue is offered as
a single two cycles after its res_valid rises. A lane can hand over one
result every two cycles, far more than its rate of section 7.9.

The order of events cannot deadlock. The oldest event not yet joined always
has its keys in its lane and its bin either delivered or at the head of the
pce result register, because pce and the builder both work in event order.
Its lane finishes it, since every earlier event of that lane has already left
through completion.

9.2 Resets and Counters
-----------------------

A dp reset empties every buffer, queue, bank and register of these units and
drops the events in them. Settings return to their reset values and counters
to zero, while the weight, crystal map and crystal gain tables keep their
contents. The write strobes of the tables (the configuration bus copy and
the weight write register) start low at configuration, so no table is
written before the first reset.

tb/estimate/run.sh runs the four lanes from random start values (Verilator
``--x-assign unique --x-initial unique``, seeds 1 to 16), with no host write
and events of every bin in every lane (vector set start, 64 events per lane),
and every result must equal the one that the weights of
data/tables/weights.hex give. The same nine seeds fail when the start value
of the weight write register is removed (mutant 23 of
``tb/estimate/run.sh BUILD mutants``). key_ready, bin_ready, head_ready, info_ready and res_ready are low
in every cycle in which rst is high. The valid outputs fall at the first
clock edge with rst high. In the first cycle after rst falls every port
accepts a transfer and every register can be read.

The counters count up from zero after a reset and wrap at 2^32. An event of
E = 0 is also counted as outside the window when its energy of 0 keV is below
the window. Writes to a table from the host are not read back, and reads of a
table address return zero.

9.3 Port Paths
--------------

Every ready and valid output of estimator, pce and completion comes from a
flop, gated only by rst, so no combinational path runs through two of these
units or from them into the builder or output_unit. The stages that cut
these paths are given in the table below.

===============  ==============================  =============  =======
Boundary         Stage                           Port           Cycles
===============  ==============================  =============  =======
Builder to lane  Input register of the buffer    key_valid      1
Builder to pce   Header register                 head_valid     1
pce to lanes     Bin registers, one per lane     bin_valid      0
pce to queue     Input register of the queue     info_valid     1
Lane to join     Result register per lane        res_valid      1
Join to output   Two-entry output stage          single_ready   0
===============  ==============================  =============  =======

The column of cycles gives the latency that the stage adds. tb/estimate/run.sh
elaborates each unit with Yosys and fails when any output port reaches an
input port other than rst without passing a flop (tb/estimate/port_paths.py). The same script checks event_builder and
output_unit in their own testbench runs.
