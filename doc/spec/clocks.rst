13.1 Clock Plan
---------------

The module runs from two sources. The scanner reference (ref_clk, 100 MHz)
drives the link PLLs, so every tile and the FPGA sample on one time base. The
local 25 MHz oscillator (osc_25) drives the datapath, bus, register and
HyperRAM clocks, so these keep running when the reference is lost. All four
PLLs of the device are used. Every clock is given in the table below.

=================================  ============  =================================  ==============================
Clock                              Frequency     Source                             Use
=================================  ============  =================================  ==============================
ref_clk                            100 MHz       ref_clk_p, PLL UL input ball C5    Link PLL input, sync pulse,
                                                                                    reference monitor
osc_25                             25 MHz        osc_25, PLL LL input ball AD1      PLL LL and PLL LR input
dp_clk                             125 MHz       PLL LL CLKOP                       Datapath
bus_clk                            50 MHz        PLL LL CLKOS                       Output bus
reg_clk                            25 MHz        PLL LL CLKOS2                      Registers, tile SPI, link start
loc_100                            100 MHz       PLL LL CLKOS3                      Link PLL input without reference
hr_clk                             100 MHz       PLL LR CLKOP, 0 degrees            HyperRAM logic
hr_ck_clk                          100 MHz       PLL LR CLKOS, 90 degrees           HyperRAM device clock
hr_rd_clk                          100 MHz       PLL LR CLKOS2, stepped phase       HyperRAM read capture
link_eclk_left, link_eclk_right    400 MHz       PLL UL, PLL UR through ECLKSYNCB   IDDRX2F edge clock
link_clk_left, link_clk_right      200 MHz       CLKDIVF of each side               Receivers
host_sck                           up to 25 MHz  Host                               Host SPI shift register
=================================  ============  =================================  ==============================

Each lane is sampled at 800 M samples/s by an IDDRX2F, two samples per
400 Mb/s bit, and delivered as four samples per link_clk cycle.

13.2 PLL Settings
-----------------

The VCO runs at fVCO = fCLKI / CLKI_DIV x CLKFB_DIV x CLKOP_DIV, because every
PLL feeds back from CLKOP. It must stay within 400 to 800 MHz and the PFD input
at or above 3.125 MHz (the ECP5 data sheet, sysCLOCK PLL timing). The link PLL
settings come from ecppll. PLL LL needs four exact outputs from one VCO, which
ecppll does not search for, so its dividers are derived by hand from
500 MHz = 25 MHz x 20. The settings are given in the table below.

===  =========  ============  ========  =========  =======  ==========================
PLL  Site       Input         CLKI_DIV  CLKFB_DIV  VCO      Output dividers
===  =========  ============  ========  =========  =======  ==========================
LL   EHXPLL_LL  osc_25        1         5          500 MHz  OP 4, OS 10, OS2 20, OS3 5
LR   EHXPLL_LR  osc_25        1         4          600 MHz  OP 6, OS 6, OS2 6
UL   EHXPLL_UL  link_ref_clk  1         4          400 MHz  OP 1
UR   EHXPLL_UR  link_ref_clk  1         4          400 MHz  OP 1
===  =========  ============  ========  =========  =======  ==========================

A phase is set as CPHASE = DIV - 1 + n and FPHASE = f, which delays the output
by n + f/8 VCO periods from zero degrees. hr_ck_clk uses n = 1, f = 4
(2.5 ns, 90 degrees) and hr_rd_clk starts at n = 3 (5 ns, 180 degrees). The
link PLLs are pinned to their sites by BEL attributes, so the left PLL drives
the left edge clocks. PLL LR takes osc_25 through fabric routing, because the
oscillator ball is the dedicated input of PLL LL only.

13.3 Link Clocks
----------------

Each side of the die has one ECLKSYNCB and one CLKDIVF. Banks 7 and 6 share
link_eclk_left and link_clk_left, and banks 2 and 3 share link_eclk_right and
link_clk_right. A CLKDIVF can only take ECLK0 of either bank of its side
(or ECLK1 of either bank for the second divider), and nextpnr assigns ECLK0 to
the first edge clock of every bank. A divider per bank therefore cannot be
placed on the right side, and a shared divider per side keeps both sides
alike. Each bank keeps its own reset (section 13.4).

After a link PLL locks, the divider is aligned once by the sequence of
link_clock_seq, which runs on reg_clk and is given in the table below. The
divider is released while the edge clock is stopped, so every IDDRX2F of the
side starts on the same word phase of link_clk. The cycles are reg_clk cycles.

