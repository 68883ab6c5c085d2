3.9 Receiver Registers
----------------------

Each receiver answers the range 0x6t0000 to 0x6tFFFF in the dp domain, where
t is the tile number. Its registers are given in the table below, with offsets
from 0x6t0000. A dp reset clears the counters.

======  ===========  ======  ==========  ================================================
Offset  Name         Access  Reset       Effect
======  ===========  ======  ==========  ================================================
0x0000  STATUS       R       0x00000000  Bit 0 aligned (rx_aligned), bit 1 lane 0 word
                                         lock, bit 2 lane 1 word lock
0x0001  CONTROL      W       -           A write with bit 0 set makes the receiver leave
                                         alignment and train again. Reads as zero
0x0010  FRAMES       RC      0x00000000  Hit frames passed to the FIFO
0x0011  MARKS        RC      0x00000000  Time marks passed to the FIFO
0x0012  CRC_ERRORS   RC      0x00000000  Frames dropped for a CRC error
0x0013  CODE_ERRORS  RC      0x00000000  Code errors on both lanes while aligned
0x0014  CUT_FRAMES   RC      0x00000000  Frames cut short by a control symbol, a code
                                         error or a loss of alignment
0x0015  FULL_DROPS   RC      0x00000000  Frames dropped because the FIFO was full
0x0016  RETRAINS     RC      0x00000000  Losses of alignment and retrain requests. A
                                         link reset (SOFT_RESET bits 4 to 7 or a link
                                         PLL restart) is not counted
0x0017  BIT_SLIPS    RC      0x00000000  Bits taken in addition (positive) or left out
                                         (negative) by both lanes, two's complement
======  ===========  ======  ==========  ================================================

RC counters are 32 bits, wrap, and are cleared by a write of any value. A
clear wins over an update of the same counter that is under way. An event
counted in the link domain reaches its counter within 264 dp cycles (2.1 us)
plus one dp cycle per counter access in that time, and events up to one sweep
period before a clear or the end of a dp reset can still be counted after it
(section 4.8 of the specification). STATUS bits are synchronized levels and
can be up to 3 dp cycles old. Other offsets read as zero and ignore writes. A
link reset alone leaves the counters as they are.
