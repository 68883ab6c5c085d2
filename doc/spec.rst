=======================================================
betimes-pet Detector-Module Back End, Specification
=======================================================

1. Design
=========

The back end is one LFE5U-85F-8BG756. It receives hit frames from sixteen
digital SiPM tiles on thirty-two LVDS lanes, corrects every photon timestamp
and count, builds one event per gamma interaction, estimates the event time,
position and energy, and sends one 64-bit list-mode single per accepted event
on a 16-bit bus to the coincidence board. While the bus is stalled, singles
spill to a HyperRAM in order.

The datapath units and their clocks are listed in the table below.

===========================  =====  =========  ===========================
Unit                         Count  Clock      Section
===========================  =====  =========  ===========================
Tile link receiver           16     link       3, 4
Timestamp and count corr.    16     dp         5
Event builder                1      dp         6
Estimator lane               4      dp         7
Position, crystal, energy    1      dp         8
Completion and formatter     1      dp         9
Output bus, list-mode FIFO   1      dp, bus    10
HyperRAM spill and capture   1      dp, hr     10
Registers, SPI, monitors     1      reg        11
Clocks and resets            1      all        13
===========================  =====  =========  ===========================

Figures of the sensor ASIC and of the scanner that this document needs are
not published. Each such figure is marked *(assumed)* where it is given.

2. Time Base
============

2.1 Time unit
-------------

Every time inside the FPGA is counted in one unit, u = 10 ns / 1024 =
9.765625 ps. The reference period (10 ns) is one coarse period and equals
1024 u.

2.2 Epoch and coarse time
-------------------------

The scanner sends a sync pulse on its own pair, sampled with ref_clk. Each
tile resets its coarse counter to zero at a sync pulse and counts reference
periods from there. The sync period is 1 s *(assumed)*, so coarse times
within one epoch stay below 10^8 and below 2^27 (1.342 s).

Tiles on the reference count their epochs from the sync pulses. A tile that
loses the reference runs on its own holdover clock *(assumed ASIC behaviour)*,
keeps counting coarse periods, sets the holdover bit of every frame, and
clears it at the first sync pulse after the reference returns.

2.3 Merge time
--------------

Tile hits are ordered on a 28-bit modular merge time::

   mt = (coarse + epoch_tag[0] * 2^27 - holdover_offset) mod 2^28

where holdover_offset is zero for hits that are not in holdover (section 5.5).
Times a and b compare as a < b when (a - b) mod 2^28 >= 2^27. Because the
sync period is below 2^27 periods, the parity bit keeps the order across a
sync pulse, and comparisons stay correct while compared times lie within
2^27 periods (1.34 s) of each other.

3. Tile Link
============

3.1 Lanes and symbols
---------------------

Each tile sends two LVDS lanes at 400 Mb/s *(assumed ASIC rate, from the
Requirements)*. Each lane carries IBM 8b/10b symbols with its own running
disparity, bit a of each symbol first, at 40 Msymbol/s. Symbols on lane 0
and lane 1 are sent in the same 25 ns slot and form a symbol pair. Payload
byte 2k of a frame is sent on lane 0 and byte 2k+1 on lane 1. The skew
between the two lanes of a tile at the FPGA pins is below one symbol
*(assumed)*.

The control symbols are given in the table below.

=========  ===================================
Symbol     Use
=========  ===================================
K28.5      Idle, on both lanes, comma for word alignment
K27.7      Start of hit frame, on both lanes in one pair
K23.7      Start of time mark, on both lanes in one pair
=========  ===================================

3.2 Hit frame
-------------

A hit frame is 34 symbol pairs (68 symbols, 850 ns). It starts with a K27.7
pair followed by 66 payload bytes, most significant byte of each field
first. The layout is given in the table below.

========  =====  ==============================================
Byte      Bits   Field
========  =====  ==============================================
0 to 1    16     Sequence number, incremented per hit frame
2         8      Tag: bit 7 holdover, bits 6:0 epoch mod 128
3         8      Reserved, zero
4 to 7    32     Coarse time in reference periods since the sync
8 to 63   448    Sixteen 28-bit pixel records, pixel 0 first
64 to 65  16     CRC-16 over bytes 0 to 63
========  =====  ==============================================

Bytes 8 to 63 form one 448-bit big-endian field. Pixel record i occupies bits
447 - 28i down to 420 - 28i of it. The pixel record is given below *(assumed
ASIC format)*.