=========  ============  ====  ===========  ================================
State      Cycles        STOP  CLKDIVF RST  Leaves when
=========  ============  ====  ===========  ================================
WAIT_LOCK  64 (2.56 us)  0     1            LOCK has been high for 64 cycles
STOP       8             1     1            After 8 cycles
RELEASE    8             1     0            After 8 cycles
START      8             0     0            After 8 cycles
READY      Open          0     0            LOCK falls, back to WAIT_LOCK
=========  ============  ====  ===========  ================================

The two link PLLs take their input from link_ref_clk, which is ref_clk while
dcsc_sel is low and loc_100 while it is high. Both levels come from the
reference monitor of the control unit in dp_clk (section 11.3). The select is a
LUT, not a DCSC, because nextpnr 0.11.1 has no routing path from a DCSC output
to a PLL input (a search of the routing graph from either DCS site reaches
only the primary clock spines). The monitor holds both PLLs in reset
(link_pll_rst) before and after every change of dcsc_sel, so a glitch or a
stopped input at the LUT never reaches a running PLL. The LUT output is
constrained by name (clocks.link_ref_clk) in the LPF, because nextpnr does not
carry a frequency through a LUT.

13.4 Domains and Resets
-----------------------

Every domain has its own reset from a reset_sync (three flops, asserted
asynchronously, released on the third rising edge of the domain clock). A
unit receives it already synchronized, as a synchronous active-high reset.
The three flops start asserted at configuration, so every domain is in reset
at its first clock edge, also before its PLL has reported a loss of lock.
The bus sender's valid register starts low as well, so bus_valid stays low
from configuration.
The lock of PLL LL reaches the dp synchronizer through two more flops, one
beside the PLL and one relay, each set at once and released on a dp_clk
edge, because the asynchronous route across the die was longer than a dp
period. After a lock the dp reset is therefore released on the fifth dp_clk
edge. Every dp unit, receiver and configuration stage takes dp_rst through
two registers of its own, the second beside its loads, so every unit enters
and leaves reset two cycles after dp_rst, all in the same cycle. The
domains, their reset sources and the SOFT_RESET bit of each are given in the
table below.

==========  ===============  ========  =================================================
Domain      Clock            Soft bit  Reset held while
==========  ===============  ========  =================================================
dp          dp_clk           0         PLL LL unlocked, or bit 0 set
bus         bus_clk          1         PLL LL unlocked, or bit 1 set
hr          hr_clk           2         PLL LR unlocked, or bit 2 set
reg         reg_clk          3         PLL LL unlocked, or bit 3 set
link_7      link_clk_left    4         Left side not READY, or bit 4 set
link_6      link_clk_left    5         Left side not READY, or bit 5 set
link_2      link_clk_right   6         Right side not READY, or bit 6 set
link_3      link_clk_right   7         Right side not READY, or bit 7 set
==========  ===============  ========  =================================================

A SOFT_RESET bit is a reg_clk level held for 16 cycles (640 ns, section 11.6).
It asserts the target reset at once and is released three target cycles
after the bit falls, so the crossing is a reset synchronizer on a
quasi-static level and needs no acknowledge. A link domain whose PLL is held
in reset has no clock. Its reset is still asserted at once and is released
three link_clk cycles after its side reaches READY. The sequencer and the
reg_clk power-on reset of clock_reset are not cleared by a reg soft reset.

A reset of one domain alone has the effect given in the table below. The
entries for units other than the control unit are assumed from the rule that
a reset returns settings to their defaults, keeps table contents in EBR, and
clears both sides of every crossing through a reset bridge (section 13.6).
Each unit section gives the binding detail.

================  ====================================================================
Reset             Effect
================  ====================================================================
dp                Every datapath unit returns its settings and counters to their
                  defaults and drops all queued tile hits, events and singles. The dp
                  sides of the receiver, output and HyperRAM crossings are cleared and
                  their far sides are cleared with them. The reference monitor
                  restarts and holds the link PLLs in reset, so the links retrain.
bus               The bus sender stops, and the bus side of the list-mode FIFO is
                  cleared together with its dp side.
hr                The HyperRAM controller aborts the burst in progress, and the dp side
                  repeats it, because the ring pointers are kept in dp. CS# rises at
                  once, without waiting for an hr_clk edge.
reg               The register file, the tile SPI masters and the configuration bridge
                  return to idle (section 11.6).
link_7 to link_3  The four receivers of the bank lose alignment and retrain. Their link
                  FIFOs are cleared on both sides, and lost tile hits are counted in dp
                  from the sequence gaps.
================  ====================================================================

The ref_clk and host_sck domains have no reset port (section 11.6). ref_clk
can stop when the reference is lost and host_sck runs only inside a host
frame, so a synchronous reset there would wait for a clock that may never
come. Their logic starts from configuration values and dp only observes it.

