11.1 Register Path
------------------

The host reaches every register through one SPI slave in the host_sck domain.
The frames are defined in the Interfaces, Host SPI Register Port. When a frame
reaches its request point, the slave stores the command, address and write
data and advances an 8-bit Gray request count. A request engine in reg_clk
synchronizes the count with two flops and serves one request at a time. It
answers unit 0 and unit 7 itself and hands every other request to the
configuration bridge of section 11.2. When a request has been served, the
engine stores the read data and an error bit, and one cycle later copies the
request's count into an 8-bit Gray response count. The slave synchronizes the
response count with host_sck, and a read is done when both counts are equal
at the load point after the dummy bits.

The address ranges are served as given in the table below.

=========================  ===========================================
Word address               Served by
=========================  ===========================================
0x000000 to 0x0000FF       Global registers in reg_clk
0x000100 to 0x0001FF       Reference monitor in dp, through the bridge
0x100000 to 0x6FFFFF       dp units, through the bridge
0x700000 to 0x7FFFFF       Tile SPI registers in reg_clk
All other addresses        Nothing, reads return zero without error
=========================  ===========================================

The engine must take each request before the slave overwrites it. Two request
points are at least 33 host_sck periods apart, which is a write frame's last
bit, one period of host_cs_n high and the 32 bits of a read frame up to its
request point. The engine's time per request is given in the table below, in
reg_clk cycles from the request point to the response count.

==================================  =========  ==========
Step                                Typical    Worst case
==================================  =========  ==========
Synchronize the request count       2 to 3     3
Take and decode the request         2          2
Wait for dp ready                   1          9
Bridge round trip or time-out       4 to 6     13
Respond                             1          1
Total for a bridge access           10 to 13   28
==================================  =========  ==========

The global counters (BRIDGE_ERRORS and TDC_WRITES to REQUESTS) and the RX
words of the sixteen tile ports are kept in one block RAM in reg_clk, the
counters at their own register offsets and the RX word of tile t at word
16 + t. The engine reads the RAM in the cycle in which it takes a request,
from the payload that the slave holds, and registers the word in the decode
cycle, so a local access takes no more cycles than before. A counter is
advanced by a read-modify-write of four cycles (the fold) that never uses
the RAM in the cycle in which a request is taken. A request raises at most
two counts, and both are written within ten cycles of its response, before
the next response can raise them again. Two requests are taken at least 32
cycles apart, so after a bridge access at the worst case of the table above
the next request can be taken eight cycles after the response, while a count
is still in the fold. A count that is pending or in the fold's add or write
cycle when a read takes the RAM is added to the word in the decode cycle. A
read therefore returns every count of the requests served before it, as a
counter register would. A word that has not been written since the last reg
reset reads as zero, which gives the reset values of the counters and of RX.

With reg_clk at 25 MHz and host_sck at up to 25 MHz, 28 cycles fit in the 33
periods between request points. They also fit in the 30 periods that a read
leaves between its request point and the load point, which are the 32 dummy
bits less two host_sck edges for the response count. Every read at host_sck
up to 25 MHz is therefore done while reg_clk runs, with its data or with the
error bit. A slower host_sck only adds margin. The testbench measures the
engine and requires at most 24 cycles after the synchronizer.

11.2 Configuration Bridge
-------------------------

The bridge carries one access from reg_clk to the dp configuration bus with a
four-phase request and acknowledge. The reg side sets the address, write data
and direction, and raises the request one cycle later, so the payload has
settled when dp samples it. The dp side synchronizes the request with two
flops and drives one cfg_wr or cfg_rd. The top level registers the bus once
on its way to each group of units (fourteen copies, one per receiver bank,
correction engine and datapath unit) and the ORed read data once on its way
back, because the units span the die. A unit answers in the cycle after it
sees cfg_rd, and the bridge takes cfg_rdata three cycles after it drove
cfg_rd and raises the acknowledge with the read data held. The reg side synchronizes
the acknowledge, takes the read data and drops the request, and the dp side
then drops the acknowledge. A dp read takes six dp cycles from the request
being seen to the acknowledge, and a write two. The dp side ORs the reference monitor's own
registers into cfg_rdata, delayed by two cycles to meet the units' data, so
the top level ORs only the datapath units.

