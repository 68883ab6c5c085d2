=====================================================
betimes-pet Detector-Module Back End, Reference Model
=====================================================

1. Design
=========

The reference model is a Python package (model/) that uses NumPy only. It
generates gamma interactions in the LYSO block, follows their light to the
sixteen tiles, digitizes it as the sensor ASIC is assumed to do, and encodes
the hit frames and time marks into the two 8b/10b lanes of every tile. A
bit-exact part takes the received frames through correction, event building,
the estimator lanes, position, crystal and energy, and completion, and gives
the list-mode singles and counters that the RTL must produce. The same
package generates the default calibration tables and the stimulus sets of the
top-level testbench.

The modules are listed in the table below.

=================  ===========================================================
Module             Content
=================  ===========================================================
params.py          Physics, geometry and ASIC parameters
physics.py         Interactions, light sharing, photon times, dark counts
asic.py            Tile trigger, TDCs, counts, link schedule of frames and marks
link.py            CRC-16, 8b/10b encoder and decoder, lane framing
datapath.py        Bit-exact correction, merge, window, keys, lanes,
                   position, crystal, energy and single
sample.py          Isolated events through the bit-exact datapath
tables.py          Calibration table generators and hex files
resolution.py      Fixed-point against double-precision timing resolution
scenario.py        Stimulus sets for the top-level testbench
trace.py           Reader of a testbench trace for the second pass
=================  ===========================================================

Every command is run from the repository root. The model tests run in about
40 s with ``python3 -m pytest model/tests``.

2. Physics
==========

2.1 Block geometry
------------------

The detector block is a 32 x 32 array of LYSO crystals of 2.0 mm pitch and
12 mm length, read out through a 6 mm light guide by the 4 x 4 tiles. Each
tile carries 4 x 4 pixels of 4.0 mm pitch, so the 16 x 16 pixels cover the
same 64 mm square as the crystals and every pixel faces 2 x 2 crystals. Tile
t sits at column t mod 4 and row t div 4, and pixel i at column i mod 4 and
row i div 4 within its tile, as in the specification's moment formula.

Light leaves a crystal's exit face and spreads through the guide as from a
Lambertian point source at the guide thickness above the pixel plane. The
side walls of the guide reflect, which is modelled by one mirror image per
wall with a reflectivity of 0.9. The fraction of a crystal's light that
reaches each pixel is integrated on a 6 x 6 sub-grid of the pixel. The guide
thickness and the tile validation threshold were chosen so that an event
gives four tile hits on average, as the Requirements state. The model gives
3.95 tile hits per interacting photon.

2.2 Interactions
----------------

Events arrive as a Poisson process at the scenario's rate. Every event is a
511 keV photon that enters the front face at a uniform position. The first
interaction depth follows the attenuation length, truncated to the crystal
length. The first interaction is a photoabsorption with the photoelectric
fraction, and otherwise a Compton scatter at the Klein-Nishina angle. The
scattered photon is absorbed at a second site when that site lies inside the
block, and leaves it otherwise. The attenuation length of the scattered
photon is scaled from its 511 keV value by (E / 511 keV)^1.5, which is a rough
fit. Each deposit produces light in its own crystal.

The lutetium background is added as decays at the intrinsic activity of LYSO
over the block volume (49 cm3, 1,920 decays/s). A decay deposits a beta energy
drawn from an allowed shape without the Fermi function and, each with its own
absorption probability, the cascade gammas of 307, 202 and 88 keV in the same
crystal. At 2 Mcps the background is 0.1% of the events.

2.3 Light and photon times
--------------------------

A deposit of energy E gives a Poisson number of detected photons with mean E
times the light yield, the light collection, the photodetection efficiency
and the pixel's relative efficiency, with a Gaussian spread for the intrinsic
resolution of LYSO. A photon's true detection time is the sum of the gamma
flight to the deposit depth, an emission delay (the sum of two exponentials
with the rise and decay times), the optical transit to the exit face at the
refractive index, an exponential transit spread, and a Gaussian SPAD jitter.
Dark counts arrive as a Poisson process per pixel. At 511 keV the model gives
about 2,500 counts per event, and the calibrated energy resolution is 10.9%
FWHM.

