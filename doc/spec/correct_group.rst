5.7 Correction Group
--------------------

One correction engine (module correct_group) serves four tiles, FIRST_TILE to
FIRST_TILE + 3, and four instances with FIRST_TILE = 0, 4, 8 and 12 serve all
sixteen. Per tile it gives the entries of sections 5.1 to 5.6 and answers the
register map of section 5.12. The engine runs in the dp domain and has no
clock-domain crossing. FIRST_TILE must be a multiple of 4, so the four tiles
share one tile row. Its ports are given in the table below.

==============  =========  ======  ==============================================
Port            Width      Dir     Use
==============  =========  ======  ==============================================
dp_clk, dp_rst  1, 1       in      dp clock and its synchronous reset
fifo_valid      4          in      Link FIFO word valid, bit t for local tile t
fifo_data       4 x 36     in      Link FIFO word of section 4
fifo_ready      4          out     Word taken, low while dp_rst is high
rx_aligned      4          in      Receiver aligned level, dp-synchronized
epoch_valid     1          in      Epoch state of section 11.4
hit_wr          4          out     Entry word strobe, low while dp_rst is high
hit_wdata       4 x 108    out     Entry word of section 5.6
hit_room        4          in      Room for the next entry in the merge FIFO
cfg_*           bus        in/out  Configuration bus, range 0x1
==============  =========  ======  ==============================================

The four hit_wdata fields carry the same word, and hit_wr selects the tile.
hit_wdata is defined only in a cycle in which a hit_wr bit is set. Each tile
has its timestamp table in two EBR of 2048 x 9, initialized from
TABLE_DIR/tdc_tile<T>.hex, and its count gains in LUT RAM, initialized from
TABLE_DIR/gain_tile<T>.hex. All four timestamp tables are read for every
pixel. The tables of the other three tiles return zero, so their outputs are
ORed.

5.8 Frame Service
-----------------

The engine serves one frame at a time. A tile is eligible when its link FIFO
shows a word, its hit_room is high and it has no entry in progress. The
eligible tile after the last one served is chosen in round-robin order, so a
tile without room never holds up the other three. The frame is read at one
word per cycle with registered ready flags, and the next tile is chosen in
the cycle after the last word.

The two header words give the sequence check, the untimed flag and the merge
time. The 14 payload words give the 16 pixel records. Words 8 and 15 complete
two pixels, and the second is taken in the next cycle, which is kept free of
words after word 8. Pixels pass a four-entry queue with an output register
and a five-stage pipeline (table read, EBR output register and count product,
sum, clamp with the moment products and E, entry memory with X and Y) at one
pixel per cycle.
Pixel 0 of a frame leaves the queue at least two cycles after pixel 15 of the
frame before, so no pixel is written in the two cycles that write word 0 and
Y of the entry. Every host access holds the queue for its cycle, so a table
write lands between two pixel reads and a gain read finds the gain tables'
read port free.

Every word of an entry passes an entry memory of three EBR (16 rows of 108
bits, one write and one read port), and the EBR output is loaded into the
hit_wdata register without a select. Rows 0 to 7 are {buffer, word} of a
hit, and the pixels of a frame go to the buffer that the frame before did
not use. Row 8 holds a time mark. Words 2 and 3 take six timestamps each in
18-bit lanes of two bytes. The timestamps of word 1 start at bit 83, so a
pixel of word 1 is written together with the low six bits of the pixel
before, and bits 17:15 of pixel 0 are written with Y. The cycles of a hit
entry, counted from the cycle after its last pixel (step 0), are given in
the table below.

======  ==================================================================
Step    Action
======  ==================================================================
0       Word 0 written (header, valid mask, E, X)
1       Y and bits 17:15 of pixel 0 written, row of word 0 read
2 to 4  Rows of words 1 to 3 read, each loaded into hit_wdata a step later
3 to 6  Words 0 to 3 on hit_wdata with their hit_wr bit
======  ==================================================================