After its reset, the dp side raises a ready level only once it has seen the
request low. A request that is open across a dp reset is therefore never
carried out a second time. The reg side starts an access only while it sees
ready high and the acknowledge low, and waits at most 8 cycles for that. While
the access is open, a drop of ready or 12 cycles without an acknowledge ends
it with the error bit. The outcomes are given in the table below.

==============================  =======================  ===================  ===========
Condition                       Write                    Read                 LAST_STATUS
==============================  =======================  ===================  ===========
dp running                      Done once                Data                 0
dp in reset when the access     Not done                 Error bit, zero      1
starts, for over 8 cycles
dp reset during the access      Done before the reset    Error bit, or data   1
                                or not at all            from before it
dp_clk stopped                  Not done, or done once   Error bit, zero      2
                                when dp_clk restarts
==============================  =======================  ===================  ===========

A write that ends with an error may have landed before the dp reset. The reset
returns settings to their defaults but leaves table entries in EBR, so the
host writes such an entry again.

11.3 Reference Monitor and Clock Switching
------------------------------------------

A free-running 3-bit counter in ref_clk has its top bit crossed into dp by two
flops. That bit changes level every 4 reference periods (40 ns), so each level
lasts at least four dp cycles at the highest reference frequency that is not
declared lost. The dp side counts the level changes in windows of 256 dp
cycles (2.048 us), which gives 51.2 changes at 100 MHz. The counter has no
reset because ref_clk may be stopped, and dp only observes its changes.

Loss and return use different bands and different times, which forms the
hysteresis. The figures are given in the table below.

==============================  =======================  ===========================
Figure                          Value                    Reference frequency
==============================  =======================  ===========================
Window                          256 dp cycles, 2.048 us
Count at the nominal frequency  51.2                     100 MHz
Loss, count outside             40 to 63                 Below 78.1, above 123.0 MHz
Return, count inside            46 to 56                 89.8 to 109.4 MHz
Good windows for a return       16 in a row, 32.8 us
Stall                           32 dp cycles, 256 ns     No level change
==============================  =======================  ===========================

A loss is declared after one window outside the loss band, or at once when
the divided level has not changed for 32 dp cycles. A stopped reference is
therefore caught within 0.33 us (the testbench measures 272 ns), and a
reference off frequency within two windows (4.1 us). A return is declared
after 16 windows in a row inside the return band and without a stall, 32.8 to
34.9 us after the reference is back in band.

The monitor drives the link PLL reset and the DCSC selection through the states
given in the table below. dcsc_sel is 0 for ref_clk and 1 for loc_100.

==========  ============  ========  ==============================================
State       link_pll_rst  dcsc_sel  Next state
==========  ============  ========  ==============================================
START       1             0         After the first window. SETTLE toward ref_clk
                                    if the window is in the return band, else HOLD
                                    toward loc_100
HOLD        1             Held      After 64 cycles (0.512 us), dcsc_sel takes the
                                    target and SETTLE follows
SETTLE      1             Target    1024 cycles (8.19 us) after HOLD began,
                                    RUN_REF or RUN_LOCAL
RUN_REF     0             0         On a loss, HOLD toward loc_100
RUN_LOCAL   0             1         On a return, HOLD toward ref_clk
==========  ============  ========  ==============================================

Both link PLLs are held in reset whenever dcsc_sel changes, so the selector
needs no glitchless mode. It is a LUT in the clock path (section 13), because
nextpnr 0.11.1 has no route from a DCSC output to a PLL input. A glitch or a
stopped input at the switch then has no effect, and the switch never waits for
an edge of a stopped clock.
After a dp reset the PLLs are released 10.24 us later on a good reference. The
PLL reset of 8.19 us (1024 dp cycles from the start of HOLD) is assumed to exceed the minimum reset pulse of the
ECP5 PLL *(assumed, to be checked against the sysCLOCK PLL timing of the ECP5
data sheet)*. The RESET_CYCLES parameter of the control unit raises it up to
131,071 cycles (1.05 ms) without other changes. After every switch the link
PLLs relock and the lanes retrain.