=======  =====  ============================================================
Bits     Width  Field
=======  =====  ============================================================
27       1      Valid, the pixel's TDC fired
26:25    2      TDC phase, quarter reference periods (256 u each)
24:19    6      TDC coarse delta, reference periods after the frame's coarse time
18:12    7      TDC fine code, 128 bins over one phase
11:0     12     Photon count
=======  =====  ============================================================

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR, bytes fed most significant bit first. Byte 64 holds
CRC bits 15:8. A pixel that did not fire has its record all zero.

The frame length follows from the Requirements, rate budget: 4.4 Gb/s at
2 Mcps with four tile hits per event leaves 550 link bits per tile hit, and a
frame of 68 symbols (680 line bits, 544 payload bits) fits. Section 12 carries
the rates that follow from it.

3.3 Time mark
-------------

A tile that has sent nothing for 1 us sends a time mark, and repeats it every
1 us of idle *(assumed)*. A time mark promises that every later frame of the
tile has a coarse time at or after the mark's, so the ASIC sends no mark
while a hit is being converted *(assumed)*. It is 5 symbol pairs: a K23.7
pair and 8 payload bytes.

========  =====  ==============================================
Byte      Bits   Field
========  =====  ==============================================
0         8      Tag, as in the hit frame
1         8      Reserved, zero
2 to 5    32     Coarse time of the tile when the mark is sent
6 to 7    16     CRC-16 over bytes 0 to 5
========  =====  ==============================================

Between frames and marks the lanes carry K28.5 pairs.

4. Receiver Output
==================

Each receiver checks the CRC of every frame and marks in its link clock
domain, and writes a frame that passes into its async FIFO to dp, one 36-bit
word per 4 payload bytes. A frame that fails its CRC, is cut short by a comma
or an invalid symbol, or finds no room for all its words is removed from the
FIFO again (its write pointer is not published) and counted.

The word format is given in the table below.

=======  =====  ===============================================
Bits     Width  Field
=======  =====  ===============================================
35       1      First word of the frame
34       1      Last word of the frame
33       1      Time mark (1) or hit frame (0)
32       1      Reserved, zero
31:0     32     Payload bytes 4k to 4k+3, byte 4k in bits 31:24
=======  =====  ===============================================

A hit frame is 16 words (payload bytes 0 to 63, CRC removed). A time mark is
2 words (bytes 0 to 5, then two zero bytes). Besides the FIFO, each receiver
gives dp an aligned level through a two-flop synchronizer.

.. include:: spec/link.rst

5. Timestamp and Count Correction
=================================

5.1 Timestamp
-------------

Each tile has a table of 16 TDCs (one per pixel) by 128 fine bins of 18-bit
unsigned entries, T[pixel][fine]. An entry holds the time of the bin's
centre within its phase, the TDC's skew, and a bias of 1024 u that keeps
every entry positive. The bias is a constant offset of every event time and is
not removed. The corrected timestamp of a valid pixel is::

   ts = min(2^18 - 1, delta * 1024 + phase * 256 + T[pixel][fine])

an 18-bit offset from the tile hit's coarse time. An invalid pixel has ts = 0.

5.2 Count
---------

Each tile has 16 count gains G[pixel], 18 bits unsigned with 1.0 = 2^14. The
corrected count of a valid pixel is::

   c = min(65535, (count * G[pixel]) >> 14)

and zero for an invalid pixel.

5.3 Moments
-----------

Pixel i of tile t sits at column gx = 4 (t mod 4) + (i mod 4) and row
gy = 4 (t div 4) + (i div 4) of the 16 x 16 pixel block. The tile hit
carries E = sum c (20 bits), X = sum c gx (24 bits) and Y = sum c gy
(24 bits), summed over its sixteen pixels.

5.4 Sequence gaps and untimed flag
----------------------------------

Each correction unit keeps the last sequence number of its tile. A hit frame
whose sequence number s differs from last + 1 adds (s - last - 1) mod 2^16 to
the tile's lost-hit counter. The first frame after a dp reset sets last
without counting. Last and its valid flag are kept through an alignment loss
and a link reset, so the frames that a tile sent while its link retrained are
counted at its next frame. At the link limit of 1.176 M frames/s the 16-bit
gap covers an outage of 55 ms, against the 1 ms retrain time. A sensor ASIC
that restarts its sequence numbers during an outage adds a gap of frames
that were never sent. The counter is in dp, so it survives a link reset.

