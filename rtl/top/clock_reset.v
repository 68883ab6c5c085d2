// -----------------------------------------------------------------------------
// clock_reset.v  PLLs, link edge clocks and domain resets
// -----------------------------------------------------------------------------
`default_nettype none

module clock_reset (
    input  wire       ref_clk,
    input  wire       osc_25,

    input  wire       link_pll_rst,
    input  wire       dcsc_sel,
    input  wire [7:0] soft_reset,

    input  wire       hr_rd_phase_step,
    input  wire       hr_rd_phase_late,

    output wire       dp_clk,
    output wire       bus_clk,
    output wire       reg_clk,
    output wire       hr_clk,
    output wire       hr_ck_clk,
    output wire       hr_rd_clk,
    output wire       link_eclk_left,
    output wire       link_eclk_right,
    output wire       link_clk_left,
    output wire       link_clk_right,

    output wire       dp_rst,
    output wire       bus_rst,
    output wire       hr_rst,
    output wire       reg_rst,
    output wire [3:0] link_rst,

    output wire       link_pll_lock_left,
    output wire       link_pll_lock_right
);

    // =========================================================================
    // PLL LL, local clocks from the oscillator (VCO 500 MHz)
    // =========================================================================
    wire loc_100;
    wire local_lock;

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (10),
        .CLKOS_CPHASE     (9),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (20),
        .CLKOS2_CPHASE    (19),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (5),
        .CLKOS3_CPHASE    (4),
        .CLKOS3_FPHASE    (0)
    ) pll_local (
        .CLKI         (osc_25),
        .CLKFB        (dp_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (dp_clk),
        .CLKOS        (bus_clk),
        .CLKOS2       (reg_clk),
        .CLKOS3       (loc_100),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .LOCK         (local_lock)
    );

    // =========================================================================
    // PLL LR, HyperRAM clocks (VCO 600 MHz)
    // =========================================================================
    // hr_rd starts at 180 degrees and is stepped by 1/8 of the VCO period
    // (208 ps) from the hr domain.
    wire hr_lock;
    reg  hr_phase_step;
    reg  hr_phase_late;

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("ENABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (6),
        .CLKOS_FPHASE     (4),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (6),
        .CLKOS2_CPHASE    (8),
        .CLKOS2_FPHASE    (0)
    ) pll_hyperram (
        .CLKI         (osc_25),
        .CLKFB        (hr_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b1),
        .PHASEDIR     (~hr_phase_late),
        .PHASESTEP    (hr_phase_step),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (hr_clk),
        .CLKOS        (hr_ck_clk),
        .CLKOS2       (hr_rd_clk),
        .CLKOS3       (),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .LOCK         (hr_lock)
    );

    // phase step pulse
    reg [1:0] step_count;

    always @(posedge hr_clk) begin
        if (hr_rst) begin
            step_count    <= 2'd0;
            hr_phase_late <= 1'b0;
            hr_phase_step <= 1'b0;
        end else begin
            if (step_count != 2'd0)
                step_count <= step_count - 2'd1;
            else if (hr_rd_phase_step) begin
                step_count    <= 2'd3;
                hr_phase_late <= hr_rd_phase_late;
            end
            hr_phase_step <= (step_count == 2'd2) || (step_count == 2'd1);
        end
    end

    // =========================================================================
    // Link PLLs UL and UR (VCO 400 MHz)
    // =========================================================================
    // The reference select is a LUT, not a DCSC, because nextpnr has no route
    // from a DCSC output to a PLL input. The control unit holds both PLLs in
    // reset whenever dcsc_sel changes, so a glitch here never reaches a PLL
    // that is running.
    (* keep *) wire link_ref_clk = dcsc_sel ? loc_100 : ref_clk;

    wire link_pll_clk_left;
    wire link_pll_clk_right;

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .PLLRST_ENA       ("ENABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (1),
        .CLKOP_CPHASE     (0),
        .CLKOP_FPHASE     (0)
    ) pll_link_left (
        .CLKI         (link_ref_clk),
        .CLKFB        (link_pll_clk_left),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (link_pll_rst),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (link_pll_clk_left),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .LOCK         (link_pll_lock_left)
    );

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .PLLRST_ENA       ("ENABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (1),
        .CLKOP_CPHASE     (0),
        .CLKOP_FPHASE     (0)
    ) pll_link_right (
        .CLKI         (link_ref_clk),
        .CLKFB        (link_pll_clk_right),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (link_pll_rst),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (link_pll_clk_right),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .LOCK         (link_pll_lock_right)
    );

    // =========================================================================
    // Link edge clocks and dividers, one per side
    // =========================================================================
    // Both banks of a side share one ECLKSYNCB and one CLKDIVF. A CLKDIVF only
    // takes ECLK0 of either bank of its side, and nextpnr gives every bank
    // ECLK0, so a second divider per side cannot be placed.
    wire reg_por;
    wire stop_left,  divider_rst_left,  ready_left;
    wire stop_right, divider_rst_right, ready_right;

    link_clock_seq sequence_left (
        .clk         (reg_clk),
        .rst         (reg_por),
        .pll_lock    (link_pll_lock_left),
        .eclk_stop   (stop_left),
        .divider_rst (divider_rst_left),
        .ready       (ready_left)
    );

    link_clock_seq sequence_right (
        .clk         (reg_clk),
        .rst         (reg_por),
        .pll_lock    (link_pll_lock_right),
        .eclk_stop   (stop_right),
        .divider_rst (divider_rst_right),
        .ready       (ready_right)
    );

    ECLKSYNCB eclk_left (
        .ECLKI (link_pll_clk_left),
        .STOP  (stop_left),
        .ECLKO (link_eclk_left)
    );

    ECLKSYNCB eclk_right (
        .ECLKI (link_pll_clk_right),
        .STOP  (stop_right),
        .ECLKO (link_eclk_right)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("2.0")
    ) divider_left (
        .CLKI    (link_eclk_left),
        .RST     (divider_rst_left),
        .ALIGNWD (1'b0),
        .CDIVX   (link_clk_left)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("2.0")
    ) divider_right (
        .CLKI    (link_eclk_right),
        .RST     (divider_rst_right),
        .ALIGNWD (1'b0),
        .CDIVX   (link_clk_right)
    );

    // =========================================================================
    // Domain resets
    // =========================================================================
    reset_sync reset_reg_por (
        .clk         (reg_clk),
        .async_reset (~local_lock),
        .rst         (reg_por)
    );

    // The lock is caught by a flop of its own beside PLL LL and passed on by
    // a relay flop, each set at once and released on a dp_clk edge. The route
    // from the PLL corner to the synchronizer then becomes two timed dp_clk
    // paths, since the direct asynchronous route across the die exceeded a
    // dp period and a single timed hop did too.
    (* keep *) reg reset_dp_lock;
    (* keep *) reg reset_dp_relay;

    initial reset_dp_lock  = 1'b1;
    initial reset_dp_relay = 1'b1;

    always @(posedge dp_clk or negedge local_lock)
        if (!local_lock)
            reset_dp_lock <= 1'b1;
        else
            reset_dp_lock <= 1'b0;

    always @(posedge dp_clk or posedge reset_dp_lock)
        if (reset_dp_lock)
            reset_dp_relay <= 1'b1;
        else
            reset_dp_relay <= 1'b0;

    reset_sync reset_dp (
        .clk         (dp_clk),
        .async_reset (reset_dp_relay | soft_reset[0]),
        .rst         (dp_rst)
    );

    reset_sync reset_bus (
        .clk         (bus_clk),
        .async_reset (~local_lock | soft_reset[1]),
        .rst         (bus_rst)
    );

    reset_sync reset_hr (
        .clk         (hr_clk),
        .async_reset (~hr_lock | soft_reset[2]),
        .rst         (hr_rst)
    );

    reset_sync reset_reg (
        .clk         (reg_clk),
        .async_reset (~local_lock | soft_reset[3]),
        .rst         (reg_rst)
    );

    // banks 7 and 6 on the left, 2 and 3 on the right
    reset_sync reset_link_7 (
        .clk         (link_clk_left),
        .async_reset (~ready_left | soft_reset[4]),
        .rst         (link_rst[0])
    );

    reset_sync reset_link_6 (
        .clk         (link_clk_left),
        .async_reset (~ready_left | soft_reset[5]),
        .rst         (link_rst[1])
    );

    reset_sync reset_link_2 (
        .clk         (link_clk_right),
        .async_reset (~ready_right | soft_reset[6]),
        .rst         (link_rst[2])
    );

    reset_sync reset_link_3 (
        .clk         (link_clk_right),
        .async_reset (~ready_right | soft_reset[7]),
        .rst         (link_rst[3])
    );

endmodule

`default_nettype wire