13.5 Clock-Domain Crossings
---------------------------

Every signal that leaves one clock domain for another passes one of six kinds
of crossing, and each kind has one bound that the routed delays must meet.
The kinds and their bounds are given in the table below, where T is the
period of the destination clock and a delay runs from the clock pin of the
source register to the data pin of the first destination register.

=========  ==============================================  ==========================================
Kind       Synchronizer                                    Bound on the routed delay
=========  ==============================================  ==========================================
gray       Gray-coded pointer or count, two flip-flops     Delay of every bit below the shorter of
           per bit on the destination side                 T and the source period
handshake  Toggle, or request and acknowledge, through     Below T
           two flip-flops
held       Data held stable by the writer while a          Below the smallest delay of its reference
           handshake or a Gray pointer announces it        crossing plus 2 T
level      Two flip-flops on a quasi-static level          Below T
reset      Reset synchronizer or bridge, asserted at       Below T
           once, released on the third edge
async      Input of a PLL, clock divider, edge clock       None
           buffer, clock select or delay line
=========  ==============================================  ==========================================

A Gray pointer changes one bit per source edge, so a sample taken while one
bit is in flight is the old or the new pointer, as long as no second change
is in flight, which the bound on every bit ensures (section 13.9). Held data is written in the
same source cycle as its announcement or earlier, and the destination reads
it two edges after the announcement reaches the first flip-flop, which gives
the data path its 2 T. The bound of a level or reset synchronizer only keeps
the first flip-flop's sample current to one cycle. Metastability is resolved
by the second flip-flop in every kind.

The first destination flip-flop of a gray, handshake or level crossing must
take its input straight from a flip-flop of the source clock, with no logic
between. A decode or merge of several source bits can glitch when two of them
change on one edge, and the first flip-flop can sample the glitch as a value
that the source never held. Held data and reset crossings may pass logic,
because held data is read only after its reference crossing, and a reset
synchronizer takes an OR of flop outputs, which can only add a reset
(section 13.6).

The crossings of the design are given in the table below. Sink registers are
matched against the names of the routed netlist. An index [*] names one
instance (a tile), a bare * stands for any text, and a name marked from: is
matched against the source register. Held data is checked against the
crossing named under Reference, instance by instance.

====  ===============  ===============  ======================  =========  =============================================  =========
ID    From             To               Signals                 Kind       Sink registers                                 Reference
====  ===============  ===============  ======================  =========  =============================================  =========
L1    link_clk_left    dp_clk           Link FIFO write         gray       tiles[*].receiver.fifo.write_gray_meta         -
      link_clk_right                    pointer
L2    dp_clk           link_clk_left    Link FIFO read pointer  gray       tiles[*].receiver.fifo.read_gray_meta          -
                       link_clk_right
L3    link_clk_left    dp_clk           Link reset, stretched   level      tiles[*].receiver.link_reset_in_dp             -
      link_clk_right                    and direct                         tiles[*].receiver.link_rst_in_dp
L4    dp_clk           link_clk_left    Read side busy          level      tiles[*].receiver.dp_reset_in_link             -
                       link_clk_right
L5    dp_clk           link_clk_left    Retrain request         handshake  tiles[*].receiver.retrain_toggle_meta          -
                       link_clk_right   toggle
L6    link_clk_left    dp_clk           Lane lock, alignment    level      tiles[*].receiver.status_meta                  -
      link_clk_right
L7    dp_clk           link_clk_left    Event count snapshot    handshake  tiles[*].receiver.events.request_meta          -
                       link_clk_right   request
L8    link_clk_left    dp_clk           Snapshot acknowledge    handshake  tiles[*].receiver.events.acknowledge_meta      -
      link_clk_right
L9    link_clk_left    dp_clk           Event count snapshot    held       from:tiles[*].receiver.events.*_hold           L8
      link_clk_right
L10   link_clk_left    async            DELAYF LOADN, MOVE,     async      tile_lane_p[*]$tr_io$IOL                       -
      link_clk_right                    DIRECTION
L11   dp_clk           link_clk_left    Read side in reset      level      tiles[*].receiver.read_reset_in_link           -
                       link_clk_right
L12   link_clk_left    dp_clk           FIFO write side         level      tiles[*].receiver.cleared_in_dp                -
      link_clk_right                    cleared
O1    dp_clk bus_clk   dp_clk bus_clk   Live queue and list-    gray       output_path.live_queue.*gray_meta              -
                                        mode FIFO pointers                 output_path.list_fifo.*gray_meta