A time mark is written in a cycle without a pixel and outside steps 0 to 3
of a hit, read in the next cycle and shown on hit_wdata two cycles later. A
tile becomes eligible again once the last word of its entry is loaded into
the hit_wdata register. hit_room then leaves out at most a time mark started
in that cycle, which the three-slot margin of the merge FIFO covers.

5.9 Time Marks and Holdover Offsets
-----------------------------------

A time mark is handled by a sequencer that the four tiles share. The frame
reader waits while the sequencer is busy, so one mark is in progress at a
time. The steps are given in the table below, one dp cycle each.

======  ========================================================================
Step    Action
======  ========================================================================
1       d = 5 mark_coarse - L, modulo 2^28. Take 16 D, and S of the mark's
        epoch, and read P of the tile
2       Read O of the tile and the epoch of O0
3       16 d - O
4       New O, or 16 d for the first mark after configuration, after an
        alignment loss or of a new epoch
5       Write O. Form P = O - 16 D - S, or in a valid epoch the group's S
        when S of the mark's epoch is unknown and the tile has a P
6       In a valid epoch write P when S is known. In an invalid epoch,
        O0 = O follows if O0 is unknown or of another epoch than the mark
7       Read O0, then form the drift O - O0
8-9     Drift times 13107 in one MULT18X18D, low 17 bits and then high 15 bits
10      Round to the holdover offset
11      Write the offset and form the mark entry
======  ========================================================================

A mark takes about 18 cycles from its selection to its entry. The mark entry
uses the offset after its own update. The offset memory has one read port,
which a host read of any address takes first. A read step (1, 2, 7 and the
capture read) then waits one cycle. In step 8 only bits 30:17 of the low
product are kept, because its low 17 bits never carry into bit 20 of the
rounded sum, so the 2^19 rounding term is added as 4 at bit 17.

When epoch_valid falls, every tile that has had an O since configuration owes
O0, including a tile whose link is retraining. The last O and P stay in the
offset memory through an alignment loss, and flags per tile record that an O
was written and that a P was written in a valid epoch. The debt is kept as a
pending flag. A capture reads P and adds 16 D_loss + S_loss, or reads O when
the tile has no P. It writes O0, a holdover offset of zero and the epoch of
O0. P and its flag stay. A hit of a tile with a pending flag uses an offset of
zero, which equals the stored result. A mark first makes its tile's capture
and then starts its update again. The sequencer settles the remaining flags
while no tile is eligible. D_loss, S_loss and the epoch of O0 follow D, S and
the current epoch while the epoch is valid, and hold from the loss until the
last capture is made. S is taken from a mark only outside that time. A capture
keeps the P flag that its read found, also when a pulse clears every P during
the capture, and an epoch loss in the last cycle of a capture owes O0 again.
An epoch loss in the cycle of an O write leaves O0 at the value before that
write. O0 is never valid without an O, so a tile without any O when
epoch_valid falls keeps O0 unknown until its first mark.

The offset memory has no reset and starts at zero from configuration, and
so do the flags and L. During a dp reset the sequencer leaves a job that has
not written O and goes idle. A job that writes O in a reset cycle, or has
written it, runs on up to its holdover offset write, and its mark entry is
dropped if that write falls in the reset. Captures and the O0 write of a
stopped job are not made during a reset, so a debt is settled after it.

A hit takes the holdover offset with its first word. An epoch loss or an
alignment loss in that cycle applies from the next one. The offset itself is
fetched from the offset memory in the first cycle after the frame's
selection without a host read. The sequencer stays idle from the selection
to the end of a hit frame, so the fetched value is the one at the first
word. A host access takes four dp cycles (section 11.2), so the fetch is
done by the first word. The untimed flag is taken from epoch_valid in the
cycle in which the first word is read.

L of a mark comes from a time register per tile, loaded with the local time
in the first cycle in which fifo_valid shows a first word of that tile, and
copied in the cycle after the mark's first word is read. A tile keeps its
ready flag from its selection until its frame is read, also while its link
FIFO is empty. When a link reset empties the FIFO after the selection, the
tile's next first word is therefore read in the cycle in which it shows and
its time register is loaded, and the copy a cycle later takes the new value.
Step 1 comes at least one cycle after the copy. A mark that waits behind the
frames of the other three tiles, for the sequencer or for hit_room keeps the
L of its arrival at the head.