2.4 Parameters
--------------

The parameters and their sources are given in the table below. Figures marked
*(assumed)* are design assumptions of the model.

========================  ============  ============================================
Parameter                 Value         Source
========================  ============  ============================================
LYSO decay time           40 ns         High-bandwidth PET DAQ thesis [1], table 1.3
LYSO rise time            70 ps         *(assumed)*
Light yield               30 ph/keV     [1], table 1.3, 75% of NaI(Tl), with NaI(Tl)
                                        at 41,000 ph/MeV from [2], section 1.9.1
Photoelectric fraction    0.34          [1], table 1.3 (LSO)
Attenuation length        11.5 mm       [1], table 1.3, gamma mean free path (LSO)
Crystal length            12 mm         [1], section 2.2.1
176Lu cascade gammas      307, 202,     [1], section 2.2.1
                          88 keV
176Lu beta end point      593 keV       *(assumed)*
Gamma absorption in the   0.55, 0.65,   *(assumed)*
block (307, 202, 88 keV)  0.85
176Lu activity            39 Bq/cm3     *(assumed)*
Intrinsic resolution      4% rms        *(assumed)*
Refractive index          1.82          *(assumed)*
Light collection          0.55          *(assumed)*
Photodetection eff.       0.35          *(assumed)*
Pixel efficiency spread   0.90 to 1.00  *(assumed)*, uniform
Transit spread            50 ps         *(assumed)*, exponential
SPAD jitter (SPTR)        120 ps FWHM   *(assumed)*
Dark-count rate           250 kHz       *(assumed)*, per pixel
========================  ============  ============================================

