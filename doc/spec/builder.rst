6.5 Builder Structure
---------------------

The event builder runs in the dp domain at 125 MHz and has no clock-domain
crossing. The aligned level of each receiver and the epoch state reach it
already synchronized to dp, and every other port is a dp valid/ready or room
interface. Its ports are given in the table below.

==============  =========  ======  ==============================================
Port            Width      Dir     Use
==============  =========  ======  ==============================================
clk, rst        1, 1       in      dp clock and its synchronous reset
room_rst_next   4          in      Next cycle's rst, bit g for tiles 4g to 4g+3
cfg_*           bus        in/out  Configuration bus, range 0x2
rx_aligned      16         in      Receiver aligned level, bit t for tile t
epoch_valid     1          in      Epoch state of section 11.4
hit_wr          16         in      Entry word strobe, bit t for tile t
hit_wdata       16 x 108   in      Entry word of section 5.6
hit_room        16         out     Room for the next entry of tile t
key_valid       4          out     Key beat valid, bit k for lane k
key_beat        4 x 26     out     {last, empty, key[23:0]}
key_ready       4          in      Lane k takes the beat
head_valid      1          out     Event header valid
head_data       115        out     {s, untimed, pile-up, tile hits, E, X, Y}
head_ready      1          in      Header taken
==============  =========  ======  ==============================================

Each tile has a merge FIFO of 512 words of 108 bits in three EBR. An entry
always takes a slot of four words, so a time mark takes a whole slot and a
FIFO holds 128 entries of either kind. The entry words are written into the
EBR in the cycle they arrive, and the entry is committed one cycle after its
last word. The top 36 bits of each word are kept in their own EBR with its
own read address, which lets the merge prefetch the first word of later
entries while the body of a released entry is read. A prefetch is issued in
phase 0 of the merge round only. Each tile keeps the top of its next three
entries (mark flag, untimed flag, merge time and pixel bits 15:14) in
registers: the head, the next head and a staged top. A prefetched top is
taken from the second read register of section 6.6 into the stage at the end
of phase 3, and it joins the head and the next head at the end of the
following phase 0, when there is room after the pop. A prefetch is issued
only when the stage will be free by then.

hit_room is high while at least three slots are free, counted from completed
entries only. At most two entries complete in the two cycles before a writer
acts on it, so a writer can act on it one cycle late and still never overfill
the FIFO. Freed slots are counted one cycle late, which can only keep hit_room
low for one more cycle. The slot index moves on after the last word of an
entry, and the commit index follows it one cycle later. hit_room is low in
every cycle in which rst is high. It is driven straight from a flip-flop per
tile, so the correction engine's tile choice starts from flops. That flop
takes room_rst_next, one bit per group of four tiles, which is the first
register of the engine's own copy of the dp reset and equals rst one cycle
later. hit_room is therefore low in the first cycle of a reset as well,
without a gate behind the flop.

6.6 Merge Pipeline
------------------

The merge is a four-stage tournament tree over the sixteen tiles. Each leaf is
a tile with its active flag as valid bit and a 29-bit key made of its head
time and an empty bit. A tile that pops in the current cycle shows its next
head instead, so the leaf is the state after the pop. A tile with an empty
head queue shows the time of its last popped entry with the empty bit set, so
on equal times a queued head wins over an empty tile, and a tile whose last
time is earlier wins over every later head and blocks it. Keys compare modulo
2^29 as in section 2.3, and ties go to the lower tile. The four stages are
given in the table below.

======  ======  ===============================================================
Phase   Stage   Action
======  ======  ===============================================================
0       1       Eight pair selections by the pops, from the compares of phase 3
1       2       Four compares
2       3       Two compares (one per die half) and the four final compares
3       4       Selection of the final result, release decision and the 24
                stage-1 compares of the next round
======  ======  ===============================================================

A decision is taken in phase 3 of every four-cycle round. It releases the
winner when the winner is a queued head, no tile rejoins in the round and the
downstream has room (section 6.8). The winning tile pops in the following
phase 0, and stage 1 of that same cycle already selects the compare made with
its next head, so the next decision sees the pop. A tile can therefore win
every decision while its next head is in the queue, which is the case when
the entry after the popped one was committed before phase 0 two rounds
earlier.

Stage 1 compares each pair of leaves in phase 3 three times: head against
head, and each head against the next head of the other tile. In phase 0 the
pop of either tile selects one result, and the leaves of phase 0 are stored
with it. No head changes between phase 3 and phase 0 other than by the pop,
because staged tops join the queue at the end of phase 0, and no tile goes
inactive at the end of phase 3, so the selected result is the compare of the
phase 0 leaves. The whole round works on the leaves of that cycle. A leaf only
becomes more permissive during a round (a later head, a tile going inactive),
except when a tile rejoins, so a rejoin cancels the decision of its round. A
tile that loses alignment during a round can still be released by that round's
decision, because its head was legal at the start of the round. Its later
entries are drained, starting in the first round whose phase 3 compare saw the
tile inactive (section 6.7).