The epoch (tag bits 6:0) of the mark that last wrote O is kept per tile
with the O flags, and so is the epoch of O0. Step 1 compares the first with
the epoch of the mark, and step 4 loads 16 d when they differ. In an invalid
epoch step 6 writes O0 as well when the epoch of O0 differs from that of the
mark. A hit whose epoch differs from that of O takes no holdover offset.
The group keeps the current epoch, S of that epoch and of the one before it,
and a known flag for each sum. A sync pulse moves the current sum to the
one before and adds the jump to it, or marks the new sum unknown when N is
unknown. A pulse during a mark job stops that job's P write and its taking
of S, so the P of a job always rests on the sums of one epoch.

5.10 Throughput
---------------

The group load is derived from the Requirements, rate budget. A centre tile
sends at most 1.176 M frames/s, the link limit, and a group of four tiles
receives up to 4.13 M frames/s during a 4 Mcps burst. The figures are given in
the table below.

======================================  ===================  ===================
Quantity                                Need                 Capacity
======================================  ===================  ===================
Hit frame, reader                       18 cycles            1 + 16 + 1 cycles
Hit frame, pixel path                   18 cycles            16 + 2 cycles
Group, 4 Mcps burst                     74 M cycles/s        125 M cycles/s
Any tile, link limit                    1.176 M frames/s     6.9 M frames/s
======================================  ===================  ===================

The testbench measures 17.96 cycles per frame with all four tiles sending
back to back. A time mark waits for a cycle without a pixel, which back to
back frames leave only after the pixel path drains. A tile sends time marks only while it has no hits, so a mark
never competes with a busy tile of its own. With every tile at the link
limit, each of its frames or marks taking at most 18 cycles, the group needs
85 M cycles/s.

5.11 Per-Tile State
-------------------

The state kept for each tile is given in the table below. The datapath,
the tables' read ports, the multipliers and the sequencer are shared.

======================  =====  ==================================================
State                   Width  Storage
======================  =====  ==================================================
Sequence last           16     LUT RAM
Head time               26     Registers
Flags                   8      Registers (sequence known, O valid, O written,
                               P written, O0 valid, O0 owed, entry in progress,
                               first word at the head)
Epochs of O and O0      14     Registers
O, O0, offset, P        32     Offset memory, LUT RAM with one read port
Counters                32     Counter memory, LUT RAM with a read copy
Pending stall count     6      Registers
======================  =====  ==================================================

A counter changes by a read-modify-write of the counter memory. The host
reads a copy that takes the same writes, because an address select in front
of the read-modify-write loop costs a third of a cycle. Hit, mark and
lost-hit counts are single events, at most one of each kind outstanding, and
the stall counts wait in their pending registers until a rotation over the
four stall counters collects them. The events are at least four cycles apart
and are served within two cycles, so none is lost. The testbench checks this.

5.12 Registers
--------------

Tile t answers at 0x100000 + t x 0x10000 plus the offsets in the table below.
A dp reset clears the counters. The offsets and the tables keep their
contents.

===============  ===========  ======  ==========  =================================
Offset           Name         Access  Reset       Effect
===============  ===========  ======  ==========  =================================
0x0000 + 128 p   TDC_TABLE    W       File        Entry T[p][f] at offset f, bits
+ f                                               17:0. Reads as zero
0x0800 + p       GAIN         RW      File        Gain G[p], bits 17:0
0x1000           STATUS       R       0x00000000  Bit 0 rx_aligned, 1 epoch_valid,
                                                  2 O valid, 3 O0 valid or owed,
                                                  4 sequence known
0x1001           HITS         RC      0x00000000  Tile hit entries written
0x1002           MARKS        RC      0x00000000  Time mark entries written
0x1003           LOST_HITS    RC      0x00000000  Lost hits from sequence gaps
0x1004           STALLS       RC      0x00000000  Cycles in which a frame waited
                                                  in the link FIFO for hit_room