A tile hit is untimed when its tag has the holdover bit set, or when the
reference monitor reports the epoch invalid (section 11.4) in the cycle in
which the hit's first word is read from the link FIFO. The untimed flag
travels with the tile hit, so hits in flight at a sync pulse keep their own
state.

5.5 Holdover offset
-------------------

Tiles in holdover drift apart by up to 100 ppm *(assumed tile holdover
stability of 50 ppm)*, so their coarse times are mapped onto the module's own
local clock while the epoch is invalid. Each correction unit keeps a local
time L, in 2 ns steps, that advances by 4 every dp cycle and is used modulo
2^28, and the tile's offset estimate O (2 ns steps times 16, 32 bits, modulo
2^32). L of a time mark is taken in the first cycle in which the mark's first
word is at the head of the tile's link FIFO (fifo_valid with the first-word
bit), so the time that the mark waits there behind other tiles does not
enter the estimate. Every time mark updates O::

   d = (5 * mark_coarse - L) mod 2^28
   e = (16 * d - O) mod 2^32                  (signed)
   O = (O + (e >>> 4)) mod 2^32               (arithmetic shift)

The first mark after configuration, the first after an alignment loss of
the tile and the first of a new epoch load O = 16 d without filtering. A mark
belongs to a new epoch when its epoch (tag bits 6:0) differs from that of the
mark that last wrote the tile's O, because the sync pulse restarts the tile's
coarse count and moves d by five times the count it had reached. The whole
epoch field is compared, so a tile that sends no mark across two sync pulses
is still seen to change epoch.

The stored offset O0 is d of the tile at the epoch loss, times 16. While the
reference is present, d of every tile moves with the oscillator's offset
against the reference, whether or not the tile sends marks. The reference
monitor measures that motion as the reference phase D, in 2 ns steps::

   D = (5 * R - L) mod 2^28

R counts reference periods. D is formed at every change of a toggle that the
reference flips every 3 periods, averaged over the last four changes, and
passed on once per monitor window (section 11.4). R and L advance exactly
between changes, however far apart they are, so D stays 5 R - L across a
stop of the reference.

A sync pulse restarts the coarse count of every tile at once, so d of every
tile moves by -5 N, where N is the number of reference periods since the
sync pulse before it. The monitor counts N in ref_clk and passes it on with
the pulse (section 11.4). Each correction group adds the jump of every pulse
to its sync sum S::

   S = (S - 80 * N) mod 2^32

A mark that updates O in a valid epoch stores the tile's phase::

   P = (O - 16 * D - S_mark) mod 2^32

S_mark is S of the epoch of the mark. The group keeps the tiles' current
epoch, which advances by one at each pulse, and the sums of that epoch and of
the one before it, so a mark of the old epoch that is read after the pulse
still takes the sum of its own epoch. The current epoch is taken from the
first mark after configuration, and from a mark one epoch ahead of it, which
also counts as a pulse of unknown N, and so does the next pulse of the
monitor, whose N then spans two epochs. A mark of any other epoch stores no P,
and so does an untimed mark (holdover bit set, or read while the epoch was
invalid), whose count can have run on the tile's own clock. P of a tile then
stays constant while the tile and the reference run together, across sync
pulses, through link outages, dp resets and reference losses, because R, S and
the tiles' coarse counts all count the same reference periods. This holds when
a tile on the reference counts its periods with a fixed latency, also after a
holdover, and restarts at every pulse that the module sees *(assumed ASIC
behaviour)*. A pulse that the module sees but the tiles do not take, such as
one on a reference that the tiles do not follow, puts the group's epoch one
ahead of the tiles' until configuration. The loss after it then gives O0 an
epoch that the tiles' marks never carry, so the first holdover mark of each
tile loads O0 again, and the drift of a tile whose link is down at that loss
is left out of its offsets. When the epoch becomes invalid, each tile with a
stored P takes::

   O0 = (P + 16 * D_loss + S_loss) mod 2^32

D_loss and S_loss are D and S in the last cycle of the valid epoch, and O0
belongs to the current epoch at the loss. The holdover offset of a tile
whose link is down when the epoch falls then holds its drift from the loss,
however long its link was down, however many sync pulses passed since its
last mark, and whether or not another tile sent a mark after the last pulse.
A tile that has an O but no P takes O0 = O. A tile that has had no O since
configuration keeps O0 unknown until its first mark.

