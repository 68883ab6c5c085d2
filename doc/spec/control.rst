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

* A dp reset keeps it. The first monitor window after the reset clears it
  when the reference is outside the return band, as a loss, and otherwise
  leaves it as it was. A reset of dp alone therefore neither loses the epoch,
  which the tiles keep, nor restores it.
* A declared loss clears it, in the cycle in which link_pll_rst rises.
* A sync pulse sets it while the monitor's target is ref_clk, which is in
  RUN_REF and during the switch back from loc_100. A pulse in START, the
  first window after configuration or a dp reset, does not set it, because
  the window has not yet found the reference in band.

A sync pulse that arrives while the link PLLs run on loc_100 is ignored. The
epoch is therefore restored by the first sync pulse after the return has been
declared. The tiles leave holdover at the first sync pulse after the reference
comes back (section 2.2), which can be up to 34.9 us earlier. If a sync pulse
falls in that interval, events stay untimed until the next one, 1 s later.
This errs on the side of marking events untimed.

The monitor also counts sync pulses since the last dp reset (SYNC_COUNT).
epoch_valid has no reset and is set at configuration.

A second counter in ref_clk flips a phase toggle every 3 reference periods (30
ns, 3.75 dp cycles), which crosses into dp through the same two flops. At each
change the dp side forms 5 R - L, in 2 ns steps, with R advancing by 3 periods
and L by 4 per dp cycle since the last change, and it sums the last four,
modulo 2^30. Four changes sample four phases of dp_clk a quarter cycle apart,
so the sum is 4 D of section 5.5, and D moves in steps of 2 ns. The count of
dp cycles between changes is 28 bits wide and wraps with L, so a stop of the
reference of any length enters D as the periods it lost and D stays 5 R - L.
The samples on either side of a pause lie on different values of D, so a sum
counts only when its four changes all came after the last gap of more than 6
dp cycles, which a reference in band never leaves. The sum taken at the end of
a monitor window, or at its first change that counts when it does not, becomes
16 D (ref_phase) at the end of the next window if that window was in the
return band without a stall. A reference that fails before its loss is
declared therefore leaves D at its value of up to two windows (4.1 us) before
the failure, which at 100 ppm differs from the value at the failure by less
than 0.05 periods. A reference between 78.1 and 89.8 MHz is not declared lost,
and D then holds until it returns to the band or the loss is declared. During
a dp reset the pending sum follows D, so the first window after the reset,
which also decides epoch_valid, passes on the sum from its own start. The
phase registers run through a dp reset and start at configuration, like L.

A third counter in ref_clk counts the reference periods since the last sync
pulse. At each pulse its count N goes into a hold register, with a flag that
is set from the second pulse after configuration on, because the first count
began at configuration and not at a pulse. The hold register changes in the
same ref_clk cycle as the sync toggle and then holds for a whole sync period.
The dp side takes it in the cycle after it sees the toggle change, at least
one dp cycle after the first flop of the toggle synchronizer could have seen
it, and passes on the jump -80 N (modulo 2^32) with the flag and a one-cycle
pulse two cycles later. The pulse is passed on in every state and also during
a dp reset, because the tiles restart their coarse counts at every pulse
(section 5.5). N is kept modulo 2^28, which covers the sync period.

11.5 Tile SPI Masters
---------------------

The sixteen ports share one bit phase counter in reg_clk, so every SCK pin
runs at reg_clk / 4 (6.25 MHz) and all ports run in step. A host write to the
TX register of a tile starts a transfer at the next bit boundary. The port
shifts 32 bits each way, and the received word becomes the RX word of the tile
at the end of the transfer. A TX write while the tile is busy is dropped and
sets OVERRUN. The pin timing is given in the Interfaces, section 4.2.

Each port keeps its pins, its transfer state and its flags in flip-flops. The
shift words are held by four shift engines, each with one block RAM of four
31-bit words, because bit 31 of TX goes straight to MOSI. Engine e serves
ports 4e to 4e+3, and port 4e+p in the reg_clk cycle of bit phase p. In that
slot the engine shifts in the MISO bit that the port took at the last bit
boundary and gives the port its MOSI bit for the next one, which the port
drives at the boundary. The RAM word is read two cycles ahead of the slot and
written back at its end. The states of a port are given in the table below,
where T is one SCK period (160 ns).