0x1005           OFFSET       R       0x00000000  O
0x1006           OFFSET_BASE  R       0x00000000  O0 as stored
0x1007           HOLDOVER     R       0x00000000  Offset for untimed hits, zero
                                                  while not applied
===============  ===========  ======  ==========  =================================

A write of any value to a counter (RC) clears it. The clear takes effect two
cycles after the write, and the counts of those two cycles are dropped. A
counter read can miss the events of the last few cycles. OFFSET_BASE can
show the old O0 while O0 is owed after an epoch loss, until the next cycle
without an eligible tile or the next mark of the tile. Other offsets read as
zero. The
counters read as zero during the 16 cycles after a dp reset, in which the
counter memory is cleared and no frame is read. An entry never
waits for hit_room in this design, so STALLS counts the cycles in which a
tile shows a word, has no entry in progress and has no room.

5.13 Resources and Timing
-------------------------

The figures of one group (FIRST_TILE = 4) from yosys synth_ecp5 -nowidelut
and nextpnr-ecp5 out of context at 166 MHz are given in the table below
(runs/ooc-correct, run 28, commit 8dec0ab).

=====================================  ============  ============
Figure                                 Group         Budget
=====================================  ============  ============
LUT4                                   1767
CCU2C                                  269
TRELLIS_DPR16X4                        65
LUT4 + 2 x CCU2C + DPR16X4             2370          2400
Flip-flops                             1524          1100
TRELLIS_COMB after packing             2797          1900
DP16KD                                 11
MULT18X18D                             4
=====================================  ============  ============

The 1900 TRELLIS_COMB and 1100 flip-flop budgets are not met. The count
gains and the counter memory stay in LUT RAM, because the host read data is
registered in the cycle of cfg_rd (section 11.2) and an EBR read takes a
cycle more. The four head time registers take 104 flip-flops, and the
copies of the count for E and the two moment multipliers take 48. Each copy
is written in its own always block with ``(* keep *)``, because Yosys merges
equal registers unless every one of them is kept. The flip-flops fall into
77 control sets. Out of context (--placer static) the group reaches the
maximum frequencies in the table below.

======  ==========
Seed    Fmax
======  ==========
1       166.1 MHz
2       172.9 MHz
3       170.9 MHz
4       174.1 MHz
======  ==========

The slowest path of every seed ends in the sequencer's work_data register
(5.74 to 6.02 ns). That of seed 1 starts at job_phased, which selects the
offset memory's read port, and runs through the LUT RAM read and the epoch
compare's carry chain. Seed 1 keeps 0.1 MHz of margin, and an earlier
version with one compare written as a range missed 166 MHz on both seeds
(run 24), so the margin lies within the spread of the placer.

5.14 Verification
-----------------

The testbench tb/correct_group/tb_correct_group.sv (Verilator) drives four
tiles with random frames and time marks and checks every 108-bit word of
every tile against a bit-exact reference written from sections 5.1 to 5.6.
The reference follows the handshakes, and it takes from the design only the
cycles of the sequencer steps that the specification leaves open: step 1,
which samples D and S, O written, the P write step, the read and the end of
each capture owed since an epoch loss, and the mark entry formed. It forms
P, S, D_loss, S_loss and O0 by the rules of section 5.5 and of this section
from those cycles, from ref_phase and from the sync pulses. At every O write
it also compares the design's L stamp with its own. The levels epoch_valid
and rx_aligned change at the falling clock edge.

The testbench drives sync_seen for one cycle and sync_jump and sync_known
with it, and holds both until the next pulse, as the reference monitor
does. At each pulse every tile restarts its coarse count and advances its
epoch, and sync_jump is -80 N for the count N that the tiles reached. The
reference takes the timing of the pulse in the group as given in the table
below, and the run fails if the design differs.

==========================  ==================================================
Event                       Cycle in the group
==========================  ==================================================
Sync pulse                  The cycle after sync_seen
Mark one epoch ahead        The cycle after its step 1, as a pulse of unknown
                            N, unless a pulse acts in step 1 or the cycle
                            before. A sync pulse that acts in the cycle after
                            replaces it