O2    dp_clk hr_clk    dp_clk hr_clk    Spill command and       gray       output_path.commands.*gray_meta                -
                                        response pointers                  output_path.responses.*gray_meta
O3    hr_rd_clk        hr_clk           Read word pointer       gray       output_path.hyperram.read_words.*gray_meta     -
O4    hr_rd_clk        hr_clk           Read words, LUT RAM     held       from:output_path.hyperram.read_words.*memory*  O3
O5    bus_clk hr_clk   dp_clk           Reject and read         handshake  output_path.toggle_sync.meta                   -
                                        time-out toggles
O6    hr_clk           dp_clk           Read phase trained,     level      output_path.train_sync.meta                    -
                                        training failed
O7    hr_clk           hr_rd_clk        Read window             level      output_path.hyperram.window_meta               -
O8    dp_clk bus_clk   dp_clk bus_clk   Queue and spill reset   reset      output_path.queue_bridge.*                     -
      hr_clk           hr_clk           bridges, read reset                output_path.link_bridge.*
                       hr_rd_clk                                           output_path.list_fifo.rd_rst
                                                                           output_path.commands.rd_rst
                                                                           output_path.read_reset.*
                                                                           output_path.hyperram.rd_rst
C1    reg_clk          dp_clk           Bridge request          handshake  registers.bridge.request_sync.meta             -
C2    reg_clk          dp_clk           Bridge address, data,   held       from:registers.regs.bridge_addr                C1
                                        direction                          from:registers.regs.bridge_wdata
                                                                           from:registers.regs.bridge_write
C3    dp_clk           reg_clk          Bridge acknowledge,     handshake  registers.regs.bridge_sync.meta                -
                                        ready
C4    dp_clk           reg_clk          Bridge read data        held       from:registers.bridge.rdata                    C3
C5    dp_clk async     reg_clk          STATUS levels, link     level      registers.regs.status_sync.meta                -
                                        PLL locks
C6    host_sck         reg_clk          Host request count      gray       registers.regs.host_sync.meta                  -
C7    host_sck         reg_clk          Host request address,   held       from:registers.host_spi.request_*              C6
                                        data, direction
C8    reg_clk          host_sck         Host response count     gray       registers.host_spi.response_sync.meta          -
C9    reg_clk          host_sck         Host read data, error   held       from:registers.regs.response_rdata             C8
                                                                           from:registers.regs.response_error
C10   ref_clk_p        dp_clk           Divided reference,      level      registers.monitor.ref_sync.meta                -
      reg_clk                           phase toggle,
                                        FORCE_LOCAL
C11   dp_clk           async            Link PLL reset,         async      clocks.pll_link_left clocks.pll_link_right     -
                                        reference select                   clocks.link_ref_clk*
C12   ref_clk_p        dp_clk           Sync toggle             handshake  registers.monitor.sync_sync.meta               -
C13   ref_clk_p        dp_clk           Sync period count N     held       from:registers.monitor.sync_reached*           C12
                                        and its flag
K1    async            reg_clk          Link PLL lock           level      clocks.sequence_left.lock_sync.meta            -
                                                                           clocks.sequence_right.lock_sync.meta
K2    reg_clk          async            Edge clock stop,        async      clocks.eclk_left clocks.eclk_right             -
                                        divider reset                      clocks.divider_left clocks.divider_right
K3    hr_clk           async            hr_rd phase step and    async      clocks.pll_hyperram                            -
                                        direction
K4    reg_clk async    dp_clk bus_clk   SOFT_RESET bits, PLL    reset      clocks.reset_* clocks.reg_por clocks.reg_rst   -
                       hr_clk reg_clk   lock, side READY into              clocks.hr_rst bus_rst clocks.dp_rst
                       link_clk_left    the domain reset
                       link_clk_right   synchronizers
====  ===============  ===============  ======================  =========  =============================================  =========

Three sink names in row K4 are those that Yosys gives the last flip-flop of a
reset synchronizer: bus_rst (bus), clocks.hr_rst (hr) and clocks.dp_rst
(dp). The link FIFO, the live queue, the list-mode FIFO and the spill FIFOs
keep their words in block RAM, where the write and read ports sit on their
own clocks and no routed net crosses.