=======  ===================================================  ===========
State    Bit period                                           Engine slot
=======  ===================================================  ===========
IDLE     CS_n high, waits for a TX write                      MOSI 0
LEAD     CS_n low, first rising SCK edge follows in 1.5 T     Loads TX
FIRST    First data bit, no MISO bit taken yet                MOSI bit 30
BITS     Data bits 2 to 32                                    Shifts
TRAIL    CS_n low for T after the last falling SCK edge       Writes RX
=======  ===================================================  ===========

The engine loads the TX word from the write data of the request engine in
the slot of the LEAD period, at most eight cycles after the start pulse. The
write data hold until the next request is taken, at least 32 cycles later
(section 11.1). The ports share a 5-bit count of bit boundaries instead of a
bit counter each. A port notes the count as it leaves LEAD, and its 32 data
bits end when the count comes back to that value.

The received word is written to the register RAM in the cycle after the slot
of the TRAIL period, after the last falling SCK edge and before CS_n rises. It
therefore reaches the RAM between two cycles before and one cycle after DONE
is set, and an RX read in those cycles returns the old or the new word. A host
that has seen DONE always reads the new word, because its next request is
taken at least 32 cycles later. Two transfers never end in the same cycle,
because TX writes come from separate host requests and every transfer takes
exactly 34 bit periods. A received word is always written at once. A counter
update of the fold that meets it is written one cycle later (section 11.1),
and a host request for the same tile that the engine would take in that cycle
waits one cycle.

The SCK rate follows from the loop through the tile. MISO is taken 40 ns
after the rising SCK edge, which is 120 ns after the falling edge on which the
tile changed it. The tile's output delay and the board must fit in those
120 ns less the input delay of the FPGA (Interfaces, section 8.6). One
transfer takes 34 bit periods (5.44 us), and all sixteen tiles can transfer
at once.

11.6 Resets
-----------

Each domain of the unit is reset alone, with the effects given in the table
below.

======================  ==========================================================
Reset                   Effect
======================  ==========================================================
reg_rst                 The request engine returns to idle. A frame that reaches
                        its request point during the reset is dropped, and a read
                        pending across it is reported not done. Global registers
                        return to their reset values, the counters and RX words
                        read as zero, and SOFT_RESET requests end. Tile SPI
                        transfers stop with CS_n high and SCK and MOSI low. The
                        bridge request drops, and the dp side finishes an access
                        that it has already seen. A request that is seen in the
                        first cycle after the reset is served.
host_cs_n high          The bit count and shift register of the slave are cleared.
                        A frame cut before its request point issues nothing. After
                        its request point the request stands, and a read is
                        carried out and its data discarded.
dp_rst                  The bridge drops ready and refuses accesses as in section
                        11.2. The monitor restarts in START with the link PLLs
                        held in reset on ref_clk, REF_PRESENT is cleared and the
                        monitor counters return to zero. epoch_valid is kept
                        (section 11.4). The phase registers keep running, and sync
                        pulses are passed on with their count N during the reset.
ref_clk                 No reset. The divider, the sync and phase toggles and the
                        sync-period counter start from their configuration values,
                        and dp acts only on their changes.
======================  ==========================================================

The host_sck domain has no reset port, because its clock runs only inside a
frame and a synchronous reset would wait for a stopped clock. host_cs_n clears
the frame logic instead. The request count, the payload and the response count
have no reset either. Start values come from the bitstream, so the first frame
after configuration or after a reg reset works, no request is served twice,
and none is reported done without being served. A read could be reported done
falsely only if 256 frames reached their request point during one reg reset.

A SOFT_RESET request is held for 16 reg_clk cycles (640 ns). A write that sets
bit 3 resets the register domain itself, which clears SOFT_RESET one cycle
later, so every bit of that write is held for one reg_clk cycle only. Each
domain's reset synchronizer asserts its reset at once on the bit, so the other
domains of the same write are still reset.

11.7 Clock-Domain Crossings
---------------------------

Every crossing of the unit is listed in the table below.