Pulse stopping a P write    From the cycle before step 1 to the cycle before
                            the P write step
Pulse stopping S taken      From the cycle before step 1 to the P write step
S_loss, epoch of O0         S and the current epoch at the start of the last
                            cycle of the valid epoch
Capture from P or O         Decided by P in the cycle of the read
Loss as a capture ends      The tile owes O0 again
==========================  ==================================================

The scenario runs throughput, gaps, sequence gaps, one tile with a
five-slot merge FIFO draining at 1%, one tile with no room while the others
finish, gain reads during traffic, an epoch loss with tiles in holdover and
drifting, 40 epoch changes and 20 alignment losses at random cycles, table
writes, counter clears and a dp reset in mid-traffic with a read in the
first cycle after it. Every return of the epoch comes with a sync pulse,
and one in three changes of the epoch adds a sync pulse inside the valid
epoch. Of these random pulses one in six has an unknown N, one in ten does
not reach the group, so that the next mark of the new epoch is one epoch
ahead, a quarter come while a mark job runs and a quarter as the first word
of a mark is read. The first pulse of the run has an unknown N, as after
configuration. After the throughput phase ref_phase moves as a reference
between -2000 and +2000 ppm from dp_clk would move 16 D, in steps of 4
every fourth cycle with a dither of half a step, and it jumps to a random
value at random cycles while the epoch is invalid. One epoch loss is placed
in the cycle in which the sequencer writes a new O, after pulses that clear
every P and leave S unknown, and O0 must take the old O. An epoch loss
before the first mark of any tile makes the first marks load O0. Two dp
resets of 3 and 12 cycles start in the cycle after an O write in holdover,
so the job finishes its writes and its mark entry is once shown and once
dropped.

The directed cases in the table below follow the random losses, except the
pulse of unknown N, which comes before them as the first pulse of the run.
Tiles that drift do so against the dp cycle, and their drift check requires
the holdover offset after the following marks to stay within 1.5 reference
periods of the tile's drift since the epoch loss. The O0 check reads O0
before the tile's first mark after the loss and requires O of that mark,
less the drift, to lie within 1.5 periods of it, because a first mark that
loads O0 again would hide a wrong O0 from the offset. In the cases marked
"moving reference", ref_phase moves as a reference 200 ppm fast against
dp_clk, every tile counts reference periods from its last sync pulse until
the loss, and from the loss each tile runs at the reference's rate plus its
own offset. A tile whose O0 rests on S taken from one unfiltered mark can be
a period further off, so its bound is the 2 periods of section 5.5.

==========================  ==========================================  =================
Case                        Stimulus                                    Check
==========================  ==========================================  =================
Retrain in holdover         A tile retrains in holdover, and its first  Offset within one
                            mark waits at the head of its link FIFO     period of zero
                            behind two frames of each other tile
Lost hits in a retrain      A tile loses alignment and skips 13         13 lost hits
                            sequence numbers
Retrain across a loss       A tile drifting by 100 ppm loses alignment  Drift check
                            10 us before an epoch loss and realigns
                            500 us after it
Reset in holdover           A tile drifting by 200 ppm gets a dp reset  Drift check
                            20,000 cycles into an epoch loss
Link reset after selection  In holdover, the link FIFO of a tile        Drift check, mark
                            drifting by 100 ppm is emptied in the       read as it showed
                            cycle after the engine chose the tile for
                            a mark, and the tile loses alignment for
                            16 us. Its first mark after the
                            realignment is read in the cycle in which
                            it shows
Sync before a loss          Four tiles on the reference send a mark     Drift check of
                            every 1 us. A sync pulse restarts their     every tile
                            coarse counts from 46,330,724 with the
                            other parity, the epoch is lost 54 marks
                            later, and the tiles then drift by +200,
                            -200, +100 and -100 ppm for 150 marks.
                            Run again with the loss before the first
                            mark of the new epoch