FORCE_LOCAL in the CONTROL register acts as a reference loss while it is set
and blocks the return.

11.4 Epoch
----------

The sync pulse is sampled by two flops in ref_clk, and each rising edge flips a
toggle that a toggle synchronizer turns into one dp pulse. The pulse must be
high for at least one reference period *(assumed)*. The epoch state in dp is
the epoch_valid level, which follows the rules below.

* A dp reset clears it, and the first monitor window after the reset sets it
  again when it finds the reference in band. A reset of dp alone does not
  lose the epoch, which the tiles keep, and a tile in holdover still marks
  its own hits through the holdover bit.
* A declared loss clears it, in the cycle in which link_pll_rst rises.
* A sync pulse sets it while the monitor's target is ref_clk, which is in
  START, in RUN_REF and during the switch back from loc_100.

A sync pulse that arrives while the link PLLs run on loc_100 is ignored. The
epoch is therefore restored by the first sync pulse after the return has been
declared. The tiles leave holdover at the first sync pulse after the reference
comes back (section 2.2), which can be up to 34.9 us earlier. If a sync pulse
falls in that interval, events stay untimed until the next one, 1 s later.
This errs on the side of marking events untimed.

The monitor also counts sync pulses since the last dp reset (SYNC_COUNT).

11.5 Tile SPI Masters
---------------------

The sixteen ports share one bit phase counter in reg_clk, so every SCK pin
runs at reg_clk / 4 (6.25 MHz) and in step. A host write to a tile's TX
register starts the transfer at the next bit boundary. The port shifts 32
bits each way, and the received word becomes the tile's RX word at the end
of the transfer. A TX write while the tile is busy is dropped and flagged.
The pin timing is given in the Interfaces, Tile SPI Ports.

Each port keeps its pins, its transfer state and its flags in flip-flops.
The shift words are held by four shift engines, each with one block RAM.
Engine e serves ports 4e to 4e+3, and port 4e+p in the reg_clk cycle of bit
phase p. In that slot the engine shifts in the MISO bit that the port took
at the last bit boundary and gives the port its MOSI bit for the next one,
which the port drives at the boundary. The RAM word is read two cycles ahead
of the slot and written back at its end. The states of a port are given in
the table below.

=======  ===================================================  ===========
State    Bit period                                           Engine slot
=======  ===================================================  ===========
IDLE     CS_n high, waits for a TX write                      MOSI 0
LEAD     CS_n low, first SCK edge follows in 1.5 T            Loads TX
FIRST    First data bit, no MISO bit taken yet                 MOSI bit 30
BITS     Data bits 2 to 32                                    Shifts
TRAIL    CS_n low for T after the last falling SCK edge        Writes RX
=======  ===================================================  ===========

The engine loads the TX word from the register engine's write data in the
LEAD period, at most eight cycles after the write. The write data hold until
the next request is taken, at least 30 cycles later. The ports share a 5-bit
count of bit boundaries instead of a bit counter each. A port notes the
count as it leaves LEAD, and its 32 data bits end when the count comes back
to that value.

The received word is written to the RX word of the tile in the slot of the
TRAIL period, after the last falling SCK edge and before CS_n rises. It
therefore reaches the RAM between two cycles before and one cycle after
DONE is set, and an RX read in those cycles returns the old or the new word.
Every host request is at least 30 cycles after the one before, so a host
that has seen DONE always reads the new word. Two transfers never end in
the same cycle, because TX writes come from separate host requests and every
transfer takes exactly 34 bit periods. If a received word lands on the RAM
word of a request in the cycle in which the engine takes that request, the
request waits one cycle.

The SCK rate follows from the loop through the tile. MISO is sampled 40 ns
after the rising SCK edge, 120 ns after the falling edge on which the tile
changed it, which covers the output buffer, the board and the tile's SPI
output delay with margin at 2.5 V. One transfer takes 34 bit periods (5.44 us)
and all sixteen tiles can transfer at once.