The merge may wait a few cycles longer than section 6.1 requires, never
shorter. An empty head queue shows the time of the last popped entry, which is
never later than the last time of section 6.1, and a committed entry joins
the head queue four cycles after its prefetch is issued in the next phase 0.

A released hit is moved as four words in phases 0 to 3, and a released mark
is discarded. Its slot is freed after its last word is read. The read data of
each FIFO is registered twice. The first register has no control input and
stays beside the EBR, which can be placed far from the rest of the tile. The
second is zero unless it holds a row of the moved entry or a prefetched top.
The merge selects the moved tile by an OR of the sixteen second registers,
registered once per group of four tiles and once in the token register.
Prefetched tops reach the OR only together with word 0, whose top is replaced
there by a copy of the decision registers. The window receives the words of a
hit on four consecutive cycles, starting five cycles after the pop.

6.7 Activity, Silence and Rejoin
--------------------------------

Every tile is inactive after a dp reset, and the release point is undefined
until the first release. An inactive tile's entries are popped as they arrive
and its hits are counted as lost. A time mark at the head of an inactive tile
makes it active when its receiver is aligned and its merge time is later than
the release point, or when the release point is still undefined. So every
tile joins at its first time mark after a reset, and that join is counted as
a rejoin.

An inactive tile drains one entry per round. The release point is the merge
time of the last released entry, which the merge keeps in its decision
registers from the end of phase 3 on. The head is compared with it in phase 0,
the step is chosen in phase 1, and in phase 2 the head pops. A tile whose head
changes at the end of phase 0, by a pop of the merge or by a staged top that
joins an empty queue, skips the step of that round, because its compare was
made on the head before. A tile that leaves at the end of phase 0 was still
active in the compare of phase 3 and can be released by the decision of the
same round, so it skips the step of that round too. Each tile registers its
inactive flag in phase 3 for this purpose. Without that rule the drain pops
the head in phase 2, the decision still releases the tile at that head's
time, and the pop of phase 0 finds an empty queue and moves the read index
past the commit index, after which the FIFO never reports room again before a
dp reset. A rejoining tile is active from phase 2 with its leaf
shown as empty at the mark time, so the tree of the next round already holds
the other tiles back to the mark, and the merge drops the decision of phase 3.
The drain rate of 31 M entries/s is above anything a link can deliver.

A tile goes inactive when its receiver loses alignment or when its silence
counter runs out. The sixteen silence counters are kept in one LUT RAM and
share one subtractor, which visits one tile per cycle and writes the count
back in the next cycle. A tile marks a hold in every cycle in which it is
inactive or its FIFO holds an entry. A committed entry stays in the FIFO for
several cycles, so a change of the last time of section 6.2 always shows as a
hold and needs no compare of its own. A visit that finds a hold since the
previous visit loads the silence time-out, and any other visit steps the
counter down by 16. The tile goes inactive between 5 and 36 cycles after the
register value has elapsed, because the counter is stepped only once every 16
cycles, a visit takes two cycles and no tile leaves in phase 3 (section 6.6).
It never goes inactive earlier than the register value. A value of zero
disables the time-out.

An epoch return (section 6.2) is detected by a counter of the cycles in which
epoch_valid is low, which saturates at 2,047 and is cleared while the epoch
is valid. A rise of epoch_valid with the counter saturated starts a flush of
16 cycles. During the flush every tile leaves, except in phase 3, its release
point is cleared, no tile drains or rejoins, and each tile sets a flag that
allows its next rejoin only at a time mark whose untimed flag is clear. The
flush covers the decision in flight, so a release in the first round of the
flush cannot leave a holdover release point behind. Tiles drain from the
round after the flush as in any other loss, and the decision that first finds
every tile inactive issues the flush token of section 6.9.

The default time-out of 800 cycles (6.4 us) covers the longest gap between
two entries of a healthy tile that loses one frame to a CRC error. A hit that
arrives just before a time mark is due holds the mark back, so the next entry
can follow the last one by 1 us of idle, 1 us of conversion *(assumed)* and
a frame of 0.85 us, 2.85 us in all. When that frame fails its CRC, the same
sequence can run once more before the next entry is written, which gives
5.7 us. The correction engine can then hold the frame behind one frame of
each of its other three tiles, 3 x 18 cycles (0.43 us), so the gap reaches
6.13 us and the default leaves 0.27 us. A silent tile holds the merge for at
most 836 cycles (6.7 us).