The routed delays are written by scripts/flow/crossings.py, which nextpnr runs
after routing. It finds every path from a register, PLL lock or LUT RAM of
one clock to a register or clockless input of another, through any logic,
and writes its delay with the routed delay of every net and 0.50 ns per logic
level, the largest slice arc of the speed-8 timing model. Input and output
pins are left to the interface budgets (Interfaces, section 8).
scripts/flow/check_crossings.py reads these paths for every seed, fails on a
path that no row covers, on a row that no path matches, on a path whose
clocks differ from its row, on a bound that is not met and on a gray,
handshake or level path through one or more logic levels, and prints one
line per row with the most logic levels of its paths. With --netlist the
same script runs crossings.py on the Yosys JSON netlist of ``make synth``,
with no route delays, and applies every rule but the bounds. CI runs it after
synthesis, in about 10 s, so that the list and the logic rule are kept
between layout runs. The routed figures of the committed design are kept in
the record of its layout run (runs/pnr-twelfth).

Nextpnr 0.11.1 does not time the paths given in the table below. Each is
covered as stated.

==========================================  ==========================================================
Path                                        Coverage
==========================================  ==========================================================
Pad to IDDRX2F through DELAYF, link lanes   Not timed. The eye tracking loop keeps the sample point in
                                            the eye (section 4.2), covered by the receiver testbench
                                            with drifting lanes and by the lane budget (Interfaces,
                                            section 8.2)
IDDRX2F from link_eclk to link_clk          Fixed hardware path inside the I/O cell. The divider is
                                            aligned while the edge clock is stopped (section 13.3),
                                            covered by run_smoke.py, tb_clock_reset
DELAYF LOADN, MOVE and DIRECTION            No clock of their own (row L10). The loop rests for 7
                                            link cycles after each MOVE pulse (section 4.2), covered
                                            by the receiver testbench with the DELAYF model
ECLKSYNCB STOP and CLKDIVF RST              Sequenced by link_clock_seq with 8 reg_clk cycles between
                                            steps (row K2), covered by run_smoke.py, tb_clock_reset
Reference select LUT of the link PLLs       Not timed, and its added jitter is not known. Both PLLs are
                                            held in reset across every change of dcsc_sel (section
                                            11.3), covered by run_smoke.py, tb_clock_reset, reference
                                            loss and return
PLL LR PHASESTEP and PHASEDIR               Pulses of two hr_clk cycles, PHASEDIR set a cycle ahead
                                            (section 13.7, row K3), covered by run_smoke.py,
                                            tb_clock_reset, with the project's PLL model
HyperRAM read capture in hr_rd_clk          Not timed from the pad. The read phase is trained after
                                            every hr reset (Interfaces, section 8.7), covered by the
                                            output testbench at tCKD of 1.5, 2.5 and 4.0 ns
HyperRAM CS#, fabric flip-flops to the pad  Not timed. Routed delay against CK given in the HyperRAM
                                            budget (Interfaces, section 8.7)
Other input and output pins                 Not timed. Covered by the interface budgets (Interfaces,
                                            section 8)
==========================================  ==========================================================

Nextpnr checks hold only inside each clock and prints a line only for a
violation. scripts/flow/timing_summary.py quotes every such line per seed and
states when none was printed after routing.

13.6 Reset Bridges
------------------

A crossing whose two sides can be reset alone places a reset_bridge
(rtl/top/reset_bridge.v) between the two domain resets. Either reset clears
both sides at once, and each side is released by its own reset_sync. No side
waits for an acknowledge from the other. A side whose clock has stopped is
cleared asynchronously and released later by its own clock, so the running
side becomes ready on its own. An async FIFO whose both pointers restart from
zero is consistent in either release order.

The bridges of the design are given in the table below.

==========================  =============  ==================================================
Crossing                    Sides          Bridge
==========================  =============  ==================================================
Link FIFO                   Link bank, dp  Own bridge of tile_rx, stretched resets exchanged
                                           through two flip-flops each way (rows L3 and L4,
                                           section 4.7)
Live queue, list-mode FIFO  dp, bus        queue_bridge in output_unit
Spill commands, responses   dp, hr         link_bridge in output_unit
HyperRAM read words         hr, hr_rd      read_reset in output_unit, set from the hr side
                                           of link_bridge
==========================  =============  ==================================================

Raw capture takes its words from the read side of the link FIFO in dp, so it
needs no bridge of its own.

The OR of the two resets feeds the asynchronous assert of each reset_sync.
Both inputs are flop outputs, so a glitch can only add a reset and never
remove one.

13.7 HyperRAM Read Clock
------------------------

hr_rd_clk starts at 180 degrees to hr_clk and is moved by dynamic phase
stepping of PLL LR. A one-cycle pulse on hr_rd_phase_step (hr_clk) moves it
by one eighth of the VCO period, 208.3 ps, later when hr_rd_phase_late is high
and earlier when it is low. The step reaches the PLL as a PHASESTEP pulse of
two hr_clk cycles, one cycle after PHASEDIR is set. A request that arrives
within three cycles of the previous one is ignored. A step shortens or
stretches one hr_rd_clk period, so the HyperRAM controller steps only
between bursts. 48 steps cover one period.