11.6 Resets
-----------

Each domain of the unit is reset alone, with the effects given in the table
below.

======================  ==========================================================
Reset                   Effect
======================  ==========================================================
reg_rst                 The engine returns to idle. A frame that reaches its
                        request point during the reset is dropped, and a read
                        pending across it is reported not done. Global registers
                        and counters return to their reset values and soft reset
                        requests end. Tile SPI transfers stop with CS_n high and
                        SCK low, and RX data is cleared. The bridge request drops,
                        and the dp side finishes an access that it has already
                        seen. A request whose frame ends in the first cycle after
                        the reset is served.
host_cs_n high          The bit count and shift register of the slave are cleared.
                        A frame cut before its request point issues nothing. After
                        its request point the request stands, and a read is
                        carried out and its data discarded.
dp_rst                  The bridge drops ready and refuses as in section 11.2. The
                        monitor restarts in START with the PLLs held in reset on
                        ref_clk, epoch_valid is cleared and the monitor counters
                        return to zero.
ref_clk                 No reset. The divider and the sync toggle start from their
                        configuration values, and dp only observes changes.
======================  ==========================================================

The host_sck domain has no reset port, because its clock runs only inside a
frame and a synchronous reset would wait for a stopped clock. host_cs_n clears
the frame logic instead. The request count, the payload and the response count
have no reset either. Start values come from the bitstream, so the first frame
after configuration or after a reg reset works, no request is served twice,
and none is reported done without being served. A read could be reported done
falsely only if 256 frames reached their request point during one reg reset.

A SOFT_RESET request is held for 16 reg_clk cycles (640 ns), so every domain's
reset synchronizer in the top level sees it.

11.7 Clock-Domain Crossings
---------------------------

Every crossing of the unit is listed in the table below.

=========================  ===============  =========================================
Signal                     Direction        Kind
=========================  ===============  =========================================
Request count, 8 bits      host_sck to reg  Gray count, two flops, with the payload
                                            held until the next request point
Response count, 8 bits     reg to host_sck  Gray count, two flops, with read data
                                            and error held a cycle before it moves
Bridge request             reg to dp        Request and acknowledge, payload held a
                                            cycle before and while it is high
Bridge acknowledge         dp to reg        Request and acknowledge, read data held
                                            from a cycle before
Bridge ready               dp to reg        Two flops, level
ref_present, epoch_valid,  dp to reg        Two flops, quasi-static levels for the
dcsc_sel, link_pll_rst                      STATUS register, each from a flip-flop
link_pll_lock              PLL to reg       Two flops, quasi-static level
FORCE_LOCAL                reg to dp        Two flops, quasi-static level
Divided reference          ref to dp        Two flops, level of at least 32.5 ns
Sync toggle                ref to dp        Toggle synchronizer
=========================  ===============  =========================================

The two Gray counts form a mailbox of one entry, which is the pointer crossing
of an async FIFO.

11.8 Implementation
-------------------

The unit is timed out of context by tb/control/ooc.sh (synth_ecp5 -nowidelut,
nextpnr-ecp5 with the static placer), with each clock's target a third above
its frequency. The results for three seeds are given in the table below, in
MHz.

=========  =========  ======  ======  ======  ======
Clock      Frequency  Target  Seed 1  Seed 2  Seed 3
=========  =========  ======  ======  ======  ======
dp_clk     125        166.7   221.3   211.5   219.1
reg_clk    25         33.3    143.1   134.8   152.7
host_sck   25         33.3    94.6    99.6    108.1
ref_clk    100        133.3   768.6   768.6   766.3
=========  =========  ======  ======  ======  ======

The host_sck figures cover the half-cycle paths from the rising to the falling
edge. The longest cross-domain path is 6.27 ns, from the held request payload
to the address of the register RAM, well inside the reg_clk cycle that the
payload has to settle before the engine uses it. The unit uses 1,755
logic cells, 1,333 flip-flops in 92 clock, enable and reset sets, and 5
DP16KD (one register RAM and four shift engines). Before the shift engines
and the register RAM it used 2,923 logic cells, 2,245 flip-flops in 172 sets
and no DP16KD. With the count forwarded to a read that meets the fold
(section 11.1, commit 376f4fe), reg_clk reached 124.33 and 117.04 MHz on
seeds 1 and 2 with 1,837 logic cells. The other figures of the table were
not measured again.

