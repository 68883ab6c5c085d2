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

A second counter in ref_clk flips a phase toggle every 3 reference periods
(30 ns, 3.75 dp cycles), which crosses into dp through the same two flops.
At each change the dp side forms 5 R - L, in 2 ns steps, with R advancing by
3 periods and L by 4 per dp cycle since the last change, and it sums the last
four, modulo 2^30. Four changes sample four phases of dp_clk a quarter cycle
apart, so the sum is 4 D of section 5.5, and D moves in steps of 2 ns. A
pause of the reference shorter than the stall time enters D as the periods
it lost, up to 63 dp cycles between changes. The sum taken at the end of a
monitor window becomes 16 D (ref_phase) at the end of the next window if
that window was in the return band without a stall. A reference that fails
before its loss is declared therefore leaves D at its value of up to two
windows (4.1 us) before the failure, which at 100 ppm differs from the value
at the failure by less than 0.05 periods. A reference between 78.1 and
89.8 MHz is not declared lost, and D then holds until it returns to the band
or the loss is declared. During a dp reset the pending sum follows D, so the
first window after the reset, which also sets epoch_valid, passes on the sum
from its own start. The phase registers run through a dp reset and start at
configuration, like L.