13.8 Verification
-----------------

The ECP5 primitives are simulated with the project's own models in
tb/primitives, and each model has a self-checking test that is also run on a
copy of the model with a planted fault. The clock and reset smoke test runs
clock_reset with these models. The runners are tb/primitives/test/run_tests.py
and tb/top_smoke/run_smoke.py, and their results are given in the table below.

==============================  ======================================================  ======
Test                            Checks                                                  Result
==============================  ======================================================  ======
run_tests.py                    Seven models clean, and one planted fault in each       Pass
                                caught
run_smoke.py, tb_clock_reset    Frequencies, hr phases, link alignment, every soft      Pass
                                reset alone, reference loss and the switch to loc_100,
                                and three planted faults caught
run_smoke.py, tb_reset_bridge   Joint reset from either side, a stopped side cleared    Pass
                                at once and released by its own clock, and two
                                planted faults caught
==============================  ======================================================  ======

The models put the oldest sample in Q0 of IDDRX2F and IDDRX1F and send D0
first from ODDRX1F. This order is taken from the ECP5 DDR3 PHY of LiteDRAM,
which maps Q0 and D0 to the first beat, because the text of the ECP5
High-Speed I/O Interface technical note could not be retrieved to confirm
it. The PLL model locks after 16 stable PFD periods, which is far shorter
than the device, and the DCSC has no model because the design does not use
one.

The top level with every I/O cell and PLL was placed and routed with stub
units. Nextpnr placed PLL LL and PLL LR by their inputs, honoured the BEL
attributes of the link PLLs, promoted link_eclk_left to ECLK0 of banks 7 and 6
and link_eclk_right to ECLK0 of banks 2 and 3, derived 400 MHz and 200 MHz
for the edge and link clocks, and routed ten clocks on the primary network.
Every clock met its constraint and the bitstream packed.

13.9 Async FIFO
---------------

Every data stream that crosses between two clocks passes one module,
async_fifo (rtl/common/async_fifo.v). It holds DEPTH = 2^DEPTH_LOG2 words in
block or LUT RAM. Each side keeps a binary pointer one bit wider than the RAM
address and publishes it to the other side as a Gray code, which the other
side takes through two flip-flops and decodes into a register. A write is
registered once before the RAM. The read side fetches the oldest visible word
into the RAM output register and moves it to the output register, so
rd_valid and rd_data always come from flip-flops. The parameters are given
in the table below.

===========  =======  ===============================================================
Parameter    Default  Effect
===========  =======  ===============================================================
WIDTH        36       Word width
DEPTH_LOG2   9        RAM address bits
BLOCK_RAM    1        Storage in block RAM (1) or LUT RAM (0)
LATE_DATA    0        wr_data is given one cycle after wr_en, from flops of the writer
FRAMES       0        Frame mode: only committed frames are published
READ_COMMIT  0        A word is freed by rd_commit instead of by its fetch
EAGER        0        A word is fetched in the cycle in which the output is refilled,
                      so the read side delivers one word per cycle
TAKE_REFILL  1        The output register is refilled in the cycle of a take (1), or
                      only in a cycle in which it is empty (0)
===========  =======  ===============================================================

The crossings of the design use the settings given in the table below.

=====================  =============  =====  =====  =====================================
Crossing               Clocks         Width  Depth  Settings
=====================  =============  =====  =====  =====================================
Link frame FIFO        link to dp     36     512    FRAMES, EAGER
Live queue             dp to bus      64     16     READ_COMMIT, TAKE_REFILL = 0
List-mode FIFO         dp to bus      64     2,048  READ_COMMIT, TAKE_REFILL = 0, LATE_DATA
Spill commands         dp to hr       66     32     LATE_DATA
Spill responses        hr to dp       66     32     Defaults
HyperRAM read words    hr_rd to hr    16     8      BLOCK_RAM = 0, EAGER
=====================  =============  =====  =====  =====================================

The ports are given in the table below. Widths in words are DEPTH_LOG2 + 1
bits, so a count of DEPTH fits.

