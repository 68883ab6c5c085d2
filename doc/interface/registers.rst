3.1 Address Map
---------------

Every register is a 32-bit word at a 24-bit word address, reached through the
host port of section 2. Bits 23:20 of the address select the unit, as given in
the table below.

====  ========================  ============================================  ========
Unit  Range                     Contents                                      Domain
====  ========================  ============================================  ========
0x0   0x000000 to 0x0000FF      Global registers                              reg
0x0   0x000100 to 0x0001FF      Reference monitor                             dp
0x1   0x100000 to 0x1FFFFF      Timestamp and count correction, per tile      dp
0x2   0x200000 to 0x2FFFFF      Event builder                                 dp
0x3   0x300000 to 0x3FFFFF      Estimator lanes                               dp
0x4   0x400000 to 0x4FFFFF      Position, crystal, energy and completion      dp
0x5   0x500000 to 0x5FFFFF      Output bus, list-mode FIFO, spill, capture    dp
0x6   0x600000 to 0x6FFFFF      Receiver status and counters, per tile        dp
0x7   0x700000 to 0x7FFFFF      Tile SPI ports                                reg
====  ========================  ============================================  ========

Registers in the reg domain are answered directly. Registers in the dp domain
are reached through the configuration bridge, and their outcomes while the
datapath is in reset are given in section 2.4. An address that no register
occupies reads as zero and ignores writes, without an error. A reset of a
domain returns the settings of that domain to their reset values, and leaves
the contents of tables in EBR as they are.

A host write to a calibration table (fine TDC table, count gain, weights,
crystal map or crystal gain) lands between two reads of that table by the
datapath. An event in flight at that moment can use the old entry or the new
one, and one event can use old entries for some pixels and new entries for
others. The host stops acquisition at the tiles, through their SPI ports,
before it rewrites a table whenever every event must see one version of it.
Writes to one table from the host land in the order in which they were sent.

3.2 Global Registers
--------------------

The global registers are given in the table below. They are reset by a reset
of the reg domain.

========  ====================  ======  ===========  ============================================
Address   Name                  Access  Reset        Effect
========  ====================  ======  ===========  ============================================
0x000000  IDENTIFICATION        R       0x42504554   Reads "BPET" in ASCII
0x000001  VERSION               R       0x00010000   Register map version 1.0
0x000002  CONTROL               RW      0x00000000   Bit 0 FORCE_LOCAL holds the link PLLs on
                                                     loc_100 as if the reference were lost
0x000003  SCRATCH               RW      0x00000000   No effect, for host tests
0x000004  SOFT_RESET            W1, R   0x00000000   A 1 resets the domain of that bit for
                                                     640 ns. Reads the requests in progress
0x000005  STATUS                R       Live         Clock and reference state
0x000006  BRIDGE_ERRORS         R       0x00000000   Bridge accesses refused or timed out
0x000007  LAST_STATUS           R       0x00000000   Outcome of the last bridge access
0x000008  TDC_WRITES            R       0x00000000   Writes done to 0x1t0000 to 0x1t07FF
0x000009  GAIN_WRITES           R       0x00000000   Writes done to 0x1t0800 to 0x1t080F
0x00000A  WEIGHT_WRITES         R       0x00000000   Writes done to 0x300100 to 0x30017F
0x00000B  MAP_WRITES            R       0x00000000   Writes done to 0x410000 to 0x413FFF
0x00000C  CRYSTAL_GAIN_WRITES   R       0x00000000   Writes done to 0x420000 to 0x420FFF
0x00000D  REQUESTS              R       0x00000000   Host requests served, of every kind. The
                                                     SOFT_RESET write that resets the reg domain
                                                     is not counted after that reset
========  ====================  ======  ===========  ============================================

The counters are 32 bits wide and wrap. A table write is counted only when the
bridge reports it done. The bits of SOFT_RESET are given in the table below.

===  ====================================
Bit  Domain reset
===  ====================================
0    dp_clk, datapath
1    bus_clk, output bus
2    hr_clk, HyperRAM
3    reg_clk, registers and tile SPI
4    Link bank 7, tiles 0 to 3
5    Link bank 6, tiles 4 to 7
6    Link bank 2, tiles 8 to 11
7    Link bank 3, tiles 12 to 15
===  ====================================

The bits of STATUS are given in the table below. Each is a level synchronized
into reg_clk.

===  ===================  =====================================================
Bit  Name                 Meaning
===  ===================  =====================================================
0    DP_READY             The configuration bridge accepts accesses
1    REF_PRESENT          The link PLLs run on ref_clk
2    EPOCH_VALID          The epoch is valid and new tile hits are timed
3    DCSC_SEL             The link PLLs are fed from loc_100
4    LINK_PLL_RST         The link PLLs are held in reset
5    LINK_PLL_LOCK_LEFT   The left link PLL is locked
6    LINK_PLL_LOCK_RIGHT  The right link PLL is locked
===  ===================  =====================================================

LAST_STATUS bit 0 (REFUSED) is set when the datapath was not ready and bit 1
(TIMEOUT) when it did not answer. A bridge access that is done clears both.

3.3 Reference Monitor Registers
-------------------------------

The reference monitor registers are given in the table below. They are
read-only, reached through the bridge and cleared by a dp reset, except
EPOCH_VALID, which a dp reset keeps (Specification, section 11.4).

========  =============  =====================================================
Address   Name           Content
========  =============  =====================================================
0x000100  MONITOR_STATE  Bits 2:0 state (0 START, 1 HOLD, 2 SETTLE, 3 RUN_REF,
                         4 RUN_LOCAL), bit 4 REF_PRESENT, bit 5 EPOCH_VALID,
                         bit 6 DCSC_SEL, bit 7 LINK_PLL_RST, bit 8 FORCE_LOCAL
0x000101  WINDOW_COUNT   Reference level changes in the last window, 8 bits
0x000102  GOOD_WINDOWS   Good windows in a row, up to 16
0x000103  LOSSES         Reference losses declared. The choice of loc_100 in
                         START, with no reference at power-up or after a dp
                         reset, is not counted
0x000104  RETURNS        Reference returns declared
0x000105  SYNC_COUNT     Sync pulses received
========  =============  =====================================================

3.4 Tile SPI Registers
----------------------

Tile t (0 to 15) has the registers given in the table below, at 0x700000 plus
16 t plus the offset. They are reset by a reset of the reg domain.

========  ===========  ======  ==========  ==========================================
Offset    Name         Access  Reset       Effect
========  ===========  ======  ==========  ==========================================
0x0       TX           W       None        Starts a transfer of the written word.
                                           Reads as zero
0x1       RX           R       0x00000000  Word received in the last transfer
0x2       TILE_STATUS  R       0x00000000  Bit 0 BUSY, bit 1 DONE, bit 2 OVERRUN
========  ===========  ======  ==========  ==========================================

SPI_BUSY at 0x700100 holds the BUSY bit of tile t in bit t.

.. include:: registers_correct.rst

.. include:: registers_builder.rst

.. include:: registers_estimate.rst

.. include:: registers_output.rst

.. include:: registers_link.rst
