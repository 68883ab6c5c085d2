3.8 Output Registers
--------------------

The output unit decodes range 0x5 in the dp domain. Every register is reset
by a dp reset, and counters wrap at 2^32. The registers are given in the
table below.

========  ====================  ======  ==========  =====================================================
Address   Name                  Access  Reset       Effect
========  ====================  ======  ==========  =====================================================
0x500000  CAPTURE_CONTROL       RW      0x00000000  Bit 0 enables capture, bits 7:4 select the tile
0x500001  CAPTURE_ADDRESS       RW      0x00000000  Record index in the capture region, bits 19:0. A write
                                                    starts a read of that record and clears READ_DONE
0x500002  CAPTURE_DATA_HIGH     R       0x00000000  Bits 63:32 of the record last read
0x500003  CAPTURE_DATA_LOW      R       0x00000000  Bits 31:0 of the record last read
0x500004  STATUS                R       Live        Bit 0 READ_DONE, bit 1 capture region full, bit 2
                                                    ring not empty, bit 3 staging not empty, bit 4
                                                    read phase trained, bit 5 no clean read phase
0x500005  CAPTURE_FILL          R       0x00000000  Records written to the capture region
0x500006  CAPTURE_FRAMES        R       0x00000000  Frames captured
0x500007  CAPTURE_LOST          R       0x00000000  Frames of the selected tile lost for lack of room
0x500010  LIVE_SINGLES          R       0x00000000  Singles routed to the live queue
0x500011  BACKLOG_SINGLES       R       0x00000000  Singles routed to the backlog
0x500012  RING_LEVEL            R       Live        Records in the spill ring
0x500013  RING_PEAK             R       0x00000000  Highest RING_LEVEL since the dp reset
0x500014  FIFO_LEVEL            R       Live        Records in the list-mode FIFO, sent but not accepted
                                                    included
0x500015  BUS_RESET_DROPS       R       0x00000000  Records dropped from both queues by bus resets
0x500016  REJECTS               R       0x00000000  Records rejected by the board
0x500017  HR_RESETS             R       0x00000000  hr resets seen by dp
0x500018  PROTOCOL_ERRORS       R       0x00000000  Responses from hr that dp did not expect
0x500019  HR_ERRORS             R       0x00000000  Read time-outs and stray data words in hr
========  ====================  ======  ==========  =====================================================

A capture read is done when READ_DONE is set, within a few microseconds of the write to
CAPTURE_ADDRESS while no spill traffic runs. Spill writes and reads go first,
so the host polls STATUS. A capture read that is cut by an hr reset is issued
again by dp. Disabling capture keeps the region and its fill count. Records
staged at the disable stay staged, a full burst of them is still written, and
the rest are written first when capture is enabled again, so the region
continues without a gap. The region starts from record 0 again only after a
dp reset.

The counters are folded into their 32-bit words by a sweep, so a read can
lag the events it counts by up to 13 dp cycles (104 ns). No event is lost
(Specification, section 10.1).

All other addresses of the range read as zero and ignore writes.