6.8 Stall Rules
---------------

A release needs room for every entry that can already be in flight. The
decision requires at least four free hit slots in every lane buffer, at least
four free event entries in every lane descriptor queue and at least four free
entries in the header queue. A stalled lane therefore stops the merge once
its buffer is full, the merge FIFOs fill behind it, and hit_room stops the
correction units. Nothing is dropped.

6.9 Event Window
----------------

The window stage applies section 6.3 to the released stream in release order.
The decision for a hit is taken on its first word, and the later words carry
Y and the timestamps. Three rules complete section 6.3:

- An event closes as soon as its sixteenth tile hit has joined.
- A decision that finds no active tile at all issues a flush, which closes
  the open event. Without it the last event before a full stop of the tiles
  would stay open, because the release point no longer moves.
- A hit whose merge time is earlier than the event start (a tile whose times
  are not ordered) lies outside the window. It closes the event and opens the
  next one.

Events are numbered in closing order from zero after a reset, and event n goes
to lane n mod 4. The pile-up flag compares with the start time of the previous
event even when that event was closed by a flush. The header queue holds 16
headers in four EBR. Its write is registered once, because the EBR can be
placed far from the window, and its level counts a header from the cycle of
the push.

6.10 Key Generation
-------------------

Each lane has a hit buffer of 128 hits in three EBR and a queue of 16 event
descriptors. The window stage computes the 16-bit key times of a hit while its
words pass (six adders) and writes three rows per hit: the valid mask, the
tile, the times of pixels 0 to 3 and a flag set when pixel 0 is the only valid
pixel, then pixels 4 to 9, then 10 to 15. A hit without a valid pixel is not
buffered. On close it pushes the number of buffered hits of the event to the
lane's descriptor queue.

A lane serializer takes one descriptor, then that many hits. It steps through
the sixteen pixel positions of a hit at one position per cycle and sends a
beat for every valid pixel, and it stops after the last valid pixel. The last
beat of the last hit carries last. An event with no buffered hit sends one
beat with last and empty set. A hit costs one extra cycle to load and an event
two cycles to start, so a hit of 16 valid pixels takes 17 cycles.

The serializer holds one buffer row in registers. The buffer output is
registered once more beside the EBR, so a row reaches the serializer two
cycles after its address. Row 0 is read while the serializer waits, rows 1
and 2 are read while the row before them is sent, and the slot is freed once
its last row is taken or its last valid pixel is sent. Row 0 of the next slot
is then read at once. A hit with a valid pixel above pixel 9 frees its slot at
pixel 9, so the next hit can be taken in the cycle after its last beat. After
a hit whose last valid pixel is pixel 9 or lower, the next hit is taken one
cycle later. A slot is read one cycle after its commit at the earliest,
because a row written in the cycle of its read is not seen. The beats pass a
four-entry queue, so key_ready drives only the output register.

6.11 Throughput
---------------

The merge makes one decision every four cycles, 31.25 M entries/s, and a
decision releases a hit or a mark. At 4 Mcps the tiles deliver 16 M tile
hits/s, so the merge is 51 % busy, and the moving of words runs at the same
rate.

An event of four tile hits has 64 keys. One serializer would need 4 x 17 + 2
= 70 cycles per event against 31.25 cycles between events at 4 M events/s, so
the keys of four events are generated at once, one per lane. Each lane gets
1 M events/s and needs 70 M of its 125 M cycles/s (56 %). The four lanes
together can send 470 M keys/s against 256 M keys/s needed. The lane buffer of
128 hits holds 32 four-hit events, which absorbs the arrival fluctuations of
Poisson traffic. A window of W reference periods adds no work, but a larger
window merges more tile hits into one event, and a 16-hit event (256 keys)
holds its lane for 274 cycles.

The rates measured by the unit testbench (section 6.13) are given in the
table below, in tile hits and keys per 100 dp cycles.

==========  =========  =====  ===============================================
Run         Tile hits  Keys   Limit
==========  =========  =====  ===============================================
merge       22.8       5      One decision per 4 cycles (25), marks included
throughput  21.8       349    Four lanes at 16 keys per 17 cycles (376)
burst       13.3       170    Offered load, 16.6 M tile hits/s
==========  =========  =====  ===============================================

The merge run released an entry every 3.93 cycles. The burst run, at the
4 Mcps rate of the Requirements, kept at most 10 entries in any merge FIFO.

6.12 Counters
-------------