While the epoch is invalid, a mark that loads O also loads O0 with the same
value when O0 is unknown or belongs to another epoch than the mark. An
alignment loss makes O unknown and keeps P, so a tile whose link is down
when the epoch falls takes O0 at the moment of the loss, and its first mark
after realignment loads O alone.

N of the first pulse that the monitor sees after configuration is not
known, because the tiles' count began before it. S of the new epoch is then
taken from the first mark of that epoch, in a valid epoch, of a tile of the
group that has a stored P, as the S that leaves its P unchanged. Until then
a mark of the new epoch stores no P, and a loss takes O0 = P + 16 D_loss +
S of the epoch before the pulse, which belongs to that epoch. The first mark
of the new epoch of such a tile loads O0 again, as the first of an unknown
epoch (section 5.9), and its drift from the loss to that mark is left out of
its offsets. A pulse that comes while S is still unknown clears every P, and
the sum restarts from that pulse. A pulse of unknown N that finds no P in
the group restarts the sum at once, because no P rests on it, and a mark of
the epoch before it then stores no P.

The L stamp of a mark steps in whole dp cycles, so the holdover offset of a
tile can differ from its drift by up to 0.8 periods before rounding. D adds
up to 0.2 periods, because its four phases bring its step to a quarter
cycle. S taken from a mark adds up to 1 period, because it rests on one
unfiltered mark. An untimed hit or mark uses::

   drift           = (O - O0) mod 2^32                          (signed)
   holdover_offset = ((drift * 13107 + 2^19) >>> 20) mod 2^28   (reference periods)

in its merge time while O and O0 are both known, and zero otherwise. The
product divides the drift (in 2 ns steps times 16) by 80. A mark uses O after
its own update, and a timed hit uses zero. An untimed hit of an epoch that
differs from that of O uses zero too, because its coarse count has restarted
since O was formed. Such a hit comes from a tile that left holdover at a
sync pulse that the module ignored (section 11.4) and has sent no mark
since. Every quantity is modular, so the
offset stays correct through the wraps of L (every 0.54 s), of the coarse
time and of O.

L counts cycles of dp_clk, which runs from the local oscillator, so the
holdover offsets map every tile onto the local clock and not onto the
reference. Holdover event times therefore drift against the reference by the
oscillator's own offset, one period in 200 us at 50 ppm, alike for every
tile, and events stay whole. The cycle of each stamp depends on the phase of
dp_clk against the tile, so the bit-exact model takes L from a trace of the
run when it predicts holdover singles (Verification, section 2.3).

L, D, S, O, O0, P, their flags, the epochs of O and O0, the current epoch
and the last epoch state are kept through a dp reset, and so is epoch_valid
(section 11.4). They are cleared only at configuration, with the epoch taken
as valid. A dp reset 1 s into a loss would otherwise leave tiles
at 50 ppm with 10,000 periods between them until the next sync pulse. A dp
reset still clears the sequence state, the counters and every frame and entry
in progress, and no word is read or written while it is asserted. An offset
job that has written O finishes its O0 and holdover offset writes through the
reset, so the three stay consistent. Its mark entry is written only when the
offset write falls after the reset. An epoch loss or an alignment loss during
a dp reset takes effect as at any other time.

5.6 Tile hit entry
------------------

The correction unit writes each tile hit into its tile's merge FIFO as four
108-bit words, and each time mark as one word, in frame order. It writes an
entry only when the FIFO reports room for four words, and otherwise stalls
and leaves the frame in the link FIFO. The word layout is given below.

=====  ========  =====  ================================================
Word   Bits      Width  Field
=====  ========  =====  ================================================
0      107       1      Time mark (1) or tile hit (0)
0      106       1      Untimed
0      105:102   4      Tile
0      101:74    28     Merge time mt
0      73:58     16     Valid mask, bit i for pixel i
0      57:38     20     E
0      37:14     24     X
0      13:0      14     Zero
1      107:84    24     Y
1      83:12     72     ts of pixels 0 to 3, pixel 0 in bits 83:66
1      11:0      12     Zero
2      107:0     108    ts of pixels 4 to 9, pixel 4 in bits 107:90
3      107:0     108    ts of pixels 10 to 15, pixel 10 in bits 107:90
=====  ========  =====  ================================================

A time mark entry is word 0 alone, with bit 107 set, the tile, the untimed
flag and the mark's merge time, and all other fields zero.

