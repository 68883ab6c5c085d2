4.1 Receiver Structure
----------------------

Each tile has one tile_rx. It samples the tile's two lanes in the link domain
of its bank (link_clk, 200 MHz, and the bank's 400 MHz edge clock eclk),
recovers the bits, decodes and checks the frames, and hands every good frame
to dp through a one-EBR FIFO. Its status is read on the dp configuration bus.
Its event counts go to dp as snapshots, and one counter bank (link_counters,
section 4.8) keeps the counters of all sixteen receivers. The ports are given
in the table below.

==============  =====  ======  ==================================================
Port            Width  Dir     Use
==============  =====  ======  ==================================================
tile_lane_p     2      in      Lane pads, straight to the DELAYF of each lane
eclk            1      in      Bank edge clock, 400 MHz, IDDRX2F ECLK
link_clk        1      in      Bank SCLK, 200 MHz, from CLKDIVF
link_rst        1      in      Link domain reset, synchronous to link_clk
link_rst_relay  1      in      link_rst after one relay register of the bank
dp_clk, dp_rst  1, 1   in      dp clock and its synchronous reset
dp_rst_next     1      in      dp_rst of the next cycle, from the first
                               register of the top level's reset copy
fifo_valid      1      out     Word of section 4 valid (dp)
fifo_data       36     out     Word of section 4
fifo_ready      1      in      Word taken
rx_aligned      1      out     Aligned level, synchronized to dp
events_counts   36     out     Snapshot of the event counts, stable while ready
events_ready    1      out     Snapshot stable (dp)
events_take     1      in      Snapshot taken, a new one is wanted (dp pulse)
cfg_*           bus    in/out  Configuration bus, STATUS and CONTROL of the tile
==============  =====  ======  ==================================================

The parameter TILE (0 to 15) selects the tile's register range. Every lane has
its own DELAYF (DEL_MODE "USER_DEFINED", DEL_VALUE 64) and IDDRX2F. The
IDDRX2F reset is the receiver's own copy of link_rst (section 4.7), and its
ALIGNWD input is unused because the word phase is handled in the fabric.

4.2 Sampling and Eye Tracking
-----------------------------

The IDDRX2F delivers four samples per link_clk cycle, oldest in Q0, at
800 M samples/s, which is two samples per 400 Mb/s bit. One sample of each
pair is the data sample and the other the edge sample. The role selects
which: role 0 takes samples 0 and 2 as data, role 1 samples 1 and 3.

Each data sample pair with a transition between them gives one vote from the
edge sample between them. An edge sample equal to the later data sample saw
the transition early, so it votes for more delay. An edge sample equal to the
earlier data sample votes for less. The votes of a cycle are added into a
filter, and a filter reaching +4 or -4 moves the DELAYF by one tap
(DIRECTION 0 adds delay). After a move the filter rests until the new delay
is seen in the samples, which takes 4 cycles after the MOVE pulse. The loop
figures are given in the table below.

==============================  ===========  ========================================
Figure                          Value        Note
==============================  ===========  ========================================
Tap                             25 ps        Assumed nominal DELAYF step
Sample spacing                  1.25 ns      50 taps
Tracking range                  14 to 114    100 taps, one bit
Filter limit                    4 votes      Two votes at most per cycle
Rest after a move               7 cycles     MOVE pulse and 3 cycles hold
Step interval                   10 cycles    At two votes per cycle
Step interval, typical          12 cycles    At one vote per cycle
Tracking rate                   400 ppm      25 ps per 12 cycles of 5 ns
Needed                          200 ppm      Tile 100 ppm with design margin
==============================  ===========  ========================================

When the filter asks for a tap beyond either end of the range, the delay
walks back by 25 taps (half a sample), the roles swap, and the delay walks
25 taps more. The sampling point then sits in the same place of the eye with
the other role. During the walk the point is at most a quarter bit from the
centre, and the walk takes about 250 cycles. A swap at the upper end moves the
data sample one sample earlier. In the cycle of a swap from role 0 to role 1
the gearbox takes three bits, the last sample of the previous cycle and
samples 1 and 3. A swap at the lower end moves it one sample later, and the
swap from role 1 to role 0 takes one bit, sample 2. Every other cycle takes
two bits. No bit is lost or taken twice. A tile that is slower than the local
clock gives a one-bit cycle every second swap (BIT_SLIPS negative) and a
faster tile a three-bit cycle (positive), both once per 12.5 us at 100 ppm.

The tracking rate is kept at twice the needed figure. A loop that only just
keeps up carries the lag it had after training into the next walk, and the
walk then adds a quarter bit to it, which leaves too little of the eye.

Note that the walk length of 25 taps assumes the nominal tap. A tap that
differs leaves the point off centre after the swap by the difference, and
the loop then pulls it back.

4.3 Word Alignment and Decoding
-------------------------------

The recovered bits go through a 12-bit shift register. A lane that has not
found its word boundary looks for K28.5 (either disparity) at each of the up
to three bit positions that end in the current cycle. The first comma found
sets the boundary, and every tenth bit after it ends a symbol. A K28.5 seen
off the boundary counts as a code error.

One decoder serves both lanes of a tile. Each lane holds its symbol until the
next one, at least three link cycles later, so a lane 1 symbol that completes
in the same cycle as a lane 0 symbol is decoded one cycle later. The lane
queues of section 4.5 absorb the delay. The decoder reads the running
disparity of a symbol's lane one stage before the stage that updates it, so
two symbols of one lane must reach the decoder at least two cycles apart.
Each lane delivers its symbols at least three cycles apart and lane 1 waits
at most one cycle, which leaves two. The decoder checks each symbol against
the 5b/6b and 3b/4b tables and the running disparity of its lane. The legal
symbols are the 256 data symbols and the twelve control symbols of the code
(K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7), each in its form for the
running disparity. A code error is an unknown sub-block, a sub-block of the
wrong disparity, 000111 or 0011 at negative or 111000 or 1100 at positive
disparity, a primary or alternate D.x.7 used where the other is required, or
K28.x with the primary 7. A legal symbol sets the running disparity by its
sub-blocks.

After a code error, and after a restart of the decoder, the running disparity
of the lane is unknown. While it is unknown, a symbol counts as a code error
only if it is legal at neither disparity. The first symbol that is legal at
exactly one disparity sets it again, and a symbol that is legal at both is
balanced and leaves it unknown. A symbol that is illegal at the running
disparity of the sender therefore costs exactly one code error, and the
symbols after it are decoded as sent. This matters for a corruption that keeps
the count of ones, such as K28.5 with its 3b/4b block turned into 1100 or 0011.
Taking the disparity from that block would set the wrong one and fail the next
symbol, often the start symbol of a frame, which would then be lost without a
count of its own. A corrupted symbol that is legal at the running disparity is
not detected there, and if it changed the count of ones, the error shows at a
later symbol.

A comma off the boundary counts as a code error of the next symbol of the
lane, except right after a code error of the same lane. A corrupted symbol can
form a comma with the start of the next one (110000 0011 followed by K23.7 at
negative disparity holds 0011111010 across the boundary), and it then costs no
second error. A comma off the boundary leaves the running disparity as it is.
The lane decoding of the model follows the same rules and the same table of
legal symbols, but does not look for commas off the boundary.

Each lane keeps an error score. A code error adds one, and every 16
symbols without error take one away. The lane fails when the score reaches 8.
A single bit error therefore never costs the alignment, and a wrong boundary,
which gives an error in most symbols, is found within about 16 symbols.

4.4 Training
------------

The receiver trains both lanes together. The states are given in the table
below, and the cycles are link_clk cycles.

========  ==================================================  ===================
State     Action                                              Leaves when
========  ==================================================  ===================
LOAD      DELAYF reloaded to tap 64 (LOADN low for 7 cycles)  Next cycle
SETTLE    Eye tracking runs, no word search                   1,024 cycles
LOCK      Word search on both lanes                           Both lanes locked,
                                                              or 65,537 cycles
CHECK     Both lanes decode                                   512 cycles without
                                                              a lane failing
ALIGNED   Frames are assembled, rx_aligned is high            A lane fails, or a
                                                              retrain is asked
========  ==================================================  ===================

A lane that fails or unlocks in CHECK, or a LOCK that times out, returns to
LOAD. Leaving ALIGNED counts one retrain. The state register is one-hot, and
the lane locks, the LOCK time-out and the retrain request are registered once
before the state uses them. CHECK is therefore entered two cycles after both
lanes lock, and the word search starts one cycle after LOCK is entered. Training takes about 8 us plus the
wait for the first K28.5 pair, so a receiver is aligned again well within
1 ms. Word alignment needs idle pairs between frames. The tile is assumed to
send at least one K28.5 pair within every 500 us *(assumed ASIC behaviour)*.
At the full frame rate of section 12.2 the link carries no idle, and a
receiver that loses alignment in such a stretch waits for its end.

While the receiver is not aligned the lane queues are held empty and nothing
is written to the FIFO. A frame in progress when alignment is lost is dropped
and counted as cut short.

4.5 Lane Pairing and Frame Check
--------------------------------

Each lane writes its decoded symbols into a four-entry queue. When both queues
hold a symbol, their fronts are taken as one pair. If exactly one front is a
start symbol (K27.7 or K23.7), the other front is dropped, so the two lanes
pair up again on every start pair. A queue that fills while the other is
empty drops its front. The skew between the lanes must stay below one symbol
(section 3.1) for this to pair the right symbols.

A pair of two K27.7 starts a hit frame of 33 data pairs, a pair of two K23.7 a
time mark of 4. Any other pair with a control symbol or a code error ends a
frame in progress as cut short, and a start pair inside a frame cuts it short
and starts the next. The CRC-16/CCITT-FALSE register runs over every byte of
the frame including the two CRC bytes, and a frame passes when it ends at
zero. The zero test is split over two cycles, so a frame is committed or
dropped three link cycles after its last byte. Payload bytes are packed four to a word of section 4 and written to the
FIFO as they complete.

4.6 Frame FIFO and Crossings
----------------------------

The FIFO holds 512 words (32 hit frames) in one EBR. Its write side keeps a
write pointer and a published pointer. Words are written at the write pointer,
and only a frame that passes its CRC copies the write pointer into the
published pointer, whose Gray code crosses to dp. A frame that fails, is cut
short or meets a full FIFO sets the write pointer back to the published one,
so dp never sees any of its words. The FIFO counts as full at 509 words. The
full flag is registered from an occupancy register, two cycles behind the
write pointer, and from a read pointer copy that lags the read side by several
cycles. Words are at least eight cycles apart, so at most one word is written
while the flag is stale.

The read side presents the oldest published word with fifo_valid and holds
it until fifo_ready. The crossings of tile_rx are given in the table below.

====================  ==============  ===================================================
Signal                Direction       Synchronizer
====================  ==============  ===================================================
Published pointer     link to dp      Gray code, two flops (async FIFO)
Read pointer          dp to link      Gray code, two flops (async FIFO)
Aligned, lane locks   link to dp      Two flops, quasi-static levels
Event snapshot        link to dp      Request and acknowledge toggles, two flops each
Retrain request       dp to link      Toggle, two flops and edge detect
Read side busy        dp to link      Registered level, two flops
link reset            link to dp      link_rst and its stretched copy, two flops each
====================  ==============  ===================================================

Every counted event in the link domain steps a narrow count of its own. When
dp toggles the request, the link side copies every count, with the events of
that cycle, into hold registers, clears the counts, and returns the request
through two flops as the acknowledge. The hold registers stay unchanged until
the next request, and dp reads them only while the acknowledge equals the
request. Neither the counts nor the toggles are reset, so a reset on either
side never loses or invents an event. The counts ignore their sources while
the link reset lasts, because every source is cleared by it.

4.7 Resets
----------

A link reset reloads both delay lines and retrains the receiver, and its
stretched copy (16 link cycles) reaches dp through the reset bridge. The frame
assembly is held in reset at once and its unfinished frame is discarded, but
the FIFO write side keeps its pointers and goes on publishing the committed
words, one per link cycle. If dp has started to read a frame at that moment,
it reads the rest of that frame, and the read side is cleared after the last
word. The correction unit therefore never sees a frame cut in two. The write
pointers are cleared only after the write side has seen the read side in
reset (two flip-flops, crossing L11), and the read side leaves reset only
after it has seen them cleared (crossing L12), so the FIFO is emptied on both
sides and no pointer moves while the other side reads it. A frame whose
publication the reset cut short is completed when the link clock runs again,
so while the link PLL relocks the correction engine waits for it (about
10 us after a reference switch).

A dp reset clears the counters and the read side at once, and holds the write
side of the FIFO and the frame assembly in reset through the bridge. The read
side stays cleared for 8 dp cycles after dp_rst falls, so neither side leaves
reset before the other has entered it, also for a reset of one cycle. The lanes
stay aligned through a dp reset, and the first complete frame after it is
delivered. In every cycle in which dp_rst is high, fifo_valid and rx_aligned
are low. fifo_valid is the FIFO's output flop gated by one register,
valid_hold, which takes dp_rst_next and the next state of the read reset, so
the correction engine sees only flops of the receiver and no reset net from
the top level.

The top level relays link_rst through one register per bank, and each
receiver registers the relayed reset in a flip-flop of its own, marked keep
so that Yosys does not merge the copies of the four receivers that share one
reset synchronizer. The route from the synchronizer across the die is then
cut in two and ends at one flip-flop per receiver, and every link-side
register of the receiver acts on the reset two link cycles later than on
link_rst itself. The copy powers up
asserted, because the event counts have no reset and must not sample the
unknown state of the first cycles. The training state machine drives one
restart copy per lane and one for the decoder from its next state. Each copy
equals the LOAD state, which the reset forces, so it reaches the reset inputs
of its logic with no gate in between.

The reset that crosses to dp is link_rst itself or its stretched register
copy (16 link cycles). link_rst is taken directly, because the reset
synchronizer asserts it without a clock while a link PLL relocks. A register
copy would then stay low, and dp would leave its reset and read the stale
published words of the stopped write side. The two cross through two
flip-flops each and are ORed in dp, so each synchronizer samples a
flip-flop.

The link-side delays of the reset and of the pipeline registers in the
control paths are given in the table below, in link cycles.

==================================  ======  ==============================================
Event                               Cycles  Measured from
==================================  ======  ==============================================
Receiver copy of link_rst           2       link_rst rising or falling
Lane and decoder restart            3       link_rst rising, held while LOAD lasts
Stretched reset to dp               0       link_rst rising, also without a clock
Write side of the FIFO in reset     4       link_rst rising
Frame committed or dropped          3       Last byte of the frame
Full flag                           2       Write pointer
CHECK entered                       2       Both lanes locked
LOAD entered on a retrain request   2       Edge detect of the request toggle
Bit slip in the event counts        3       Slip of a lane, other events take 2
==================================  ======  ==============================================

4.8 Counter Bank
----------------

The counters of all sixteen receivers are kept in one bank in dp,
link_counters, which holds 128 words of 32 bits (16 tiles by the 8 counters of
the register map) in two EBRs. Both EBRs are written alike. One is read by the
sweep and the other by the host. The ports are given in the table below.

==============  =====  ======  ==================================================
Port            Width  Dir     Use
==============  =====  ======  ==================================================
clk, rst        1, 1   in      dp clock and its synchronous reset
events_counts   576    in      Snapshots of the tiles, 36 bits per tile
events_ready    16     in      Snapshot stable, one bit per tile
events_take     16     out     Snapshot taken, one pulse per tile
cfg_*           bus    in/out  Configuration bus, offsets 0x10 to 0x17 of every tile
==============  =====  ======  ==================================================

A sweep visits the words in order, tile by tile, one word per dp cycle. It
reads the word, adds the tile's count of that counter from the snapshot, and
writes the sum two cycles later. The readiness of a tile is taken at its first
counter, and after the eighth the bank pulses events_take if the tile was ready,
so each snapshot is added exactly once. A tile that is not ready keeps its
counts for the next visit. Every counter read or clear by the host holds the
sweep for the dp cycle after the access, and a clear is written in that
cycle, so the write port is free for it. The clear writes zero and voids any
update of that word already in the sweep. The hold comes from a register, one
copy for the sweep and one per bank of receivers, so the address decode stays
off the sweep's enables. A read that meets a pending write of its word takes
the pending word. The sweep period P is therefore 128 dp cycles
plus one per host access of the counters. The snapshot and ready level of the
visited tile are selected in two levels, first one of four receivers into a
register per bank in the cycle before the word is read, then one of the four
banks, because the receivers sit at both edges of the die. A snapshot changes
only after its take, so the early selection reads the same values.

The packed snapshot and the width of each count are given in the table below.
The widths hold every event that can occur between two snapshots. The register
bridge issues at most one access every four dp cycles, which makes P at most
171 cycles, but the widths are chosen for an access every second cycle, with
P up to 256 cycles. With the handshake, snapshots are then at most 2.1 us
(420 link cycles) apart.

===========  =====  ======  =======  ======================================================
Counter      Bits   Width   Most     Bound
===========  =====  ======  =======  ======================================================
FRAMES       1:0    2       3        A hit frame takes 34 pairs (850 ns)
MARKS        6:2    5       18       A time mark takes 5 pairs (125 ns)
CRC_ERRORS   11:7   5       18       One per frame or mark
CODE_ERRORS  19:12  8       170      One per symbol, 84 symbols per lane
CUT_FRAMES   25:20  6       46       Two pairs per cut (50 ns), plus the four queued
FULL_DROPS   30:26  5       18       One per frame or mark
RETRAINS     31     1       1        Training takes at least 1,025 link cycles (5.1 us)
BIT_SLIPS    35:32  4       2        Signed, at most one swap per lane in 750 link cycles
===========  =====  ======  =======  ======================================================

After a dp reset the first sweep writes zero to every word and discards the
snapshots it meets, and until it has passed a word, a read of that word returns
zero. An event reaches its counter within two sweep periods, 264 dp cycles
(2.1 us) without host accesses. Events counted up to one sweep period
before the end of a dp reset or before a clear can still be added after it.