Two sync pulses without     A tile's count restarts after 99,990,000    Drift check
a mark                      and again after 1000 periods before its
                            next mark, which has the old parity. The
                            epoch is lost 100 marks later
Hit before the first mark   A tile drifts by 200 ppm for 500 us in      Entry check, hit
                            holdover, then a sync pulse advances its    of a new epoch
                            epoch, and a hit of the new epoch is read   seen
                            before its next mark
Link down before a loss     Moving reference. A tile's link is down     Drift check
                            for 300 us before the loss, in which D
                            moves by 6 periods. Back-to-back hit
                            frames of the other tiles hold off the
                            captures for about 800 cycles after the
                            loss, and the tile realigns 200 us into it
Link down across a sync     Moving reference. A tile's link goes down   Drift check of
pulse and a loss            8 us before a sync pulse, the epoch is      every tile
                            lost 24 marks after it, and the tile
                            realigns 300 us into the loss. The tiles
                            drift by +100, -100, +50 and +100 ppm
                            against the reference
Silent across two sync      Moving reference. A tile stays aligned but  O0 of the current
pulses                      sends no mark across two sync pulses and    epoch, O0 check,
                            the loss                                    drift check of
                                                                        every tile
P kept since before a       Moving reference. A tile marks only in      O0 from P of the
loss                        holdover, and the epoch returns with a      current epoch, O0
                            sync pulse and is lost again 20 us later,   and drift check
                            before its next mark
S while captures are owed   Moving reference. Hit frames of three       S held off, then
                            tiles hold off their captures across a      taken, all
                            loss, the epoch returns, the fourth tile    registers
                            makes its capture with its next mark, and
                            a sync pulse of unknown N follows before
                            the other captures are made
Pulse of unknown N          Moving reference, the first pulse of the    S taken once,
                            run. A tile's first mark of the new epoch   drift check of
                            gives S, the others store P with it, and    every tile, 2
                            one tile is down from before the pulse to   periods for the
                            after the loss. Run again with the pulse    tile once down
                            left out, so that the first mark is one
                            epoch ahead
Down across a pulse         Moving reference. A tile goes down before   Drift check of
without marks               a pulse of known N, and the epoch is lost   every tile
                            8 us after it with no mark of any tile in
                            between
Two pulses before a loss    Moving reference. Two pulses pass 16 us     O0 check of one
                            apart after the last mark of every tile,    tile, drift check
                            a tile goes down between them, and the      of every tile
                            epoch is lost 8 us after the second
Loss soon after a pulse     Moving reference. The epoch is lost in the  O0 of the epoch
                            cycle after the group acts on a pulse of    before or after
                            known N, and again 60 cycles after it,      the pulse, drift
                            before any mark of the new epoch            check of every
                                                                        tile
Loss before S               Moving reference. A pulse of unknown N and  O0 of the epoch
                            a loss 40 cycles later, with one tile down  before, loaded
                            across both                                 again by each
                                                                        tile's first mark,
                                                                        drift check from
                                                                        that mark for the
                                                                        tile once down
Old mark after a pulse      Moving reference. A tile's last mark of     P stored with S
                            the old epoch waits at the head of its      of the epoch
                            link FIFO behind hit frames while a pulse   before, drift
                            passes, the tile goes down, and the epoch   check of every
                            is lost 24 us later                         tile
P kept across losses        Moving reference. A tile goes down before   Drift check of
                            a loss, the epoch returns with a pulse and  every tile
                            is lost again 100 us later, and the tile
                            realigns only in the second loss
Reset with a pulse          Moving reference. A tile goes down, a dp    Pulse in the
                            reset of 20 cycles passes with a pulse in   reset, drift check
                            it while the epoch stays valid, and the     of every tile
                            epoch is lost 50 us later
Pulse before step 1         Moving reference. The group acts on a       Pulse seen there,
                            pulse in the cycle before step 1 of a       drift check of
                            tile's last mark of the old epoch, and the  every tile
                            tile then goes down across a loss
Pulse in the job of an old  Moving reference. A tile's mark of the      P write stopped,
mark                        old epoch is read after a pulse of          all registers
                            unknown N, and a second pulse, which
                            clears every P, comes during its job. The
                            tile then goes down across a loss