==========  =====  ===  ==================================================================
Port        Width  Dir  Use
==========  =====  ===  ==================================================================
wr_clk      1      in   Write clock
wr_rst      1      in   Write side reset, synchronous, active high
wr_en       1      in   Write one word
wr_data     WIDTH  in   Word, in the wr_en cycle, or one cycle later with LATE_DATA
wr_commit   1      in   Publish every word written since the last commit (frame mode)
wr_discard  1      in   Drop every word written since the last commit (frame mode)
wr_full     1      out  wr_en is ignored (frame mode), wr_room low (stream mode)
wr_free     words  out  Words that may still be written
wr_level    words  out  Words held, DEPTH minus wr_free
wr_room     1      out  wr_free is not zero
rd_clk      1      in   Read clock
rd_rst      1      in   Read side reset, synchronous, active high
rd_freeze   1      in   Hold the read side's copy of the write pointer
rd_valid    1      out  rd_data holds the oldest unread word
rd_data     WIDTH  out  Word
rd_take     1      in   Word taken, only while rd_valid is high
rd_commit   1      in   Oldest taken word freed (READ_COMMIT)
rd_level    words  out  Words seen by the read side and not yet in the output register
==========  =====  ===  ==================================================================

In stream mode (FRAMES = 0) every wr_en cycle writes one word, and the writer
must keep its writes within wr_free. wr_free, wr_level and wr_room are
registered and count every write up to the cycle before, so a writer that
writes only while wr_room is high never overflows, and the whole depth can be
filled. Reads are counted when the write side sees the read pointer. With
READ_COMMIT a word taken by the reader stays counted until its rd_commit, so
the write side counts every record that the board has not yet accepted.
Each rd_commit frees the oldest word taken and not yet committed.

In frame mode the writer writes a frame word by word and ends it with
wr_commit or wr_discard. A commit publishes every word written up to and
including its own cycle, and a discard sets the write pointer back to the
last commit, including a word written in its own cycle. A discard wins over a
commit in the same cycle. wr_en, wr_commit and wr_discard are registered once
before they act, so the pointers take their enables from flip-flops. A
commit can move the pointer by a whole frame, but a Gray code may change only
one bit at a time, so the published pointer steps up to the committed one by
one word per write cycle. The first word of a frame is published four write
cycles after its commit and each further word one cycle later. wr_full is
registered from an occupancy register and counts every write made up to four
cycles before, so it is asserted from DEPTH - 3 words held (509 of 512). A
writer can then write in every cycle in which wr_full is low, and wr_en is
ignored while it is high. wr_level is the occupancy register, and wr_free is
its complement or zero while wr_full is high.

The delays of the two sides are given in the table below, for a Gray
pointer whose routed delay meets the bound given further on.

===============================================  ===========================================
Event                                            Delay
===============================================  ===========================================
Word in RAM and write pointer published          End of the write cycle after wr_en (stream)
Frame word published                             4 write cycles after wr_commit, then one
                                                 word per write cycle
Write pointer seen by the read side              Within four read periods of its change
rd_valid after the write pointer is seen         2 read cycles, fetch and output register
Read pointer published                           End of the fetch cycle, or of the rd_commit
                                                 cycle with READ_COMMIT
Read pointer seen by the write side              Within five write periods of its change,
                                                 decoded from Gray in two stages
wr_free, wr_level, wr_room after a seen read     1 write cycle
wr_full after a seen read                        2 write cycles
===============================================  ===========================================

The read side presents the oldest word with rd_valid and holds it until
rd_take. With EAGER and TAKE_REFILL it delivers a word in every cycle while
words are visible. Without EAGER a word is fetched only while the RAM output
register is empty, so the output is refilled at most every second cycle.
With TAKE_REFILL = 0 the output register is refilled only in a cycle in
which it is empty, so rd_valid falls for at least one cycle after every
take, and the enables of the output come from flip-flops alone.

While rd_freeze is high the read side keeps its copy of the write pointer,
so it delivers only words that it had seen before the freeze, and words
published during the freeze stay invisible until one cycle after it falls.
No instance of the design uses the freeze at present. The receiver finishes
a frame that the correction unit has started by keeping the write pointers
published until its read side is in reset (section 4.7).

Each side has its own synchronous reset, which clears its pointers, its
copy of the other side's pointer and its flags. The rule of each port is
given in the table below. Cycle 0 is the first cycle in which the reset is
high.

==========  =====================================================================
Port        Rule
==========  =====================================================================
Write       No word is stored in a cycle in which wr_rst is high. From cycle 1
            until the first cycle after wr_rst falls, wr_full is high, wr_room
            low and wr_free and wr_level zero, so the first write is accepted in
            the second cycle in which wr_rst is low.
Read        rd_valid is low from cycle 1 until a word written after the reset is
            seen, no earlier than five read cycles after rd_rst falls. The
            reader must not take in a cycle in which rd_rst is high, because
            rd_valid of cycle 0 still belongs to the old contents.
Both        Nothing written before the reset is read after it.
==========  =====================================================================