=========================  ==================  ===========================================
Signal                     Direction           Kind
=========================  ==================  ===========================================
Request count, 8 bits      host_sck to reg     Gray count, two flops
Request payload            host_sck to reg     Held until the next request point
Response count, 8 bits     reg to host_sck     Gray count, two flops
Read data, error bit       reg to host_sck     Held, set a cycle before the count moves
Bridge request             reg to dp           Request and acknowledge, two flops
Bridge payload             reg to dp           Held from a cycle before the request
                                               until the acknowledge
Bridge acknowledge, ready  dp to reg           Two flops
Bridge read data           dp to reg           Held from a cycle before the acknowledge
STATUS levels              dp to reg           Two flops, quasi-static levels, each from
                                               a flip-flop (ref_present, epoch_valid,
                                               dcsc_sel, link_pll_rst, bridge ready)
link_pll_lock, 2 bits      PLL to reg          Two flops, quasi-static level
FORCE_LOCAL                reg to dp           Two flops, quasi-static level
Divided reference          ref to dp           Two flops, level of at least 32.5 ns
Phase toggle               ref to dp           Two flops, level of at least 24.4 ns
Sync toggle                ref to dp           Toggle synchronizer
Sync-period count N, flag  ref to dp           Held, 28 bits and a flag that change with
                                               the sync toggle and are taken one dp cycle
                                               after the toggle is seen
link_pll_rst, dcsc_sel     dp to link PLLs     None, the PLLs are held in reset across
                                               every change of the selector
SOFT_RESET, 8 bits         reg to all domains  Reset synchronizer of each domain
=========================  ==================  ===========================================

The level lengths of the reference hold up to 123.0 MHz, the highest
frequency that is not declared lost. The two Gray counts form a mailbox of
one entry, which is the pointer crossing of an async FIFO (section 13.9).

11.8 Implementation
-------------------

The unit is placed and routed out of context by tb/control/ooc.sh
(synth_ecp5 -nowidelut, nextpnr-ecp5 with the static placer), with the target
of each clock a third above its frequency. The results for three seeds, with
the sync-period counter and the sync jump of section 11.4, are given in the
table below, in MHz.

=========  =========  ======  ======  ======  ======
Clock      Frequency  Target  Seed 1  Seed 2  Seed 3
=========  =========  ======  ======  ======  ======
dp_clk     125        166.7   229.31  204.42  214.64
reg_clk    25         33.3    119.52  119.08  124.81
host_sck   25         33.3    101.61  103.56  120.05
ref_clk    100        133.3   367.51  370.51  368.46
=========  =========  ======  ======  ======  ======

The host_sck figures come from the half-cycle paths from the rising to the
falling edge. ref_clk is limited by the 28-bit sync-period counter. The unit
takes 2,230 logic cells, 1,834 flip-flops and 5 DP16KD (the register RAM and
the four shift engines).

11.9 Verification
-----------------

tb/control/run.sh lints the unit with Verilator and runs three self-checking
testbenches under Icarus and under Verilator. The first, control_tb.sv,
drives the host port with a mode 0 master at 25 MHz and 1 MHz, a dummy dp
unit with four settings and a 16-entry table, sixteen tile SPI slaves with a
30 ns output delay, and a reference and sync pulse that can stop or change
frequency. The clocks drift against each other. Its scenarios are given in
the table below.

==============================================  ==============================================
Scenario                                        Checked
==============================================  ==============================================
Global registers, bad command, short frame      Data, status byte, no effect of bad frames
Bridge reads and writes, back-to-back frames    Data, one dp write per host write
Table writes at the ends of each counted range  Each counter raised by exactly one, and none
                                                by a write just outside its range
dp held in reset, dp_clk stopped                Refusal and time-out, LAST_STATUS,
                                                BRIDGE_ERRORS, no hang
dp reset at six points of a write and a read    No replay, error or data, no hang
Access as dp leaves reset                       Served once
reg reset at a request point                    Request dropped
Request in the first cycle after a reg reset    Served
Read pending across a reg reset                 Reported not done
Soft resets of dp and reg                       Request ends, settings and SCRATCH reset,
                                                epoch kept
Tile SPI on two tiles, TX write while busy      Words both ways, pin timing of one tile,
                                                DONE, OVERRUN
Reference stop, return, 70 MHz, FORCE_LOCAL     Detection time, sixteen good windows, HOLD
                                                and PLL reset lengths, no selector change
                                                with the PLLs running