.. include:: spec/correct_group.rst

6. Event Builder
================

6.1 Merge
---------

The merge takes entries from the sixteen merge FIFOs in merge time order. Each
FIFO holds 512 words (128 tile hits). The merge keeps for every tile a last
time, the merge time of the newest entry written to its FIFO, and an active
flag.

The head entry of the non-empty active FIFO with the smallest merge time (ties
go to the lower tile number) is released when, for every other active tile,
either its FIFO is not empty or its last time is not earlier than the head
entry's merge time. The merge time of the last released entry is the release
point. After a dp reset every tile is inactive and the release point is not
set, and the first time mark of each tile makes it active (section 6.2). A released time mark is discarded, and a released tile hit goes to the
event window. The merge makes one decision every four dp cycles and moves one
tile hit (four words) in four cycles.

6.2 Silence, loss and rejoin
----------------------------

A tile becomes inactive and is counted in its drop counter when its receiver
loses alignment, or when its FIFO has stayed empty for 800 dp cycles (6.4 us,
set by a register). The silence counters are checked every 16 cycles, so a
tile goes inactive 5 to 36 cycles after the time-out ends. The gap between two
entries of a healthy tile reaches 2.85 us when a hit holds back a time mark
(the time-mark interval of 1 us, an ASIC conversion of 1 us *(assumed)* and a
frame of 0.85 us). A frame lost to a CRC error lets the same sequence run
twice, 5.7 us, and the correction engine can add 0.43 us while it serves its
other three tiles, so the default covers 6.13 us. The 2.7 us of the plan and
the earlier 4.0 us drop such a tile although it has no fault (section 6.7).
While a tile is inactive, the merge pops its head entries and counts each tile
hit as lost. A tile that becomes inactive after the merge has compared the
heads of a round can still be released by that round, and its entries are
popped only from the next round on. A time mark of an inactive tile whose
merge time is later than the release point, or any time mark while the release
point is not set, makes the tile active again and is itself discarded.

When the epoch returns, the holdover merge times of the queued entries
(section 5.5) and the first timed merge times after the sync pulse can lie up
to 2^27 periods apart in either direction, so the compare of section 2.3 cannot
order them. A rise of epoch_valid (section 11.4) after at least 2,048 dp
cycles without it is therefore taken as a return. Every active tile becomes
inactive and is counted in its drop counter, and the release point is
cleared. Until a tile rejoins, only a time mark without the untimed flag can
make it active, so every holdover entry is drained and each of its tile hits
is counted as lost, as are timed hits that come before the tile's first timed
mark. The open event is closed by the flush of a decision that finds no
active tile, or by the window rule at the first timed hit. A dp reset keeps
epoch_valid (section 11.4), so it does not act as a return. The builder's
copy of epoch_valid and its count of cycles without it run through a dp
reset, so a return that comes soon after a reset is taken as well.

A sync pulse that falls between the return of the reference and its
declaration (section 11.4) moves the tiles to timed coarse times while the
epoch is still invalid. The jump then lies inside the untimed stream, where
the rule above does not act, and the merge can hold the new entries until
their times pass those of the holdover entries or the next sync pulse restores
the epoch. This case is not handled.

6.3 Event window
----------------

An event opens with the first released tile hit after the previous event
closed, and its start time s is that hit's merge time. Later released tile
hits with (mt - s) mod 2^28 < W join the event, where W is the window
register in reference periods (default 4, range 1 to 63). The event closes
when a released tile hit lies outside the window, when it holds 16 tile hits,
or when the release point reaches s + W. A tile hit that closes an event by
lying outside the window, or by arriving as the seventeenth, opens the next
event.

An event is untimed when any of its tile hits is untimed. It has the pile-up
flag when the previous event's start time is less than G reference periods
before its own (pile-up guard register, default 8). It carries the sums of
E, X and Y over its tile hits (24, 28 and 28 bits).

6.4 Sort keys and dispatch
--------------------------

Every valid pixel of every tile hit of an event gives one 24-bit sort key::

   key[23:8] = min(65535, ((mt - s) mod 2^28) * 1024 + ts)
   key[7:4]  = tile
   key[3:0]  = pixel

Events are numbered in the order in which they close. Event n goes to
estimator lane n mod 4, so the lanes return results in event order when they
are read in the same rotation. The builder stalls while that lane's input
buffer is full. The keys of an event are sent one per cycle as beats of
{last, empty, key}. An event with no valid pixel sends a single beat with
empty and last set.