A reset of one side alone would leave the two pointers apart, so every
instance takes both resets from one joint reset (a reset_bridge, section
13.6, or the receiver's own bridge). Both sides must be in reset together at
some moment before either is released, and a side must stay in reset while
the other side's clock is stopped, because the stopped side still publishes
its old pointer. The sides may then leave reset in either order, since both
pointers restart from zero.

Each Gray pointer bit must reach the first synchronizer flip-flop of the
other side with a routed delay below the shorter of the two clock periods.
The delay is then below one source period, so at most one pointer change is
in flight and every sample is the old or the new pointer. It is also below
one destination period, so the sample is at most one destination cycle late,
which the delays above include. This is the gray bound of section 13.5.
With a spread of
more than one source period two changes can be in flight, and a sample that
takes the second change without the first decodes to a pointer ahead of
both (Gray 00, 01 and 11 for 0, 1 and 2, sampled as 10, which is 3). The
bound of each crossing is given in the table below.

=====================  ===========================  ======
Crossing               Periods                      Bound
=====================  ===========================  ======
Link frame FIFO        5.0 ns link, 8.0 ns dp       5.0 ns
Live queue, list-mode  8.0 ns dp, 20.0 ns bus       8.0 ns
Spill commands         8.0 ns dp, 10.0 ns hr        8.0 ns
Spill responses        10.0 ns hr, 8.0 ns dp        8.0 ns
HyperRAM read words    10.0 ns hr_rd, 10.0 ns hr    10.0 ns
=====================  ===========================  ======

The testbench tb/fifo/tb_async_fifo.sv runs the module under Verilator with
two free-running clocks whose half periods wander within 25% of their
nominal values, so the ratio of the clocks keeps changing. Random phases
fill the FIFO to full, drain it to empty, or push and pop at random, while
the read side is frozen at random and either side's reset is pulsed in
mid-traffic through a reset_bridge. With ASYNC_FIFO_SKEW defined, every
pointer bit reaches the other side after its own random delay below the
shorter clock period, drawn again at each change, so the synchronizers see
mixed samples as the routing would produce. A scoreboard compares every word
read with the words accepted, and the testbench also checks the port rules
of the reset table, the freeze, the sum of wr_free and wr_level, the lower
bound of wr_level with READ_COMMIT, that every visible word is presented
within the delays above, that the whole depth is used (DEPTH - 3 words in
frame mode), and that full, empty, freeze and both resets were reached. The
runs are repeated with `tb/fifo/run.sh BUILD` and given in the table below,
two seeds each, all passing.

==========  ================================================  ==============  ===============
Run         Settings                                          Periods         Words read
==========  ================================================  ==============  ===============
link        36 bits, 16 words, FRAMES, EAGER                  5.0 / 8.0 ns    20,010, 20,009
link512     36 bits, 512 words, FRAMES, EAGER                 5.0 / 8.0 ns    6,043, 6,324
live        64 bits, 16 words, READ_COMMIT, TAKE_REFILL = 0   8.0 / 20.0 ns   20,014, 20,015
list        64 bits, 2,048 words, as live, LATE_DATA          8.0 / 20.0 ns   12,127, 12,019
commands    66 bits, 32 words, LATE_DATA                      8.0 / 10.0 ns   20,030, 20,030
responses   66 bits, 32 words                                 10.0 / 8.0 ns   20,033, 20,030
words       16 bits, 8 words, LUT RAM, EAGER                  10.0 / 10.0 ns  20,004, 20,005
==========  ================================================  ==============  ===============

`tb/fifo/run.sh --plants BUILD` plants the faults given in the table below
in copies of the module, and each is caught. A fault that shows only in
some clock phases is tried on seeds 1 to 3. The binary crossing passes when
the skew model is left out, so that model is what catches it.

================  =====================================================  =========  ====================================
Fault             Change                                                 Run        First failure
================  =====================================================  =========  ====================================
binary_crossing   Pointers cross in binary                               responses  wr_level 35 in a 32-word FIFO
full_one_late     wr_full from DEPTH - 2 words                           link       19 words held, 16 plus 2 in output
room_one_over     wr_room does not count the write of the cycle          commands   wr_free and wr_level add to 96
free_one_late     wr_free does not count the write of the cycle          commands   wr_free and wr_level add to 33
commit_jump       Gray pointer jumps to the commit pointer               link       Word published during a freeze seen
freeze_ignored    rd_freeze has no effect                                link       Word published during a freeze seen
freed_at_fetch    READ_COMMIT frees a word at its fetch                  live       wr_level below the uncommitted words
ready_in_reset    wr_full low during the write reset                     link       Write port ready in reset
walk_past_commit  Publish step walks past the commit pointer             link       rd_valid with nothing written
================  =====================================================  =========  ====================================