Pulse in a capture read     Moving reference. The group acts on a       All registers
                            pulse that clears every P in the cycle in
                            which a capture reads P
==========================  ==========================================  =================

The run fails when a rare path (O0 owed in a mark, O0 settled when idle, O0
from the first mark, O0 dropped at an epoch loss without O, an epoch loss in
an O write, a gain read holding the queue, a stall, a lost-hit event, O0
from the held O of a retraining tile, an epoch loss before the first O, a
job running on in a dp reset, a first word read in the cycle in which it
shows, O and O0 loaded at a new epoch, P written, P of a mark of the epoch
before, a step of D in a valid epoch, S taken from a mark, S held off by
owed captures, a valid mark without S, a valid mark with the holdover bit, a
P write or a taking of S stopped by a pulse, P cleared by a pulse while S is
unknown, a sum restarted by a pulse of unknown N that finds no P, a mark one
epoch ahead, a pulse in a dp reset, a pulse in the cycle before step 1, a
capture from P, into another epoch than that of O, with S of the epoch
before and of a tile whose link is down, a capture from O, a capture after
D_loss moved on from its value at the loss) was not reached. Untimed hits of
an epoch that O has not seen also come from the random epoch changes, 102 to
119 per seed.

Each run writes a trace of the events that the offsets depend on, one line
each, in the order in which the reference takes them. The lines are given in
the table below.

====  ======================================================================
Line  Event
====  ======================================================================
S     Sync pulse acting in the group, with its jump, known flag and cycle
B     Step 1 of a mark job, with the tile, the mark's epoch and the cycle
M     O update, with the mark's coarse time, L, epoch_valid, epoch and 16 D
W     P write step, with a pulse in the same cycle and the cycle
F     Epoch loss, with 16 D_loss and the cycle
R     Capture read of a tile
C     Capture of a tile, with 16 D_loss
A     Alignment loss of a tile
H     Holdover offset and epoch of a hit
K     Holdover offset of a mark
====  ======================================================================

The script tb/correct_group/check_model.py replays the trace through the
rules of section 5.5 and of this section, written a second time in Python
and apart from the model: the sums and the current epoch, P kept from mark
to loss, captures one tile at a time with D_loss and S_loss held to the last
one, and an offset of zero while a capture is owed. It fails on a line that
it does not parse, on an O update or a P step without step 1, on a capture
without a debt or a read, on a D_loss that changes while captures are owed,
and unless every offset is equal and some are not zero. It also counts the
offsets that are zero under a pending flag where O - O0 is not, which the
rule allows.

tb/correct_group/run.sh runs tb/correct_group/test_model.py first, which
checks the model's sequence gaps and its offsets through a dp reset, and the
replay's rules on worked cases: O crossing bit 31 and zero, the first mark
of a new epoch, a link down across a pulse with and without marks before the
loss, two pulses before a loss, P kept across losses, S taken from a mark, a
loss before S, a pulse while S is unknown, a pulse of unknown N without P, a
mark of the epoch before, a mark with the holdover bit, a pulse during a
job, a mark one epoch ahead and the pulse after it, a pulse in the cycle
before a loss, and a run of time marks every 1 us for 2.2 s from two tiles
drifting by +50 and -50 ppm. It also runs check_model.py on a good trace and
on bad ones, each of which must fail. It then runs four seeds of the
testbench, with the results in the table below.

======  ======  ======  ======  =====================  =============  ======
Seed    Result  Words   Checks  Cycles per hit frame   Offsets equal  Failed
======  ======  ======  ======  =====================  =============  ======
1       pass    31731   34487   17.96                  20551          0
2       pass    31587   34297   17.96                  20563          0
3       pass    31571   34237   17.96                  20544          0
4       pass    31605   34338   17.96                  20551          0
======  ======  ======  ======  =====================  =============  ======

