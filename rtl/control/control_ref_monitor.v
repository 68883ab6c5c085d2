// -----------------------------------------------------------------------------
// control_ref_monitor.v  Reference monitor, DCSC sequence and epoch
// -----------------------------------------------------------------------------
module control_ref_monitor #(
    parameter SWITCH_CYCLES = 64,
    parameter RESET_CYCLES  = 1024
) (
    input             ref_clk,
    input             sync_p,

    input             clk,
    input             rst,
    input             force_local,

    input             cfg_rd,
    input             cfg_select,
    input      [2:0]  cfg_addr,
    output reg [31:0] cfg_rdata,

    output reg        dcsc_sel,
    output reg        link_pll_rst,
    output reg        epoch_valid,
    output reg        ref_present,
    output     [31:0] ref_phase,
    output reg        sync_seen,
    output reg [31:0] sync_jump,
    output reg        sync_known
);

    // Window of 256 dp cycles holds 51.2 divider edges at 100 MHz
    localparam [7:0] LOSS_LOW    = 8'd40;
    localparam [7:0] LOSS_HIGH   = 8'd63;
    localparam [7:0] RETURN_LOW  = 8'd46;
    localparam [7:0] RETURN_HIGH = 8'd56;
    localparam [4:0] RETURN_WINDOWS = 5'd16;
    localparam [5:0] STALL_CYCLES   = 6'd32;

    localparam [16:0] SWITCH_LAST = SWITCH_CYCLES - 1;
    localparam [16:0] RESET_LAST  = RESET_CYCLES - 1;

    // =====================================================================
    // ref_clk side
    // =====================================================================
    // These registers have no reset because ref_clk may be stopped. Only their
    // changes are observed on the dp side, so their start values do not matter.
    /* verilator lint_off PROCASSINIT */
    reg [2:0] divider      = 3'd0;
    reg [2:0] sync_shift   = 3'd0;
    reg       sync_toggle  = 1'b0;
    reg [1:0] phase_count  = 2'd0;
    reg       phase_toggle = 1'b0;
    reg [27:0] sync_span   = 28'd0;
    reg [27:0] sync_reached = 28'd0;
    reg        span_known  = 1'b0;
    reg        sync_reached_known = 1'b0;
    /* verilator lint_on PROCASSINIT */

    wire sync_edge = sync_shift[1] && !sync_shift[2];

    always @(posedge ref_clk) begin
        divider    <= divider + 3'd1;
        sync_shift <= {sync_shift[1:0], sync_p};
        // No enable, so the toggle is one LUT in front of its flop
        sync_toggle <= sync_toggle ^ sync_edge;

        // Periods since the last sync pulse, held at each pulse for dp. The
        // first count began at configuration, not at a pulse, so its flag is
        // clear.
        sync_span <= sync_edge ? 28'd1 : sync_span + 28'd1;
        if (sync_edge) begin
            sync_reached  <= sync_span;
            sync_reached_known <= span_known;
            span_known    <= 1'b1;
        end

        // The phase toggle changes every 3 periods, 3.75 dp cycles, so four
        // changes sample four phases of dp_clk a quarter cycle apart.
        phase_count  <= (phase_count == 2'd2) ? 2'd0 : phase_count + 2'd1;
        phase_toggle <= phase_toggle ^ (phase_count == 2'd2);
    end

    // =====================================================================
    // dp side
    // =====================================================================
    wire divider_seen;
    wire toggle_seen;
    wire local_seen;
    wire phase_seen;

    control_sync #(.WIDTH(3)) ref_sync (
        .clk (clk),
        .in  ({phase_toggle, force_local, divider[2]}),
        .out ({phase_seen, local_seen, divider_seen})
    );

    // The sync toggle has its own synchronizer, because it announces the
    // sync count held beside it
    control_sync #(.WIDTH(1)) sync_sync (
        .clk (clk),
        .in  (sync_toggle),
        .out (toggle_seen)
    );

    // ---------------------------------------------------------------------
    // Reference phase
    // ---------------------------------------------------------------------
    // Each change of the phase toggle gives 5 R - L in 2 ns steps, with R
    // counting reference periods and L dp cycles times 4. The sum of the
    // last four is 4 D, which averages the sampling steps of the four
    // phases. Every sum is kept modulo 2^30, so the wraps cancel. These
    // registers run through a dp reset and start at configuration, like L.
    /* verilator lint_off PROCASSINIT */
    reg        phase_last  = 1'b0;
    reg [27:0] phase_gap   = 28'd0;
    reg [29:0] phase_step0 = 30'd0;
    reg [29:0] phase_step1 = 30'd0;
    reg [29:0] phase_step2 = 30'd0;
    reg [29:0] phase_step3 = 30'd0;
    reg [29:0] phase_pair0 = 30'd0;
    reg [29:0] phase_pair1 = 30'd0;
    reg [29:0] phase_sum   = 30'd0;
    reg [2:0]  phase_even  = 3'd0;
    reg        even_pair   = 1'b0;
    reg        even_sum    = 1'b0;
    /* verilator lint_on PROCASSINIT */

    wire phase_edge = phase_seen ^ phase_last;

    always @(posedge clk) begin
        phase_last <= phase_seen;
        // The gap wraps with L, so a stopped reference keeps D exact
        phase_gap  <= phase_edge ? 28'd1 : phase_gap + 28'd1;
        if (phase_edge) begin
            phase_step0 <= phase_step0 + 30'd15 - {phase_gap, 2'b00};
            phase_step1 <= phase_step0;
            phase_step2 <= phase_step1;
            phase_step3 <= phase_step2;
        end
        phase_pair0 <= phase_step0 + phase_step1;
        phase_pair1 <= phase_step2 + phase_step3;
        phase_sum   <= phase_pair0 + phase_pair1;

        // A sum is whole only when its four changes came after the last gap
        // longer than a reference in band leaves, because the samples on
        // either side of a pause lie on different values of D.
        if (phase_edge)
            phase_even <= (phase_gap > 28'd6) ? 3'd0 : phase_even + {2'd0, phase_even != 3'd4};
        even_pair <= phase_even == 3'd4;
        even_sum  <= even_pair;
    end

    // ---------------------------------------------------------------------
    // Edge counting
    // ---------------------------------------------------------------------
    /* verilator lint_off PROCASSINIT */
    reg       divider_last = 1'b0;
    reg       toggle_last  = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg [7:0] window_timer;
    reg [7:0] edges;
    reg [7:0] window_count;
    reg [5:0] stall_timer;
    reg       stalled;
    reg       window_stalled;
    reg       window_end;
    reg       window_bad;
    reg       window_good;

    wire divider_edge = divider_seen ^ divider_last;
    wire sync_pulse   = toggle_seen ^ toggle_last;

    always @(posedge clk) begin
        divider_last <= divider_seen;
        toggle_last  <= toggle_seen;

        if (rst) begin
            window_timer   <= 8'd0;
            edges          <= 8'd0;
            window_count   <= 8'd0;
            stall_timer    <= 6'd0;
            stalled        <= 1'b0;
            window_stalled <= 1'b0;
            window_end     <= 1'b0;
            window_bad     <= 1'b0;
            window_good    <= 1'b0;
        end else begin
            window_timer <= window_timer + 8'd1;
            window_end   <= (window_timer == 8'd255);

            // Verdicts are registered with the count for timing
            if (window_timer == 8'd255) begin
                window_count   <= edges;
                window_bad     <= edges < LOSS_LOW || edges > LOSS_HIGH;
                window_good    <= edges >= RETURN_LOW && edges <= RETURN_HIGH
                                  && !window_stalled && !stalled;
                edges          <= {7'd0, divider_edge};
                window_stalled <= 1'b0;
            end else begin
                if (divider_edge && edges != 8'd255)
                    edges <= edges + 8'd1;
                if (stalled)
                    window_stalled <= 1'b1;
            end

            // A stopped reference is caught long before the window ends
            if (divider_edge) begin
                stall_timer <= 6'd0;
                stalled     <= 1'b0;
            end else if (stall_timer == STALL_CYCLES) begin
                stalled <= 1'b1;
            end else begin
                stall_timer <= stall_timer + 6'd1;
            end
        end
    end

    // A sum reaches ref_phase (16 D) only after the window that follows it
    // was in the return band without a stall, so a reference that fails
    // before the loss is declared leaves D as it was up to two windows
    // (4.1 us) earlier. During a dp reset the pending sum follows D, so the
    // first window after the reset passes on a sum from its own start.
    /* verilator lint_off PROCASSINIT */
    reg [29:0] phase_pending = 30'd0;
    reg        pending_even  = 1'b0;
    reg [29:0] phase_checked = 30'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (window_end && window_good && pending_even)
            phase_checked <= phase_pending;
        // A sum that does not count at the window end is taken at its
        // first whole one in the window
        if (rst || window_end || (even_sum && !pending_even)) begin
            phase_pending <= phase_sum;
            pending_even  <= even_sum;
        end
    end

    assign ref_phase = {phase_checked, 2'b00};

    // ---------------------------------------------------------------------
    // Sync jump
    // ---------------------------------------------------------------------
    // The hold register changed with the toggle and is taken one cycle after
    // the toggle is seen, then holds for the sync period. The pulse passes
    // in every state and through a dp reset, because the tiles restart their
    // coarse counts at each one.
    /* verilator lint_off PROCASSINIT */
    reg        sync_take        = 1'b0;
    reg [27:0] sync_count_taken = 28'd0;
    reg        sync_count_known = 1'b0;
    initial begin
        sync_seen  = 1'b0;
        sync_jump  = 32'd0;
        sync_known = 1'b0;
    end
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        sync_take <= sync_pulse;
        if (sync_pulse) begin
            sync_count_taken <= sync_reached;
            sync_count_known <= sync_reached_known;
        end

        // -80 N, modulo 2^32
        sync_seen <= sync_take;
        if (sync_take) begin
            sync_jump  <= 32'd0 - {sync_count_taken, 4'd0} - {sync_count_taken[25:0], 6'd0};
            sync_known <= sync_count_known;
        end
    end

    // ---------------------------------------------------------------------
    // DCSC sequence
    // ---------------------------------------------------------------------
    // The PLLs are held in reset across the switch, so the DCSC can run in
    // its non-glitchless mode and never waits on a stopped clock
    localparam [2:0] START     = 3'd0,
                     HOLD      = 3'd1,
                     SETTLE    = 3'd2,
                     RUN_REF   = 3'd3,
                     RUN_LOCAL = 3'd4;

    reg [2:0]  state;
    reg        target;
    reg [16:0] timer;
    reg [4:0]  good_windows;
    reg        return_ready;
    reg [31:0] losses;
    reg [31:0] returns;
    reg [31:0] sync_count;

    // The epoch survives a dp reset, so it starts valid at configuration and
    // has no reset
    /* verilator lint_off PROCASSINIT */
    initial epoch_valid = 1'b1;
    /* verilator lint_on PROCASSINIT */

    wire [4:0] good_windows_up = good_windows + {4'd0, good_windows != RETURN_WINDOWS};

    // The switch timer runs in HOLD and SETTLE only. Every way into HOLD,
    // and into SETTLE from START, comes from a state that holds it at zero,
    // and it runs on from HOLD into SETTLE.
    always @(posedge clk)
        if (rst || !(state == HOLD || state == SETTLE))
            timer <= 17'd0;
        else
            timer <= timer + 17'd1;

    always @(posedge clk) begin
        if (rst) begin
            state        <= START;
            target       <= 1'b0;
            good_windows <= 5'd0;
            return_ready <= 1'b0;
            dcsc_sel     <= 1'b0;
            link_pll_rst <= 1'b1;
            ref_present  <= 1'b0;
            losses       <= 32'd0;
            returns      <= 32'd0;
            sync_count   <= 32'd0;
        end else begin
            // return_ready follows good_windows == RETURN_WINDOWS as a flop
            if (window_end) begin
                good_windows <= (window_good && !local_seen) ? good_windows_up : 5'd0;
                return_ready <= window_good && !local_seen
                                && good_windows_up == RETURN_WINDOWS;
            end

            // Epoch
            if (sync_pulse)
                sync_count <= sync_count + 32'd1;
            // START decides the reference first, also after a dp reset
            if (sync_pulse && !target && state != START)
                epoch_valid <= 1'b1;

            case (state)
            // First window decides which input the PLLs start from
            START:
                if (window_end) begin
                    if (window_good && !local_seen) begin
                        state       <= SETTLE;
                    end else begin
                        target      <= 1'b1;
                        epoch_valid <= 1'b0;
                        state       <= HOLD;
                    end
                end

            HOLD:
                if (timer == SWITCH_LAST) begin
                    dcsc_sel <= target;
                    state    <= SETTLE;
                end

            SETTLE:
                if (timer == RESET_LAST) begin
                    link_pll_rst <= 1'b0;
                    ref_present  <= !target;
                    state        <= target ? RUN_LOCAL : RUN_REF;
                end

            RUN_REF:
                if (stalled || local_seen || (window_end && window_bad)) begin
                    target       <= 1'b1;
                    epoch_valid  <= 1'b0;
                    link_pll_rst <= 1'b1;
                    ref_present  <= 1'b0;
                    losses       <= losses + 32'd1;
                    state        <= HOLD;
                end

            RUN_LOCAL:
                if (return_ready && !local_seen) begin
                    target       <= 1'b0;
                    link_pll_rst <= 1'b1;
                    returns      <= returns + 32'd1;
                    state        <= HOLD;
                end

            default: begin
                ref_present <= 1'b0;
                state       <= START;
            end
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Monitor registers
    // ---------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst || !cfg_rd || !cfg_select) begin
            cfg_rdata <= 32'd0;
        end else begin
            case (cfg_addr)
            3'h0:    cfg_rdata <= {23'd0, local_seen, link_pll_rst, dcsc_sel,
                                   epoch_valid, ref_present, 1'b0, state};
            3'h1:    cfg_rdata <= {24'd0, window_count};
            3'h2:    cfg_rdata <= {27'd0, good_windows};
            3'h3:    cfg_rdata <= losses;
            3'h4:    cfg_rdata <= returns;
            3'h5:    cfg_rdata <= sync_count;
            default: cfg_rdata <= 32'd0;
            endcase
        end
    end

endmodule