11.9 Verification
-----------------

tb/control/run.sh lints the unit with Verilator and runs the self-checking
testbench under Icarus and under Verilator. The testbench drives the host
port with a mode 0 master at 25 MHz and 1 MHz, a dummy dp unit with settings
and a table, sixteen tile SPI slaves with a 30 ns output delay, and a
reference and sync pulse that can stop or change frequency. The clocks drift
against each other. The scenarios are given in the table below, and each
passes.

==============================================  ==============================================
Scenario                                        Checked
==============================================  ==============================================
Global registers, bad commands, short frames    Data, status byte, no effect of bad frames
Bridge reads and writes, back-to-back frames    Data, one dp write per host write, counters
dp held in reset, dp_clk stopped                Refusal and time-out, LAST_STATUS, no hang
dp reset at six points of a write and a read    No replay, error or data, no hang
Access as dp leaves reset                       Served
reg reset at a request point, first cycle       Dropped, served in the first cycle after
after a reg reset, read pending across it       the reset, reported not done
Soft resets of dp and reg                       Request length, settings reset
Tile SPI on two tiles, overrun                  Words both ways, pin timing, flags
Reference stop, return, 70 MHz, FORCE_LOCAL     Detection time, state sequence, no selector
                                                change with the PLLs running
Sync pulses                                     epoch_valid set, cleared, ignored on loc_100
dp reset with the reference stopped             First window selects loc_100
Release of the resets                           No unknown output
==============================================  ==============================================

A second testbench, tb/control/regs_collision_tb.sv, drives control_regs
alone with request points at the shortest spacing that the host port allows
(33 reg_clk cycles), table writes whose dp side answers late or times out, and
RX words landing at set offsets. It checks every counter read against the
requests served before it and every RX read against the old and the new word,
and fails if a kind of meeting never happened. tb/control/run.sh runs both
testbenches under Icarus and Verilator.

With tb/control/run.sh BUILD mutants, seventeen planted bugs are run, and the
testbenches fail on each, as given in the table below.

=====================================================  =======================================
Planted bug                                            First failing check
=====================================================  =======================================
Bridge accepts a request that was open across a reset  Write replayed after dp reset
Sync pulse sets the epoch while on loc_100             Sync pulse before return sets the epoch
PLL reset released before the DCSC switch              dcsc_sel changed while link_pll_rst low
One good window declares a return                      Sync pulse before return sets the epoch
Read data loaded one bit early                         Identification status
Response count moves during a reg reset                Read across reg reset reported done
No wait for dp ready                                   Write just after dp reset
Tile SPI transfer of 31 bits                           Transfer length at the pins
MOSI without a reset value                             Outputs known after reset
HOLD one dp cycle short (SWITCH_LAST)                  HOLD length before the selector change
PLL reset one dp cycle long (RESET_LAST)               PLL release after SETTLE
TDC_WRITES counted twice in the fold                   TDC table write count
WEIGHT_WRITES decoded at the wrong address             WEIGHT_WRITES after a weight write
CRYSTAL_GAIN_WRITES decoded at the wrong address       CRYSTAL_GAIN_WRITES after a gain write
Fold write with and/or swapped                         REQUESTS read after a late table write
RX collision ignored                                   RX read meeting its RX write after a
                                                       reg reset
Fold count not forwarded to a meeting read             REQUESTS read after a late table write
=====================================================  =======================================

In the Verilator line coverage of this testbench, every line of the unit was
reached except the default branches of its three state machines and of the
monitor register decode. That coverage was measured before the shift engines
and the register RAM were introduced and has not been measured again. Not
covered are host_sck above 25 MHz, metastability
itself, the clock selector and PLL (the testbench checks only the order of
link_pll_rst and dcsc_sel) and the real tile ASIC, whose SPI output delay is
assumed.