[1] Development of a high bandwidth PET data acquisition system based on last
generation FPGA architecture (master's thesis, Università di Pisa).
[2] FPGA based data acquisition system and digital pulse processing for PET
and SPECT (doctoral thesis, Stockholm University).

3. Tile ASIC
============

The sensor ASIC is not documented, and every rule in this section is an
assumption of the model, chosen to fit the specification's frame.

3.1 Trigger and counts
----------------------

Each tile sorts its detections (photons and dark counts of all events). A
detection at time d triggers the tile when the tile is not busy and at least
24 detections lie in the interval from d to d + 20 ns. A failed validation
re-arms the tile at once. After a trigger the tile integrates for 160 ns and
is busy for a further 40 ns. Light of a later event that falls into the
integration is added to the frame, which gives pile-up. Every pixel's TDC
records its first detection at or after the trigger within the integration,
so an early dark count can be a pixel's timestamp. A pixel's count is the
number of its detections in the integration, limited to 4095.

3.2 TDCs
--------

Each of the 256 TDCs adds its own skew, a fixed delay drawn uniformly from 0
to 300 ps, to the detection time, and quantizes the result into the coarse
delta, the phase and a fine code. The 128 fine bins of a phase have random
widths (Gaussian, 0.3 LSB rms, at least 0.2 LSB) that repeat in every phase.
The frame's coarse time is the tile's coarse count at the trigger. The TDC
instance is fixed by a seed, so the default tables fit the stimulus sets.

3.3 Frames and marks
--------------------

A hit frame is ready 1.0 us after its trigger, the conversion time that the
specification assumes. The ASIC queues up to 64 frames, and a trigger that
finds the queue full is lost, although it takes a sequence number. A frame
starts at the first symbol pair slot after it is ready and the link is free.
A time mark is sent when the link has been idle for 1 us, and carries the
coarse count at its first symbol pair. No mark is sent while a hit is in
conversion, because a frame converted after the mark would carry an older
coarse time and break the mark's promise. Each tile sends its first mark at
100 ns + 50 ns times the tile number, so that every first mark is later than
the marks before it.

4. Datapath Reference
=====================

4.1 Structure
-------------

The bit-exact part follows the specification's sections 4 to 9. Correction is
vectorized over all received frames. The merge is an event-driven model in
which entries reach their merge FIFO at the end of their frame plus a fixed
receiver latency of 0.3 us, and every decision takes no time. While each
tile's entries are in merge time order, this gives the release order of the
RTL. The silence time-out, the drops and the rejoins depend on the real
arrival times, and the generator reports every such decision that a shift of
0.6 us (or a rejoin margin below 20 reference periods) could turn over. The
committed stimulus sets have none.

The merge also takes the aligned level of each receiver as a list of
changes (``datapath.merge(..., alignment=[(time, tile, level)])``) and the
times at which the epoch returns. A tile that loses alignment leaves the merge
at once and its queued entries are drained as lost (specification, section
6.2). The cycles of these changes and the L stamps of the time marks depend on
the phase of dp_clk against the tiles, so the retrain and reference scenarios
take them from a trace of the run in a second pass,
``python3 -m model.scenario NAME OUTDIR --trace FILE`` (Verification, section
2.3). Without a trace, the changes are estimated from the stimulus.

With ``--physical HOLDOVER`` added, the holdover record of the same run, a
third pass takes the entries of the second pass and gives every untimed
entry its tile's drift against L / 5 since the traced epoch loss, rounded to
whole periods, as holdover offset. The drift comes from the tile clocks of
the set and the oscillator line of the record, and not from O and O0. The
pass writes its singles with the hits of each (physical.txt) and the hits of
every single of the second pass (singles_hits.txt), as TILE:SEQ pairs
(Verification, section 4.3).

4.2 Readings of the specification
---------------------------------

The readings below were taken where the specification leaves a choice or does
not hold together with its own assumptions. The specification's author may
settle them otherwise, and the model and stimulus sets then follow.

1. **Silence time-out.** With a 1.0 us conversion time and marks withheld
   during a conversion (section 3.3), a tile can leave 2.85 us between two
   entries in normal traffic (1 us idle, a trigger just before the mark is
   due, 1 us conversion and a frame of 0.85 us). A frame lost to a CRC error
   between two marks gives up to 2.98 us. Both exceed the default of 338 dp
   cycles (2.7 us), so a tile can be dropped with no fault. The generated
   sets write 500 cycles (4.0 us) to the silence time-out register at
   0x200002 before time zero. A default of at least 450 cycles is proposed.
2. **Mark time.** The specification gives the mark's coarse time as the
   tile's time when it is sent. Stamping a mark with the time of the oldest
   hit in conversion instead would keep the marks flowing, but it biases the
   holdover estimate of section 5.5 by up to 1 us and splits events in
   holdover. The model therefore withholds marks during a conversion.
3. **Merge state after a dp reset.** Every tile starts inactive, and the
   first time mark of a tile after the reset makes it active before any
   entry has been released. A tile that is aligned but idle for longer than
   the time-out after a reset is dropped and counted in the RTL too, so the
   stimulus sets assume that every tile is inactive at time zero.
4. **Merge time of a mark in holdover.** A mark's merge time uses the same
   holdover offset as a hit, taken after the mark has updated O.
5. **Stored offset and epoch of a mark.** O and O0 follow the rules of the
   specification, section 5.5. The epoch parity of a mark is bit 0 of its
   tag, and in a traced pass only a mark that updated O in the RTL counts as
   the mark that last wrote O, because the others are removed before the
   offsets are formed.
6. **Lost frames.** A frame dropped by the receiver (CRC error or cut short)
   is counted by the receiver and again as a lost hit from the sequence gap
   at the tile's next frame.
7. **Count limit.** A 12-bit count times an 18-bit gain shifted right by 14
   is at most 65,519, so the limit of 65,535 in section 5.2 is never reached.
8. **Pile-up after a reset.** The first event after a dp reset has no
   previous event and no pile-up flag.

4.3 Hit map
-----------

The model's share of events that contain each tile, at 2 Mcps, is given in
the table below (tile rows 0 to 3, tile columns 0 to 3).

======  =====  =====  =====  =====
Row     0      1      2      3
======  =====  =====  =====  =====
0       0.20   0.24   0.24   0.20
1       0.26   0.30   0.31   0.27
2       0.27   0.30   0.31   0.25
3       0.19   0.24   0.22   0.17
======  =====  =====  =====  =====

A centre tile is in 0.31 of the events, against 4/9 in the specification's
load model, because the light of one event often reaches tiles outside a
2 x 2 cluster and pile-up in a tile merges frames. A centre tile then sends
0.60 M frames/s at 2 Mcps and about 1.2 M frames/s at 4 Mcps, close to the
link's 1.176 M frames/s.

5. Calibration Tables
=====================

5.1 Generation
--------------

The default tables in data/tables/ are written by ``python3 -m model.tables``
(about 50 s), and nominal placeholders by ``python3 -m model.tables
--nominal``. The generator uses the model's own TDC and pixel instance, so
the tables and the stimulus sets must be regenerated together. The methods
are given in the table below.

=================  ============================================================
Table              Method
=================  ============================================================
tdc_tile<T>.hex    Code density of 65,536 uniform hits per TDC gives each bin's
                   centre, and 4,096 test pulses at known times give its skew.
                   Entry = 1024 + centre - skew, in u, rounded
gain_tile<T>.hex   Flat field of 4,000 flashes of 800 photons on every pixel,
                   gain = 2^14 times the mean count over the pixel's count
crystal_map.hex    Uniform 511 keV flood of 200,000 events (counts only, tile
                   validation drawn from the light of the first 20 ns).
                   Each position bin takes the crystal whose photopeak centroid
                   is nearest
crystal_gain.hex   Median photopeak moment E per crystal through the map,
                   gain = 511 x 2^16 / median. Unused entries take the median
weights.hex        Best linear unbiased weights of the 16 gated statistics
                   from 20,000 isolated events, per energy bin, scaled to a sum
                   of 2^16 exactly. A bin with fewer than 300 events copies the
                   nearest bin that has them
weights_real.txt   The same weights as real numbers, before rounding
=================  ============================================================

The weights use the residuals of the gated fixed-point statistics against the
true entry time, after removing events whose first residual lies more than
five robust sigmas from the median. Bins 5 to 7 copy bin 4.

5.2 Results
-----------

The checks of the default tables are given in the table below.

=========================================  ==================
Check                                      Result
=========================================  ==================
TDC error after correction, worst mean     0.98 ps
TDC error after correction, rms            7.5 ps mean, 9.6 ps worst
Photopeak events mapped to their crystal   96.6%
Photopeak position                         511 keV
Energy resolution at 511 keV               10.9% FWHM
=========================================  ==================

6. Stimulus Sets
================

6.1 Scenarios
-------------

A stimulus set is written by ``python3 -m model.scenario NAME OUTDIR``. The
scenarios are given in the table below. Only the short set is committed, in
tests/cases/model/short/, and the others are generated for the full-length
runs.

==========  =======  ==============================================================
Name        Length   Content
==========  =======  ==============================================================
short       20 us    Nine photons, tiles 3 and 12 idle (trigger disabled), one CRC
                     error (tile 5) and one frame cut short (tile 10)
steady      300 us   2 Mcps
burst       250 us   2 Mcps, 4 Mcps from 10 to 110 us, 2 Mcps to 130 us, then idle
silence     80 us    2 Mcps, tile 5 sends nothing from 30 to 40 us and resumes
                     with a mark
ref_loss    400 us   2 Mcps, reference off at 50 us and on at 150 us, sync at
                     250 us, tiles in holdover at up to 50 ppm
stall       12.5 ms  2 Mcps until 12.4 ms, for a 10 ms bus stall and its drain
==========  =======  ==============================================================

The generator works in chunks of 100 us of events and carries each tile's
detections after the last trigger of a chunk into the next, so its memory
stays bounded. The stall set takes about 95 s and 0.7 GB to generate and
fills 62 MB.

6.2 Folder contents
-------------------

Every file of a set is plain text with one record per line, no header and no
comments, so that it can be read with ``$readmemh`` or ``$fscanf``. The files
are listed in the table below.

====================  ========================================================
File                  Content
====================  ========================================================
README                The command that generated the folder
lanes.txt             Clock segments of every lane
tile<T>_lane<L>.hex   Symbol stream of lane L (0, 1) of tile T (0 to 15)
control.txt           Timed actions of the testbench
registers.txt         Register writes to apply
singles.hex           Expected list-mode singles, in event order
singles_info.txt      Last-hit time and check flag of every expected single
windows.txt           Event-time intervals in which singles are not predicted
counters.txt          Expected counter increments over the scenario
====================  ========================================================

6.3 Time zero
-------------

Scenario time zero is the rising edge of ref_clk on which the first sync
pulse is sampled. Tiles on the reference count their coarse time in
reference periods from this edge, and their epoch tag is 1. Before time zero
the testbench resets the design, applies the register writes of time zero,
and sends K28.5 idles on every lane for as long as the receivers need to
align, and at least 5 us after alignment. The idle preamble must hold an even
number of symbols and start with K28.5 of negative running disparity, because
every stream file starts with negative running disparity.

6.4 Symbol streams
------------------

A stream file holds one 10-bit symbol per line as three hex digits. Bit 9
holds 8b/10b bit a, which is sent first, and bit 0 holds bit j, so K28.5 is
0FA with negative and 305 with positive running disparity. The first line is
the symbol sent at the lane's start time. After its last symbol a lane
carries K28.5 idles, continuing the running disparity.

6.5 Lane clock segments
-----------------------

Each line of lanes.txt gives one clock segment of one lane in five columns:
tile, lane, index of the first symbol of the segment in the stream file,
start time of that symbol in ps, and the lane clock offset in ppm against the
reference (a decimal number). Symbol k of a segment that starts with symbol
k0 at time t0 is sent from::

   t(k) = t0 + (k - k0) * 25000 / (1 + ppm * 1e-6)   ps

and each of its ten bits takes a tenth of that period. A segment lasts until
the next segment of the same lane, and the segments of a lane are listed in
order. Tiles on the reference have an offset of 0 ppm. A tile in holdover has
its own offset from the segment that starts at the reference loss. The two
lanes of a tile start within 2 ns of each other, which exercises the lane
deskew.

6.6 Control actions
-------------------

Each line of control.txt holds a time in ns and an action, in time order.
The actions are given in the table below.

==========  ==================================================================
Action      Meaning
==========  ==================================================================
sync        Sync pulse sampled on the ref_clk edge at this time
ref_off     ref_clk and the sync pair stop at this time
ref_on      ref_clk restarts at this time, in phase with the tiles' reference
end         Last symbol of every stream has been sent
==========  ==================================================================

6.7 Register writes
-------------------

Each line of registers.txt holds a time in ns (decimal), a configuration
address (6 hex digits) and a data word (8 hex digits). Writes of time zero are
applied before time zero, in file order, and later writes at their time.
Every generated set writes 500 (0x1F4) to the silence time-out at 0x200002,
for the reason given in section 4.2.

6.8 Expected singles
--------------------

singles.hex holds one expected single per line as 16 hex digits, in event
order, which is the bus order while the bus is never stalled. The late bit is
zero in the file. When the testbench stalls the bus, it compares live and
late singles separately, each in event order, and ignores the late bit.

singles_info.txt has one line per line of singles.hex with two decimal
columns: the coarse time of the event's last tile hit in ns after time zero,
from which the latency of the single is measured, and a check flag. A flag of
1 means that the single must be received exactly. A flag of 0 marks a single
of an event near a disruption (a link retraining or a reference change) that
may be missing or differ. In the ref_loss set, every single whose last hit
lies from 5 us before the loss to 25 us after the second sync has flag 0.

windows.txt holds one interval per line, a first and a last event time as two
hex numbers of 10 digits in the single's time format (bits 63:26). A received
single whose event time lies in an interval may appear without an expected
match. Sets without a disruption have an empty file.

6.9 Expected counters
---------------------

Each line of counters.txt gives a counter name, a tile (-1 for a counter of
the whole module) and the expected increment over the scenario, as decimal
numbers. The increment is taken between a reading before time zero, made at
least 5 us after the receivers are aligned, and a reading made after the end,
at least 5 us after the last symbol. After the last symbol every tile goes
silent, so each tile's drop counter counts one more drop at the end. A value
of -1 means that the count is not predicted. The names are given in the table
below.

==============  =====  =======================================================
Name            Tile   Counts
==============  =====  =======================================================
rx_frames       yes    Hit frames that passed the CRC
rx_marks        yes    Time marks that passed the CRC
rx_crc_errors   yes    Frames and marks that failed the CRC
rx_cut_frames   yes    Frames cut short by a comma or an invalid symbol
lost_hits       yes    Sequence-number gaps (specification section 5.4)
drops           yes    Changes from active to inactive (section 6.2)
inactive_hits   yes    Tile hits removed while the tile was inactive
events          no     Events closed by the event builder
out_of_window   no     Events outside the energy window
gate_overflows  no     Events with the gate-overflow flag
singles         no     Singles formed
==============  =====  =======================================================

7. Timing Resolution
====================

7.1 Method
----------

Isolated 511 keV photons, 5 us apart and with dark counts, are run through the
ASIC model and the bit-exact datapath with the default tables. For every
event inside the energy window, the fixed-point residual is t_est minus the
true entry time of the photon into the block, both from the event start. The
double-precision residual applies the real weights of weights_real.txt to
the true detection times of the same photons that the fixed-point path kept,
after the same gate decision, with the same rule for missing statistics. The
true detection time includes the SPAD jitter and excludes the TDC skew,
nonlinearity and quantization, so the comparison isolates the digitization and
the fixed-point arithmetic.

The FWHM is taken from a Gaussian kernel density estimate with a kernel of
half the robust sigma of the double-precision residuals, with the kernel
width taken out in quadrature. The estimate is continuous in the data, so
the two FWHM of one event set differ only through the differences of the
events. The error of the ratio is the standard deviation over 100 bootstrap
resamples of the events.

7.2 Result
----------

The results are given in the table below, from ``python3 -m
model.resolution --events N``.

=======================  ===============  ===============
Figure                   N = 12,000       N = 60,000
=======================  ===============  ===============
Events in the window     10,036           50,149
FWHM, fixed point        95.20 ps         95.15 ps
FWHM, double precision   94.94 ps         94.70 ps
FWHM ratio - 1           +0.28%           +0.48%
Bootstrap error          0.31%            0.13%
=======================  ===============  ===============

The test model/tests/test_resolution.py runs the 12,000-event case and
requires a ratio within 2% of one and a bootstrap error below 0.5%. The
per-event difference between the two paths has an rms of 4.3 ps, which
widens a 95 ps FWHM by about 0.5%.

8. Model Tests
==============

The tests are given in the table below. Each test was seen to fail once on a
planted error, which was then removed.

===================  ==========================================================
File                 Checks
===================  ==========================================================
test_link.py         CRC check value, textbook 8b/10b codewords, run length,
                     disparity and comma position, lane framing, CRC and cut
                     detection
test_datapath.py     Hand-worked cases of every formula of sections 5 to 9,
                     merge ties, silence, drop and rejoin
test_tables.py       File formats, ranges, weight sums, TDC residual, crystal
                     map and photopeak on a flood
test_physics.py      Tile hits per event, photoelectric fraction, photon time
                     profile, dark-count and lutetium rates, digitization in
                     two chunks equal to one pass
test_scenario.py     The committed short set equals a fresh generation, every
                     stream keeps its running disparity, and the counters agree
                     with a decode of the streams
test_trace.py        Trace reader and its timebase, a trace without its end
                     line fails, marks and losses applied, queued hits of a
                     tile that loses alignment drained as lost
test_resolution.py   FWHM estimator on a Gaussian, fixed-point resolution
===================  ==========================================================

The model is not checked against the RTL here. The top-level testbench makes
that comparison with the stimulus sets.
