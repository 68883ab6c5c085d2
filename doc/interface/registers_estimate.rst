3.7 Estimator, Position and Completion Registers
------------------------------------------------

The estimator lanes decode range 0x3, and the position unit and completion
share range 0x4. All of them are in the dp domain and are reset by a dp
reset. The estimator registers are given in the table below, where k is the
lane (0 to 3).

==================  ================  ======  ==========  ==========================================
Address             Name              Access  Reset       Effect
==================  ================  ======  ==========  ==========================================
0x300000            GATE_M            RW      0x00000003  Density gate run length M. A write below 2
                                                          stores 2, and a write above 8 stores 8
0x300001            GATE_D            RW      0x00000100  Density gate span D in u, bits 15:0
0x300010 + 4k       LANE_EVENTS       R       0x00000000  Results sent by lane k
0x300011 + 4k       LANE_OVERFLOWS    R       0x00000000  Results of lane k with the gate-overflow flag
0x300012 + 4k       LANE_TRUNCATED    R       0x00000000  Events of lane k with more than 32 keys
0x300013 + 4k       LANE_BUFFER_PEAK  R       0x00000000  Highest input buffer level of lane k, beats
0x300100 + 16b + i  WEIGHT            W       Table       Weight of statistic i in energy bin b,
                                                          18-bit two's complement in bits 17:0,
                                                          written to all four lanes
==================  ================  ======  ==========  ==========================================

The position and completion registers are given in the table below.

==================  ================  ======  ==========  ==========================================
Address             Name              Access  Reset       Effect
==================  ================  ======  ==========  ==========================================
0x400000            WINDOW_LOW        RW      0x000000FA  Lowest energy inside the window, keV, bits 9:0
0x400001            WINDOW_HIGH       RW      0x000002EE  Highest energy inside the window, keV, bits 9:0
0x400010            PCE_EVENTS        R       0x00000000  Events through the position unit
0x400011            OUTSIDE_WINDOW    R       0x00000000  Events outside the energy window
0x400012            ZERO_ENERGY       R       0x00000000  Events with E = 0
0x400018            SINGLES           R       0x00000000  Singles sent to the output unit
0x400019            JOINED            R       0x00000000  Events joined with their lane result
0x410000 + 128y+x   CRYSTAL_MAP       W       Table       Crystal of position bins x, y, bits 11:0
0x420000 + c        CRYSTAL_GAIN      W       Table       Energy gain of crystal c, bits 17:0
==================  ================  ======  ==========  ==========================================

The tables are initialized from the default calibration files when the device
is configured and are not changed by a reset. They are write-only, and their
addresses read as zero. A weight write reaches the lanes one cycle after the
bus write. The settings GATE_M and GATE_D take effect from the next event to
enter a lane's hold bank, and the window from the next event to leave the
position unit. The counters wrap at 2^32. A lane counter shows a result or a
truncated event at most 18 dp cycles after the lane writes the result or
takes the event into its hold bank.