The case of a pulse in a capture read, and the loss in the last cycle of a
capture that seed 4 meets at 968.3 us, failed on the engine before the
capture kept the P flag that it read and before such a loss owed O0 again
(section 5.9). The offsets of every trace are equal to those of
check_model.py.

With HOLDOVER_MS=2200, run.sh instead runs the testbench with time marks
only for 2.2 s of simulated time. Each tile sends a mark every 1 us. The
epoch is lost after 100 us, and the four tiles then drift by +50, -50, +100
and -100 ppm. Tile 2 loses alignment 10 us before the loss, sends no marks
and realigns 500 us after it, and a dp reset comes 10 ms into the loss. The
coarse starts are chosen so that the coarse times pass 2^27, 2^28 and 2^32,
O passes bit 31 on one tile and zero on another, and L wraps four times.
Every mark entry is checked bit for bit, and its holdover offset must stay
within 1.5 reference periods of the tile's drift since the loss. The 10 ns
coarse step between O and O0 and the rounding of the offset set that bound.
On the engine before the two capture changes above the run had 8,799,490
marks and 8,799,096 offset checks, a largest error of 1.18 periods and 4 wraps of L, and took 42
minutes with the -O0 build beside other runs. It covers marks only, with one
epoch loss, one alignment loss, one dp reset and no sync pulse, hit frame or
host access.

tb/correct_group/plant_bugs.sh applies the faults in the table below to
copies of the design. On a copy of the engine with the same logic as the
current one (it lacks only the keep attribute of take), the baseline passed
and each of the 42 faults made a run fail.

================  ================================================================
Fault             Change
================  ================================================================
frame_gap         No gap between frames in the pixel queue
rounding          Holdover offset without the 2^19 rounding term
column_order      Tile and pixel bits swapped in gx
capture_race      Epoch loss in the O write cycle ignored
no_clear          Counter clears ignored
sequence_gap      Lost-hit count off by one
epoch_untimed     Untimed flag from the tag only
no_steal          Host read does not hold the queue
no_sweep          Counters not cleared after a reset
hold_fetch        Holdover offset never fetched for a hit
word_one          Low bits of the pixel before not kept for word 1
lane_bytes        One byte enable missing for pixels 4 and 10
late_stamp        L of a mark taken in the cycle after its first word is read
align_sequence    Sequence state cleared by an alignment loss
reset_base        O0 valid flag cleared by a dp reset
held_base         O0 owed at an epoch loss only while O is valid
reset_job         Every offset job stopped by a dp reset
stamp_take        L of a mark copied in the cycle in which its first word is read
epoch_parity      Only the epoch parity compared by the O update
epoch_ignored     Epoch ignored by the O update
epoch_base        O0 not loaded by the first mark of a new epoch in holdover
old_base_rule     O0 loaded when the mark's epoch differs from that of O, not of O0
hit_epoch         Holdover offset of a hit taken whatever its epoch
phase_holdover    P written in an invalid epoch too
holdover_mark     P written by a mark with the holdover bit
loss_phase        D_loss, S_loss and the epoch of O0 follow after the loss
phase_spent       P flag cleared by a capture
capture_sum       Capture without S_loss
capture_epoch     O0 of a capture from P keeps the epoch of O
fall_previous     S_loss from the current sum even while it is unknown
fall_epoch        O0 from P always of the current epoch
sum_jump          Sum not moved by the jump of a pulse
known_ignored     Sum known after every pulse
sum_class         Mark of the epoch before takes the current sum
previous_none     Mark of the epoch before stores no P
sum_taken         S taken from a mark without the tile's P
take_settling     S taken while captures are owed
no_restart        P kept by a pulse while S is unknown
no_strobe         P write and taking of S not stopped by a pulse after step 1
late_strobe       Job not stopped by a pulse in the cycle before step 1
no_ahead          Mark one epoch ahead not taken as a pulse
epoch_learn       Current epoch learned one ahead of the first mark
================  ================================================================

The faults no_jump, phase_kept, jump_every_tile, jump_epoch and
jump_settling of the rule with the jump J left the table because the lines
that they changed are gone. phase_holdover and loss_phase change the
rewritten lines that now hold the same rules.
