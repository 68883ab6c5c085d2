// -----------------------------------------------------------------------------
// ref_phase_tb.sv  Reference phase D against the ideal 5 R - L
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

package ref_phase_modes;
    localparam int STEADY    = 0;
    localparam int PAUSES    = 1;
    localparam int STEP_LOSS = 2;
    localparam int STEP_STOP = 3;
    localparam int RESET     = 4;
    localparam int LONG_STOP = 5;
endpackage

// =============================================================================
// One reference monitor with its own clocks and checks
// =============================================================================
module ref_phase_lane #(
    parameter string LABEL      = "lane",
    parameter int    MODE       = 0,
    parameter real   PPM        = 0.0,
    parameter real   DP_DELAY   = 0.0,
    parameter real   STEP_MHZ   = 100.0,
    parameter int    RUN_CYCLES = 20000,
    parameter int    RESET_CYCLES = 25000
) (
    output logic done,
    output int   errors
);

    localparam int  WINDOW = 256;
    localparam int  STATE_RUN_REF = 3;

    // ref_phase is 16 D and D moves in steps of 2 ns, so one step is 16. The
    // margin covers the 1 ps rounding of the clock edges and the slow slide of
    // the four sampling phases off frequency. A value may be up to two windows
    // old, plus the synchronizer and the sum pipeline.
    localparam real STEP   = 16.0;
    localparam real MARGIN = 2.0;
    localparam int  LATE   = 2 * WINDOW + 16;

    // =========================================================================
    // Clocks
    // =========================================================================
    logic dp_clk   = 1'b0;
    logic ref_clk  = 1'b0;
    logic ref_run  = 1'b1;
    real  ref_half = 500.0 / (100.0 * (1.0 + PPM * 1.0e-6));
    real  ref_next = 0.0;

    initial begin
        #(DP_DELAY);
        forever #4.0 dp_clk = ~dp_clk;
    end

    // Edges are placed on absolute times so that the 1 ps rounding of each
    // delay does not add up to a frequency error
    initial begin
        ref_next = ref_half;
        forever begin
            #(ref_next - $realtime);
            if (ref_run)
                ref_clk = ~ref_clk;
            ref_next = ref_next + ref_half;
        end
    end

    // =========================================================================
    // Device under test
    // =========================================================================
    logic        rst = 1'b1;
    wire  [31:0] cfg_rdata;
    wire         dcsc_sel;
    wire         link_pll_rst;
    wire         epoch_valid;
    wire         ref_present;
    wire  [31:0] ref_phase;
    wire         sync_seen;
    wire  [31:0] sync_jump;
    wire         sync_known;

    control_ref_monitor dut (
        .ref_clk      (ref_clk),
        .sync_p       (1'b0),
        .clk          (dp_clk),
        .rst          (rst),
        .force_local  (1'b0),
        .cfg_rd       (1'b0),
        .cfg_select   (1'b0),
        .cfg_addr     (3'd0),
        .cfg_rdata    (cfg_rdata),
        .dcsc_sel     (dcsc_sel),
        .link_pll_rst (link_pll_rst),
        .epoch_valid  (epoch_valid),
        .ref_present  (ref_present),
        .ref_phase    (ref_phase),
        .sync_seen    (sync_seen),
        .sync_jump    (sync_jump),
        .sync_known   (sync_known)
    );

    // =========================================================================
    // Ideal phase
    // =========================================================================
    // D in 2 ns steps, with R counting the ref_clk edges that took place. L is
    // taken from the time, because dp_clk never stops here. Only a constant
    // separates this from the RTL.
    int  ref_edges = 0;
    real ideal     = 0.0;

    always @(posedge ref_clk) begin
        ref_edges++;
        ideal = 5.0 * ref_edges - $realtime / 2.0;
    end

    // =========================================================================
    // Checks
    // =========================================================================
    task automatic fail(input string what);
        errors++;
        $display("%t FAIL %s: %s", $realtime, LABEL, what);
    endtask

    // Every value of ref_phase seen at dp cycle t must equal 16 D of some
    // cycle in [t - LATE, t] plus one constant common to the run, within one
    // step. Each check narrows the range of constants that fit, and a check
    // fails when the range needs more than one step. After the reference has
    // left its band, t is held at the cycle in which it left.
    real history [0:1023];
    int  cycle     = 0;
    int  released  = -1;
    int  resumed   = 0;
    int  freeze    = 32'h7fff_ffff;
    int  range_floor = 0;
    real band_low  = -1.0e30;
    real band_high = 1.0e30;
    int  bounds    = 0;
    bit  band_failed = 1'b0;

    real range_here;
    real range_low;
    real range_high;
    real frozen_here;
    real frozen_low;
    real frozen_high;

    function automatic void ideal_range(input int last);
        int first;
        first      = (last - LATE > 1) ? last - LATE : 1;
        if (first < range_floor)
            first = range_floor;
        if (first > last)
            first = last;
        range_here = history[last % 1024];
        range_low  = range_here;
        range_high = range_here;
        for (int c = first; c < last; c++) begin
            if (history[c % 1024] < range_low)
                range_low = history[c % 1024];
            if (history[c % 1024] > range_high)
                range_high = history[c % 1024];
        end
    endfunction

    // The ring is overwritten after 1024 cycles, so the range at the cycle in
    // which the reference left its band is kept aside
    task automatic freeze_band;
        freeze = cycle;
        ideal_range(cycle);
        frozen_here = range_here;
        frozen_low  = range_low;
        frozen_high = range_high;
    endtask

    function automatic real narrow_band(input logic [31:0] value, input int at);
        real    here;
        real    low;
        real    high;
        real    unwrapped;
        longint rounded;

        if (at < freeze) begin
            ideal_range(at);
            here = range_here;
            low  = range_low;
            high = range_high;
        end else begin
            here = frozen_here;
            low  = frozen_low;
            high = frozen_high;
        end

        // Modulo 2^32, as a signed difference from the ideal
        rounded   = longint'(16.0 * here);
        unwrapped = real'(int'(value - rounded[31:0])) + real'(rounded);

        if (unwrapped - 16.0 * high > band_low)
            band_low = unwrapped - 16.0 * high;
        if (unwrapped - 16.0 * low < band_high)
            band_high = unwrapped - 16.0 * low;
        bounds++;
        return band_low - band_high;
    endfunction

    task automatic check_band(input logic [31:0] value, input int at);
        real spread;
        spread = narrow_band(value, at);
        if (spread > STEP + MARGIN && !band_failed) begin
            band_failed = 1'b1;
            fail($sformatf("ref_phase %08h at dp cycle %0d is off 16 (5 R - L) by %0.1f beyond one step",
                           value, at, spread - STEP));
        end
    endtask

    // Per dp cycle, between the edges so that no register is mid-update
    logic [31:0] phase_before   = 32'd0;
    int          phase_changes  = 0;
    int          crossings      = 0;
    int          unknown_cycles = 0;
    int          losses_seen    = 0;
    bit          run_ref_seen   = 1'b0;
    bit          sync_seen_failed = 1'b0;
    logic        epoch_before   = 1'b1;
    int          epoch_drops    = 0;
    logic        pll_rst_before = 1'b1;

    always @(negedge dp_clk) begin
        cycle++;
        history[cycle % 1024] = ideal;

        // Unknown bits, from the end of the first reset
        if (released >= 0 && $isunknown(ref_phase)) begin
            if (unknown_cycles == 0)
                fail($sformatf("ref_phase unknown (%h) at dp cycle %0d, %0d cycles after reset",
                               ref_phase, cycle, cycle - released));
            unknown_cycles++;
        end

        // Tracking, from three windows after the reset
        if (released >= 0 && cycle >= released + 3 * WINDOW && cycle >= resumed && !rst &&
                !$isunknown(ref_phase)) begin
            if (ref_phase !== phase_before) begin
                phase_changes++;
                if ((int'(phase_before) < 0) != (int'(ref_phase) < 0)
                        && int'(phase_before) > -(1 << 24) && int'(phase_before) < (1 << 24)
                        && int'(ref_phase) > -(1 << 24) && int'(ref_phase) < (1 << 24))
                    crossings++;
                check_band(phase_before, cycle - 1);
                check_band(ref_phase, cycle);
            end else if (cycle % 64 == 0) begin
                check_band(ref_phase, cycle);
            end
        end

        // No sync pulse is sent here
        if (released >= 0 && sync_seen !== 1'b0 && !sync_seen_failed) begin
            sync_seen_failed = 1'b1;
            fail($sformatf("sync_seen %b without a sync pulse", sync_seen));
        end

        if (dut.state == STATE_RUN_REF)
            run_ref_seen = 1'b1;
        if (run_ref_seen && link_pll_rst && !pll_rst_before)
            losses_seen++;
        if (epoch_before === 1'b1 && epoch_valid !== 1'b1)
            epoch_drops++;
        pll_rst_before = link_pll_rst;
        epoch_before   = epoch_valid;
        phase_before   = ref_phase;
    end

    // =========================================================================
    // Helpers
    // =========================================================================
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge dp_clk);
    endtask

    task automatic wait_run_ref(input int windows = 8);
        int limit;
        limit = cycle + windows * WINDOW;
        while (dut.state != STATE_RUN_REF && cycle < limit)
            @(negedge dp_clk);
        if (dut.state != STATE_RUN_REF)
            fail("reference not accepted after configuration");
    endtask

    task automatic wait_window_timer(input logic [7:0] value);
        @(negedge dp_clk);
        while (dut.window_timer != value)
            @(negedge dp_clk);
    endtask

    // The sum taken at the end of the window in which the reference came back
    // reaches ref_phase at the end of the next window. It must hold D from
    // after the restart, so the ideal phase of the pause or stop, which is not
    // updated until the first edge after it, is left out of every later check.
    task automatic check_restart(input string what, input int restart);
        logic [31:0] value;
        int          position;
        position    = dut.window_timer;
        range_floor = restart + 2;
        wait_cycles(WINDOW + 4);
        value = ref_phase;
        while (ref_phase === value && cycle < restart + 2 * WINDOW + 8)
            @(negedge dp_clk);
        $display("%t %s: %s ended at window cycle %0d, ref_phase %08h after %0d dp cycles",
                 $realtime, LABEL, what, position, ref_phase, cycle - restart);
        if (ref_phase === value)
            fail($sformatf("ref_phase not renewed in the window after the %s", what));
        else if (narrow_band(ref_phase, cycle) > STEP + MARGIN)
            fail($sformatf("ref_phase %08h in the window after the %s is off 16 (5 R - L) by more than one step",
                           ref_phase, what));
    endtask

    // ref_phase at the declared loss, in its last cycle of the valid epoch and
    // in the next one, must be a value from before the reference left its band
    task automatic check_declaration(input int step_cycle, input real step_ideal);
        real spread_last;
        real spread_next;
        real moved;
        spread_last = narrow_band(phase_before, cycle - 1);
        spread_next = narrow_band(ref_phase, cycle);
        moved       = 16.0 * (ideal - step_ideal);
        $display("%t %s: loss declared %0d dp cycles after the step, ref_phase %08h, 16 D moved %0.0f since the step",
                 $realtime, LABEL, cycle - step_cycle, ref_phase, moved);
        if (spread_last > STEP + MARGIN || spread_next > STEP + MARGIN)
            fail($sformatf("ref_phase %08h at the declared loss is no value from before the step (off by %0.1f beyond one step)",
                           ref_phase, (spread_last > spread_next ? spread_last : spread_next) - STEP));
        if (moved > -8.0 * STEP && moved < 8.0 * STEP)
            fail($sformatf("16 D moved only %0.0f after the step, too little to tell old from new", moved));
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================
    // The last two pauses and the last stop end in the final cycles of a
    // window, so that its sum is taken soon after the restart
    int  pause_lengths [0:5] = '{100, 130, 160, 190, 190, 190};
    logic [7:0] pause_starts [0:5] = '{8'd64, 8'd64, 8'd64, 8'd64, 8'd218, 8'd224};
    int  stop_lengths  [0:2] = '{600, 20000, 7632};
    int  step_cycle;
    real step_ideal;
    real ideal_before;
    real first_ideal;
    real expected;
    int  phase_moved;
    int  edges_before;
    int  losses_before;
    logic [31:0] value_before;

    initial begin
        done   = 1'b0;
        errors = 0;

        // Configuration, then one dp reset of 16 cycles
        wait_cycles(16);
        rst      = 1'b0;
        released = cycle;
        wait_run_ref();
        wait_cycles(3 * WINDOW);
        first_ideal = ideal;

        case (MODE)
        // ---------------------------------------------------------------------
        // Reference a fixed ppm off, long enough for D to pass through zero
        // ---------------------------------------------------------------------
        ref_phase_modes::STEADY: begin
            while (cycle < RUN_CYCLES)
                @(negedge dp_clk);
            $display("%t %s: 16 D moved %0.0f, ref_phase changed %0d times and crossed zero %0d times",
                     $realtime, LABEL, 16.0 * (ideal - first_ideal), phase_changes, crossings);
            if (16.0 * (ideal - first_ideal) > -8.0 * STEP && 16.0 * (ideal - first_ideal) < 8.0 * STEP)
                fail("D moved less than eight steps in the run");
            if (crossings == 0)
                fail("ref_phase never crossed the 2^32 wrap");
        end

        // ---------------------------------------------------------------------
        // Pauses shorter than the stall time, in the middle and at the end of
        // a window
        // ---------------------------------------------------------------------
        ref_phase_modes::PAUSES: begin
            foreach (pause_lengths[k]) begin
                wait_window_timer(pause_starts[k]);
                value_before  = ref_phase;
                ideal_before  = ideal;
                edges_before  = ref_edges;
                losses_before = losses_seen;
                resumed = 32'h7fff_ffff;
                ref_run = 1'b0;
                #(pause_lengths[k]);
                ref_run = 1'b1;
                step_cycle = cycle;

                check_restart($sformatf("%0d ns pause", pause_lengths[k]), step_cycle);
                resumed = cycle + 2;
                wait_cycles(step_cycle + 3 * WINDOW - cycle);
                phase_moved = int'(ref_phase - value_before);
                expected    = 16.0 * (ideal - ideal_before);
                $display("%t %s: %0d ns pause, %0d edges in 3 windows, ref_phase moved %0d, 16 (5 R - L) moved %0.1f",
                         $realtime, LABEL, pause_lengths[k], ref_edges - edges_before, phase_moved, expected);
                if (real'(phase_moved) - expected > STEP + MARGIN || expected - real'(phase_moved) > STEP + MARGIN)
                    fail($sformatf("%0d ns pause moved ref_phase by %0d, expected %0.1f", pause_lengths[k],
                                   phase_moved, expected));
                if (expected > -8.0 * STEP)
                    fail($sformatf("%0d ns pause lost too few periods to check", pause_lengths[k]));
                if (losses_seen != losses_before)
                    fail($sformatf("%0d ns pause declared a loss", pause_lengths[k]));
            end
        end

        // ---------------------------------------------------------------------
        // Step off frequency, declared lost by the window count
        // ---------------------------------------------------------------------
        ref_phase_modes::STEP_LOSS: begin
            wait_window_timer(8'd200);
            step_cycle = cycle;
            step_ideal = ideal;
            freeze_band();
            ref_half   = 500.0 / STEP_MHZ;

            while (!link_pll_rst && cycle < step_cycle + 3 * WINDOW)
                @(negedge dp_clk);
            if (!link_pll_rst)
                fail($sformatf("%0.0f MHz reference not declared lost", STEP_MHZ));
            else
                check_declaration(step_cycle, step_ideal);
            if (cycle - step_cycle > 2 * WINDOW + 16)
                fail($sformatf("loss declared %0d dp cycles after the step, over two windows",
                               cycle - step_cycle));
            wait_cycles(4 * WINDOW);
        end

        // ---------------------------------------------------------------------
        // Step to a frequency neither lost nor good, then a stop
        // ---------------------------------------------------------------------
        ref_phase_modes::STEP_STOP: begin
            wait_window_timer(8'd200);
            step_cycle = cycle;
            step_ideal = ideal;
            freeze_band();
            ref_half   = 500.0 / STEP_MHZ;

            wait_cycles(8 * WINDOW);
            if (link_pll_rst || losses_seen != 0)
                fail($sformatf("%0.0f MHz reference declared lost by its count", STEP_MHZ));
            ref_run = 1'b0;

            while (!link_pll_rst && cycle < step_cycle + 9 * WINDOW)
                @(negedge dp_clk);
            if (!link_pll_rst)
                fail("stopped reference not declared lost");
            else
                check_declaration(step_cycle, step_ideal);
            wait_cycles(4 * WINDOW);
        end

        // ---------------------------------------------------------------------
        // A long dp reset: the epoch holds, and the first window after the
        // reset passes a fresh D
        // ---------------------------------------------------------------------
        ref_phase_modes::RESET: begin
            wait_cycles(4 * WINDOW);
            resumed      = 32'h7fff_ffff;
            value_before = ref_phase;
            rst          = 1'b1;
            wait_cycles(RESET_CYCLES);
            rst = 1'b0;
            step_cycle = cycle;
            while (ref_phase === value_before && cycle < step_cycle + 2 * WINDOW)
                @(negedge dp_clk);
            if (ref_phase === value_before) begin
                fail("ref_phase not renewed within two windows after the dp reset");
            end else begin
                $display("%t %s: ref_phase %08h renewed %0d dp cycles after a %0d cycle reset, epoch valid %b",
                         $realtime, LABEL, ref_phase, cycle - step_cycle, RESET_CYCLES, epoch_valid);
                if (cycle - step_cycle > WINDOW + 4)
                    fail($sformatf("ref_phase renewed %0d dp cycles after the reset, after the first window",
                                   cycle - step_cycle));
                if (narrow_band(ref_phase, cycle) > STEP + MARGIN)
                    fail($sformatf("ref_phase %08h from the first window after the reset is older than two windows",
                                   ref_phase));
            end
            // The value held through the reset is not checked again
            resumed = cycle + 2;
            wait_cycles(4 * WINDOW);
        end

        // ---------------------------------------------------------------------
        // Stops longer than 63 dp cycles, each declared lost. D must come back
        // as 5 R - L with the constant of the run.
        // ---------------------------------------------------------------------
        ref_phase_modes::LONG_STOP: begin
            foreach (stop_lengths[k]) begin
                wait_window_timer(8'd64);
                value_before  = ref_phase;
                ideal_before  = ideal;
                losses_before = losses_seen;
                resumed = 32'h7fff_ffff;
                ref_run = 1'b0;
                #(stop_lengths[k]);
                ref_run = 1'b1;
                step_cycle = cycle;

                check_restart($sformatf("%0d ns stop", stop_lengths[k]), step_cycle);
                $display("%t %s: %0d ns stop, ref_phase moved %0d, 16 (5 R - L) moved %0.1f",
                         $realtime, LABEL, stop_lengths[k], int'(ref_phase - value_before),
                         16.0 * (ideal - ideal_before));
                if (losses_seen != losses_before + 1)
                    fail($sformatf("%0d ns stop declared %0d losses", stop_lengths[k], losses_seen - losses_before));
                resumed = cycle + 2;
                wait_run_ref(40);
            end
        end

        default:
            fail("unknown mode");
        endcase

        // Every lane
        if (bounds < 16)
            fail($sformatf("only %0d ref_phase checks ran", bounds));
        // A dp reset holds the link PLLs in reset like a loss
        if (MODE != ref_phase_modes::STEP_LOSS && MODE != ref_phase_modes::STEP_STOP &&
                MODE != ref_phase_modes::RESET && MODE != ref_phase_modes::LONG_STOP && losses_seen != 0)
            fail($sformatf("%0d losses declared on a good reference", losses_seen));
        // The epoch is valid from configuration and a dp reset keeps it
        if (MODE != ref_phase_modes::STEP_LOSS && MODE != ref_phase_modes::STEP_STOP &&
                MODE != ref_phase_modes::LONG_STOP && epoch_drops != 0)
            fail($sformatf("epoch cleared %0d times on a good reference", epoch_drops));
        $display("%t %s: %0d ref_phase checks, constants fit within %0.1f (one step is %0.0f), %0d cycles unknown",
                 $realtime, LABEL, bounds, band_low - band_high, STEP, unknown_cycles);
        done = 1'b1;
    end

endmodule

// =============================================================================
// Lanes
// =============================================================================
module ref_phase_tb;

    logic done_plus, done_minus, done_pauses, done_low, done_mid, done_reset, done_stops;
    int   errors_plus, errors_minus, errors_pauses, errors_low, errors_mid, errors_reset, errors_stops;

    ref_phase_lane #(
        .LABEL      ("+100 ppm"),
        .MODE       (ref_phase_modes::STEADY),
        .PPM        (100.0),
        .RUN_CYCLES (62500)
    ) plus (.done(done_plus), .errors(errors_plus));

    // dp_clk starts after the reference, as from a PLL that locks after
    // configuration, so that D starts above zero and falls through it
    ref_phase_lane #(
        .LABEL      ("-100 ppm"),
        .MODE       (ref_phase_modes::STEADY),
        .PPM        (-100.0),
        .DP_DELAY   (1056.0),
        .RUN_CYCLES (62500)
    ) minus (.done(done_minus), .errors(errors_minus));

    ref_phase_lane #(
        .LABEL      ("pauses"),
        .MODE       (ref_phase_modes::PAUSES),
        .PPM        (20.0)
    ) pauses (.done(done_pauses), .errors(errors_pauses));

    ref_phase_lane #(
        .LABEL      ("60 MHz step"),
        .MODE       (ref_phase_modes::STEP_LOSS),
        .PPM        (-100.0),
        .STEP_MHZ   (60.0)
    ) low (.done(done_low), .errors(errors_low));

    ref_phase_lane #(
        .LABEL      ("80 MHz step"),
        .MODE       (ref_phase_modes::STEP_STOP),
        .PPM        (100.0),
        .STEP_MHZ   (80.0)
    ) mid (.done(done_mid), .errors(errors_mid));

    // 200 us of reset at 100 ppm move 16 D by 160, ten steps
    ref_phase_lane #(
        .LABEL        ("dp reset"),
        .MODE         (ref_phase_modes::RESET),
        .PPM          (100.0),
        .RESET_CYCLES (25000)
    ) reset (.done(done_reset), .errors(errors_reset));

    ref_phase_lane #(
        .LABEL      ("long stops"),
        .MODE       (ref_phase_modes::LONG_STOP),
        .PPM        (-60.0)
    ) stops (.done(done_stops), .errors(errors_stops));

    initial begin
        $timeformat(-9, 0, " ns", 12);
        wait (done_plus === 1'b1 && done_minus === 1'b1 && done_pauses === 1'b1
              && done_low === 1'b1 && done_mid === 1'b1 && done_reset === 1'b1 && done_stops === 1'b1);
        if (errors_plus + errors_minus + errors_pauses + errors_low + errors_mid + errors_reset + errors_stops == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED with %0d errors",
                     errors_plus + errors_minus + errors_pauses + errors_low + errors_mid + errors_reset + errors_stops);
        $finish;
    end

    // Nothing may hang
    initial begin
        #1_000_000;
        $display("TEST FAILED: time-out");
        $finish;
    end

endmodule