The per-tile counters (lost hits, drops, rejoins) count in three-bit
registers, and a sweep adds one tile per cycle into the full counters, which
are kept in one LUT RAM. A register read uses the read port of that RAM and
holds every stage of the sweep for its cycle. Reads come at most once in 20
cycles, so two visits of a tile are at most 17 cycles apart and a counter read
shows events that are at most 21 cycles old. A tile counts at most five events
of one kind between two visits, which three bits hold. The global counters
(events built, events closed full) count one cycle after the close. Every
counter is cleared by a dp reset and wraps. The register map is in the
Interfaces, register map.

6.13 Verification
-----------------

The unit testbench (tb/builder) drives sixteen random tile streams with
clustered events, dark hits, double hits, events on every tile, empty and
partial pixel masks and time marks after every 100 idle reference periods.
The merge times start near the 2^28 wrap. Each run checks the following:

- Every released entry is the oldest written entry of its tile that was not
  dropped, and its words are unchanged.
- Released merge times never go backwards.
- Headers and key beats of every lane equal those of a reference of the window
  rules, computed from the released stream.
- The lost-hit counter of every tile equals its written hits minus its
  released hits, and tiles without a fault lose nothing.
- Drop and rejoin counters equal the faults of the run plus the first join and
  the final time-out.
- No entry starts while its FIFO is full, no head queue is popped while it is
  empty, and no port is ready or valid during reset.
- Every register that stands for a condition of other registers (the stage-1
  select, the fetch, the staged top, the rejoin compare and the lane flags)
  equals that condition wherever the unit uses it.
- No output port reaches an input port other than rst without passing a flop,
  checked on the netlist elaborated by Yosys (tb/estimate/port_paths.py).

The runs are given in the table below.

==========  ===================================================================
Run         Traffic
==========  ===================================================================
normal      About 2 Mcps in real time, random W and G
burst       About 4 Mcps in real time
fast        Every entry ready at once, lanes ready 40 % of cycles
throughput  Every entry ready at once, full pixel masks, lanes always ready
merge       As throughput, with no valid pixel, so only the merge limits
silence     Tile 5 sends nothing for 2,000 periods and rejoins at a mark
crc         Tile 5 loses a frame to a CRC error and a hit holds back its next
            mark, so no entry arrives for 570 periods plus 54 cycles of engine
            wait (6.13 us), and the tile must not be dropped
late        Tile 6 is 1,200 cycles late for 1,000 periods, so it is dropped
            and its late hits are lost
align       Tile 9 loses alignment for 2,000 cycles
epoch       epoch_valid is low from reset and rises at 5,000 cycles. The tiles
            send holdover times from 2^27 + 50,000 - 4,000 with the untimed
            flag, and switch to timed times from 2^27 each within 200 periods
            of the rise
sweep       As align with 300 events on seeds 8 and 18, the loss starting at
            every fourth cycle from 6,000 to 6,400, 202 runs
reset       A dp reset in mid-traffic, a register read in the first cycle after
            it, then a clean run
==========  ===================================================================

The crc run uses the default time-out and also checks that the longest time
the tile's silence counter ran lies between 535 and 799 cycles, above the
previous default of 500 cycles with its 34 cycles of lag. It measured 638 and
644 cycles on its two seeds, less than the gap between the entries because
the last entry before the gap waits in the FIFO for its release.

tb/builder/run_tests.sh runs them under Verilator, with a second seed for
most, and a four-state run under Icarus that checks every output for unknown
values for 3,000 cycles after reset while one event passes. The reference
takes the release order of tile hits with equal merge times from the unit, so
the tie rule of section 6.1 is not checked.

The epoch run also checks that every lost tile hit is untimed or comes before
its tile's first timed mark, and that no entry written in the 5,000 cycles
after the rise waits longer than 250 cycles (2 us) beyond the longest wait of
the entries written before it. On seeds 21 and 22 the longest waits are 310
and 284 cycles before the rise and 300 and 339 cycles after it. Released
times are checked for order from the first timed release on.

The sweep keeps the loss in one phase of the merge round, the phase in which
a leaving tile is still active in the compare. Without the phase 3 inactive
flag of section 6.7, 9 of its 202 runs fail, and 18 of 802 runs fail over
every cycle of the same range with 1,000 events.

tb/builder/plant_bugs.sh plants eleven faults in copies of the unit (window
edge, compare order, early rejoin, last flag, an unknown pile-up flag, FIFO
room, the previous silence default of 500 cycles, a drain without the phase 3
inactive flag, no epoch return, a lane slot count that never falls, hit_room
without room_rst_next), and every one of them fails its run. The silence
default must fail the crc run by a second drop of tile 5, the drain fault
must fail the sweep with a pop of an empty head queue, and hit_room without
room_rst_next must fail the reset run with a port ready in the first cycle of
the reset.