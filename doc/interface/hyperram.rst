6.1 Signals
-----------

The HyperRAM is a 64 Mbit (8 MB) 1.8 V device in bank 1, run at 100 MHz with
the fixed-latency defaults of its configuration registers, which the FPGA
never writes. Its signals are given in the table below.

==========  =====  ======  ===========================================================
Signal      Width  Dir     Use
==========  =====  ======  ===========================================================
hr_ck       1      out     CK, free-running from hr_ck_clk (90 degrees) through ODDRX1F
hr_ck_n     1      out     CK#, the complement of hr_ck
hr_cs_n     1      out     CS#, through ODDRX1F on hr_clk, changes mid-cycle
hr_reset_n  1      out     RESET#, held high
hr_rwds     1      inout   Latency flag and read strobe from the device, write mask
hr_dq       8      inout   Command, address and data, both edges of CK
==========  =====  ======  ===========================================================

CK runs continuously, and the device ignores it while CS# is high *(assumed,
as in common HyperRAM data sheets)*. CS# falls in the middle of the hr_clk
cycle before the first CK rising edge of a transaction, 7.5 ns ahead of that
edge. It rises at the start of the hr_clk cycle after the last data, 2.5 ns
after the last CK falling edge. Every CS# edge is therefore a quarter cycle
(2.5 ns) from the nearest CK edge.

The device resets itself at power-up *(assumed)*, so RESET# is never asserted
and an hr reset keeps the memory contents.

Between two transactions CS# stays high for at least 5.5 hr_clk cycles
(55 ns). The controller raises CS# one cycle after the last data and then
waits out the 4-cycle recovery count before it starts the next command. The
count is reloaded by every close, so the same bound holds after a write, a
read, a read closed by its time-out and repeated, every training access and
an hr reset.

6.2 Transactions
----------------

Every transaction is a linear burst in memory space. The command and address
(CA) takes three CK cycles, and its bits are given in the table below, where
a is the record address (8 bytes per record, word address 4a).

=======  ====================================================
CA bits  Value
=======  ====================================================
47       1 for a read, 0 for a write
46       0, memory space
45       1, linear burst
44:16    Word address bits 31:3, that is a[19:1] in 34:16 and zero in 44:35
15:3     Zero
2:0      Word address bits 2:0, that is {a[0], 0, 0}
=======  ====================================================

The latency is fixed at twice the default latency count of 6 *(assumed
device default)*. Write data start on CK rising edge 13, counting the first
CA edge as edge 0, that is 12 CK cycles counted from the second CA cycle
*(assumed counting, to be checked against the device data sheet)*. Each CK cycle
carries one 16-bit word, high byte on the rising edge, and RWDS is driven low
during write data so that no byte is masked. Read data come back edge-aligned
with RWDS, high byte while RWDS is high. The transactions used are given in
the table below.

==================  ==============  =======================================
Transaction         Data            Use
==================  ==============  =======================================
Burst write         16 records      Spill ring burst, capture burst
Burst read          1 to 16         Rest of a ring burst, from ring_rd
Single read         1 record        Host read of the capture region
==================  ==============  =======================================

A write burst takes CS# setup, 3 CA cycles, 10 more latency cycles and 64 data
cycles, then CS# high and 4 recovery cycles, about 83 hr_clk cycles (0.83 us)
for 128 bytes, or 154 MB/s. A read takes about the same. CS# is never low for
more than 1 us, well inside the refresh limit tCSM of 4 us *(assumed)*.

6.3 RWDS During the Read Latency
--------------------------------

During CA the device drives RWDS as the latency flag, and during read data as
the read strobe (HyperBus Specification, section 3, HyperBus Protocol, and the
S27KL0641/S27KS0641 data sheet, Distinctive Characteristics). Neither text
states the level of RWDS in the latency cycles between CA and the first read
data, and the timing diagrams were not available as text, so that level is
not confirmed. The vendor's behavioural Verilog model of the S27KS0641 drives
RWDS low from the third CA cycle until the first data. The controller is
built to read correctly with each of the behaviours given in the table below
*(assumed)*.

==========  ===========================================  ===========================
Behaviour   RWDS from the end of CA to the first data    Source
==========  ===========================================  ===========================
Low         Driven low from the third CA cycle           Vendor behavioural model
Held high   Latency flag held, then low for the CK       Top-level testbench model
            cycle before the first data
Released    High impedance, then low for the CK cycle    *(assumed possible)*
            before the first data
==========  ===========================================  ===========================

The read window opens two hr_clk cycles after the last CA cycle, and no read
word is taken until a low RWDS sample has been seen inside it, so the level
during the latency cannot form a word in any of the three cases. The
held-high and released cases need a low preamble of at least one sample
before the first data, and one CK cycle is taken *(assumed)*. A released line must also sit at a
defined level, because a floating RWDS that toggles inside the window looks
like a preamble and a word. The constraint file sets no PULLMODE on hr_rwds,
and the default pull of the pad was not checked.

6.4 Memory Map
--------------

The memory is divided as given in the table below.

========================  ====================  ===================================
Record address            Bytes                 Use
========================  ====================  ===================================
0x00000 to 0x3FFFF        0x000000 to 0x1FFFFF  Spill ring, 16,384 bursts
0x40000 to 0xFFFEF        0x200000 to 0x7FFF7F  Raw capture region, 49,151 bursts
0xFFFF0 to 0xFFFFF        0x7FFF80 to 0x7FFFFF  Read phase training
========================  ====================  ===================================

6.5 Timing Budget
-----------------

The budget at 100 MHz is given in the table below. Figures marked *(assumed)*
are typical of a 64 Mbit 1.8 V HyperRAM and not taken from the data sheet of
a chosen part.

==========================================  ==============  ==========
Term                                        Value           Margin
==========================================  ==============  ==========
Half period of CK                           5.0 ns
CK edge after the data change (90 deg)      2.5 ns
Output skew, DQ and RWDS to CK              0.5 ns          *(assumed)*
Device input setup and hold, tIS and tIH    1.0 ns          *(assumed)*
Write setup and hold left                                   1.0 ns
Initial access tACC                         35 ns           *(assumed)*
Fixed latency, 12 CK                        120 ns
CK to RWDS and DQ, tCKD                     1.0 to 5.5 ns   *(assumed)*
DQ to RWDS skew, tDSS and tDSH              0.45 ns         *(assumed)*
Read data eye at the pins                   4.1 ns
CS# high between transactions, tCSHI        10 ns           45 ns *(assumed)*
CS# low limit for refresh, tCSM             4 us            *(assumed)*
==========================================  ==============  ==========

Read data are edge-aligned with RWDS. RWDS moves tCKD after each CK edge,
and DQ may change at any time within tDSS before and tDSH after each RWDS
edge, so a sample is valid only outside that 0.9 ns window *(assumed)*. The
top-level testbench's device model drives RWDS 4.0 ns after each CK edge and
DQ with a wrong byte inside the window, so that training meets the same eye.

Writes have margin at a fixed phase because CK is launched 90 degrees after
the data from the same PLL. Reads do not. The read eye of 4.1 ns moves with
tCKD over 4.5 ns, and hr_rd_clk samples at points 5 ns apart, so no fixed
hr_rd phase works over the whole tCKD range. The controller therefore trains
the hr_rd phase after every hr reset in steps of 208 ps (Specification,
section 10.5), and the sample lands about 2 ns from each data change. The
training uses records 0xFFFFE and 0xFFFFF, which must be left alone.