dp reset with the reference stopped             First window selects loc_100, epoch stays
                                                invalid through the return until a sync
                                                pulse
Loss during a dp reset, stop and 85 MHz         Epoch kept until the first window, which
                                                clears it
Sync pulses                                     epoch_valid valid from configuration, set,
                                                cleared at a loss, not set on loc_100, kept
                                                through every dp reset on a good reference
Sync pulses 20 to 70,001 periods apart, one     sync_seen one cycle, two cycles after the
inside a dp reset                               toggle is seen, sync_jump = -80 N,
                                                sync_known 0 for the first pulse only
Release of the resets                           No unknown output
Every host request                              At most 24 reg_clk cycles in the engine
                                                after the synchronizer
==============================================  ==============================================

The second, regs_collision_tb.sv, drives control_regs alone with request
points at the shortest spacing that the host port allows (33 reg_clk cycles),
table writes whose dp side answers late or times out, and RX words landing at
set offsets. It checks every counter read against the requests served before
it and every RX read against the old and the new word, and fails if a kind of
meeting never happened (Verification, section 7.6).

The third, ref_phase_tb.sv, runs monitors on their own clocks with a steady
reference at +100 ppm and at -100 ppm, pauses of the reference, two of
them ending in the last cycles of a window, stops of 600 ns, 20 us and
7.6 us, steps to 60 MHz and to 80 MHz, and a dp reset of 25,000 cycles. Every
value of ref_phase must equal 16 (5 R - L) of its clocks at a cycle up to two
windows earlier, plus one constant for the run, within one 2 ns step. After
each stop the value passed one window after the restart must equal
16 (5 R - L) taken from the testbench's own clocks after the restart. An
unknown value fails the run.

With tb/control/run.sh BUILD mutants, 32 planted bugs are run in copies of the
unit. The testbenches fail on each, as given in the table below.

=====================================================  ==========================================
Planted bug                                            First failing check
=====================================================  ==========================================
Bridge accepts a request that was open across a reset  Write replayed after dp reset
Sync pulse sets the epoch while on loc_100             Sync pulse before return sets the epoch
PLL reset released at a declared loss                  dcsc_sel changed while link_pll_rst low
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
Fold write with and/or exchanged                       REQUESTS read after a late table write
RX collision ignored                                   RX read meeting its RX write after a
                                                       reg reset
Fold count not forwarded to a meeting read             REQUESTS read after a late table write
Phase sums kept modulo 2^28                            ref_phase against 5 R - L at +100 ppm
Phase gap count of 3 bits                              ref_phase across pauses of the reference
ref_phase taken from the running sum                   ref_phase after a step to 80 MHz
Sum passed on without a good window                    ref_phase at the loss after a step to
                                                       60 MHz
Pending sum held during a dp reset                     ref_phase older than two windows after a
                                                       dp reset
Synchronizer flops without start values                ref_phase unknown
dp reset clears epoch_valid                            Epoch valid from configuration
START loss branch keeps the epoch                      First window after the reset clears
                                                       the epoch
START good window sets the epoch                       Epoch invalid after the return
Phase gap count of 6 bits                              600 ns stop off by more than one step
Sync count flag set at the first pulse                 sync_known 0 at the first pulse
Sync count N one short                                 sync_jump after 1,000 periods
Sync count N cut to 16 bits                            sync_jump after 70,001 periods
Jump of -48 N                                          sync_jump after 1,000 periods
sync_seen held back by a dp reset                      sync_seen two cycles after the toggle
=====================================================  ==========================================

Line coverage of the unit testbenches is not measured. In the sixteen release
scenarios of the top-level testbench on commit 8dec0ab, control_regs.v reached
86.2 % of its lines, control_ref_monitor.v 93.9 % and control_bridge_dp.v
95.2 %, and no other file of the unit was below 100 % (runs/scenario-coverage).

Not covered are host_sck above 25 MHz, metastability itself, the clock
selector and the PLLs (the testbench checks only the order and lengths of
link_pll_rst and dcsc_sel) and the tile ASIC, whose SPI output delay is not
documented. The testbench applies soft resets through two flip-flops, not
through the reset synchronizers of the top level, so the one-cycle SOFT_RESET
of a write that sets bit 3 is not simulated.