The builder sends each event's header to the position, crystal and energy
unit in event order: start time s, untimed, pile-up, E, X, Y and the number of
tile hits.

.. include:: spec/builder.rst

7. Estimator Lane
=================

7.1 Sort
--------

The lane sorts the keys of each event in ascending order of the 24-bit key
value, so equal times are ordered by tile and pixel. It keeps the 32 smallest
keys. Let n be the number of keys kept and t(k) = key(k)[23:8] the time of
kept key k.

7.2 Density gate
----------------

The gate drops early dark counts. It takes the smallest j in 0 to 15 for which
j + M - 1 < n and t(j + M - 1) - t(j) <= D, where M (2 to 8, default 3) and D
(16 bits in u, default 256) are registers. If no such j exists, j = 0 and the
event gets the gate-overflow flag. Keys 0 to j - 1 are dropped.

7.3 Weighted sum
----------------

The weights are a table of 8 energy bins by 16 order statistics, each 18 bits
signed with 1.0 = 2^16. The bin is given by the position, crystal and energy
unit (section 8.3). With m = min(16, n - j) statistics left after the gate,
statistic i is x(i) = t(j + i) for i < m and x(i) = t(j + m - 1) for i >= m,
so the weight of a missing statistic goes to the last one present. The lane
forms::

   acc   = sum over i = 0 to 15 of w[bin][i] * x(i)        (38 bits signed)
   t_est = min(65535, max(0, (acc + 2^15) >>> 16))

An event with no key (n = 0) has t_est = 0 and the gate-overflow flag. The
lane returns t_est and the gate-overflow flag per event, in its event order.

7.4 Double-precision reference
------------------------------

The model evaluates the same weights as real numbers, w / 2^16 before
rounding to 18 bits, on the true photon times of the same detected photons
after the same gate decision. The fixed-point FWHM of t_est against the true
interaction time must stay within 2% of the double-precision FWHM.

.. include:: spec/estimate.rst
   :start-after: .. lane-part
   :end-before: .. position-part

8. Position, Crystal and Energy
===============================

8.1 Position
------------

For an event with E > 0 the position bins are::

   xbin = min(127, floor(8 X / E) + 4)
   ybin = min(127, floor(8 Y / E) + 4)

which places pixel column gx at bins 8 gx to 8 gx + 7. An event with E = 0 has
xbin = ybin = 0.

8.2 Crystal and energy
----------------------

The crystal map holds 128 x 128 entries of 12 bits, addressed by
ybin * 128 + xbin. The crystal gain table holds 4096 entries of 18 bits
unsigned. The energy in keV is::

   energy = min(1023, (E * gain[crystal] + 2^15) >> 16)

The event is inside the energy window when low <= energy <= high, with the
window registers at 250 and 750 keV by default. An event outside the window
gives no single and is counted.

8.3 Energy bin
--------------

The weight bin of an event is min(7, energy >> 7). The unit sends the bin to
lane n mod 4 for event n, in event order, and the lane waits for the bin
before its weighted sum.

.. include:: spec/estimate.rst
   :start-after: .. position-part
   :end-before: .. completion-part

9. Completion and List-Mode Single
==================================

The completion stage reads the lane results in lane rotation and the position,
crystal and energy results in event order, and joins them per event. An event
inside the energy window becomes one list-mode single::

   time = (s * 1024 + t_est) mod 2^38

The 64-bit single is given in the table below.

=======  =====  =================================================
Bits     Width  Field
=======  =====  =================================================
63:26    38     Event time, bit 63 is the epoch parity, bits 62:36 the
                reference periods since the sync, bits 35:26 the fine time
25:14    12     Crystal
13:4     10     Energy, keV
3        1      Untimed
2        1      Late, sent from the backlog
1        1      Pile-up
0        1      Gate overflow
=======  =====  =================================================

The single is sent on the bus as four 16-bit words, bits 63:48 first.

.. include:: spec/estimate.rst
   :start-after: .. completion-part

10. Output Bus and Spill
========================

.. include:: spec/output.rst

11. Registers and Monitors
==========================

.. include:: spec/control.rst

12. Rates, Depths and Latency
=============================

.. include:: spec/budget.rst

13. Clocks and Resets
=====================

.. include:: spec/clocks.rst

.. include:: spec/floorplan.rst
