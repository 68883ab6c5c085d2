// -----------------------------------------------------------------------------
// tb_top.sv  Self-checking top-level testbench of betimes_pet_top
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps
`include "tb_defines.svh"

module tb_top;

    // =========================================================================
    // Run settings
    // =========================================================================
    string  folder;
    string  scenario;
    string  plant;
    string  results;
    integer capture = 0;
    real    zero_us     = 800.0;
    real    limit_us    = 2000.0;
    real    ref_ppm     = 15.0;
    real    ref_wander_ppm = 4.0;
    real    ref_wander_us  = 400.0;
    integer resets      = 0;
    integer reset_domains = 8;
    integer faults      = 0;
    integer access      = 0;
    integer finish_on_fail = 0;
    integer traced      = 0;
    integer quiet_resets = 0;
    real    flush_us     = -1.0;
    real    reset_first_us   = 30.0;
    real    reset_spacing_us = 32.0;
    integer errors      = 0;

    // last time mark start sent by each tile, set by its lane 0 driver
    real    last_mark_ns [0:15];
    initial
        for (int tile_index = 0; tile_index < 16; tile_index++)
            last_mark_ns[tile_index] = -1.0;
    bit     timebase_ready = 1'b0;
    real    zero_ns;
    real    long_stall_from_us;
    real    long_stall_to_us;

    // =========================================================================
    // Reference time base
    // =========================================================================
    // Model time runs on the scanner reference. The reference has its own
    // ppm offset and a slow wander against simulation time, and the tiles
    // locked to it follow the same mapping.
    function automatic real model_to_sim(input real model_ps);
        real t_ns;
        begin
            t_ns = model_ps * 1.0e-3;
            model_to_sim = zero_ns + t_ns * (1.0 + ref_ppm * 1.0e-6)
                         - ref_wander_ppm * 1.0e-6 * (ref_wander_us * 1.0e3 / 6.283185307)
                           * ($cos(6.283185307 * t_ns / (ref_wander_us * 1.0e3)) - 1.0);
        end
    endfunction

    // =========================================================================
    // Board signals
    // =========================================================================
    reg         ref_clk_p  = 1'b0;
    reg         sync_p     = 1'b0;
    wire        osc_25;
    wire [31:0] tile_lane_p;
    wire [15:0] tile_spi_sck;
    wire [15:0] tile_spi_cs_n;
    wire [15:0] tile_spi_mosi;
    wire [15:0] tile_spi_miso;
    wire        hr_ck;
    wire        hr_ck_n;
    wire        hr_cs_n;
    wire        hr_reset_n;
    wire        hr_rwds;
    wire [7:0]  hr_dq;
    wire        bus_clk_out;
    wire        bus_valid;
    wire        bus_first;
    wire        bus_ready;
    wire        bus_reject;
    wire [15:0] bus_data;
    wire        host_sck;
    wire        host_cs_n;
    wire        host_mosi;
    wire        host_miso;

    // =========================================================================
    // Design under test
    // =========================================================================
    betimes_pet_top dut (
        .ref_clk_p     (ref_clk_p),
        .sync_p        (sync_p),
        .osc_25        (osc_25),
        .tile_lane_p   (tile_lane_p),
        .tile_spi_sck  (tile_spi_sck),
        .tile_spi_cs_n (tile_spi_cs_n),
        .tile_spi_mosi (tile_spi_mosi),
        .tile_spi_miso (tile_spi_miso),
        .hr_ck         (hr_ck),
        .hr_ck_n       (hr_ck_n),
        .hr_cs_n       (hr_cs_n),
        .hr_reset_n    (hr_reset_n),
        .hr_rwds       (hr_rwds),
        .hr_dq         (hr_dq),
        .bus_clk_out   (bus_clk_out),
        .bus_valid     (bus_valid),
        .bus_first     (bus_first),
        .bus_ready     (bus_ready),
        .bus_reject    (bus_reject),
        .bus_data      (bus_data),
        .host_sck      (host_sck),
        .host_cs_n     (host_cs_n),
        .host_mosi     (host_mosi),
        .host_miso     (host_miso)
    );

    // =========================================================================
    // Clocks
    // =========================================================================
    // Local oscillator, independent of the reference. The offset stretches
    // the period, so a positive value is slow. TB_OSC_PPM overrides it.
    localparam real OSC_PERIOD_NS  = 40.0;
`ifdef TB_OSC_PPM
    localparam real OSC_OFFSET_PPM = `TB_OSC_PPM;
`else
    localparam real OSC_OFFSET_PPM = -35.0;
`endif
    localparam real OSC_WANDER_PPM = 6.0;
    localparam real OSC_WANDER_US  = 250.0;

    tb_oscillator #(
        .PERIOD_NS  (OSC_PERIOD_NS),
        .OFFSET_PPM (OSC_OFFSET_PPM),
        .WANDER_PPM (OSC_WANDER_PPM),
        .WANDER_US  (OSC_WANDER_US),
        .JITTER_PS  (30.0),
        .SEED       (11)
    ) local_oscillator (
        .enable (1'b1),
        .clk    (osc_25)
    );

    // Reference clock on the model time base, stopped by ref_off
    reg ref_enable = 1'b1;
    integer half_period;
    real    edge_ns;
    initial begin
        wait (timebase_ready);
        half_period = 0;
        while (model_to_sim((half_period - 2) * 5000.0) > 1.0)
            half_period = half_period - 2;
        forever begin
            edge_ns = model_to_sim(half_period * 5000.0);
            if (edge_ns > $realtime)
                #(edge_ns - $realtime);
            ref_clk_p = ref_enable ? ~half_period[0] : 1'b0;
            half_period = half_period + 1;
        end
    end

    // Sync pulse, high for one period around its sampling edge
    task automatic sync_pulse(input real at_ns);
        begin
            wait_model(at_ns - 5.0);
            sync_p = 1'b1;
            wait_model(at_ns + 5.0);
            sync_p = 1'b0;
        end
    endtask

    // =========================================================================
    // Tiles, HyperRAM, coincidence board and host
    // =========================================================================
    genvar tile;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : tiles
            tb_lane #(.TILE(tile), .LANE(0)) lane0 (.serial(tile_lane_p[2 * tile]));
            tb_lane #(.TILE(tile), .LANE(1)) lane1 (.serial(tile_lane_p[2 * tile + 1]));
            tb_tile_spi #(.TILE(tile)) spi (
                .sck  (tile_spi_sck[tile]),
                .cs_n (tile_spi_cs_n[tile]),
                .mosi (tile_spi_mosi[tile]),
                .miso (tile_spi_miso[tile])
            );
        end
    endgenerate

    tb_hyperram memory (
        .ck      (hr_ck),
        .ck_n    (hr_ck_n),
        .cs_n    (hr_cs_n),
        .reset_n (hr_reset_n),
        .rwds    (hr_rwds),
        .dq      (hr_dq)
    );

    tb_board board (
        .clk    (bus_clk_out),
        .valid  (bus_valid),
        .first  (bus_first),
        .data   (bus_data),
        .ready  (bus_ready),
        .reject (bus_reject)
    );

    tb_host host (
        .sck  (host_sck),
        .cs_n (host_cs_n),
        .mosi (host_mosi),
        .miso (host_miso)
    );

    tb_checker singles ();

    // =========================================================================
    // Unknown control outputs after reset
    // =========================================================================
    // Checked from the end of the set-up on, which lies after every reset
    // release of the start-up sequence. Only the four-state run can see X.
    bit     control_watch = 1'b0;
    integer unknown_outputs = 0;

    task automatic control_unknown(input [8*16-1:0] name);
        begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs <= 8)
                $display("%t tb_top: ERROR %0s is unknown after reset", $realtime, name);
        end
    endtask

    always @(posedge osc_25)
        if (control_watch) begin
            if (`UNKNOWN({bus_valid, bus_first}))    control_unknown("bus_valid/first");
            if (`UNKNOWN({hr_cs_n, hr_reset_n}))     control_unknown("hr_cs_n/reset_n");
            if (`UNKNOWN(tile_spi_cs_n))             control_unknown("tile_spi_cs_n");
            if (`UNKNOWN(tile_spi_sck))              control_unknown("tile_spi_sck");
            if (`UNKNOWN(bus_clk_out))               control_unknown("bus_clk_out");
            if (`UNKNOWN(hr_ck))                     control_unknown("hr_ck");
            if (!host_cs_n && `UNKNOWN(host_miso))   control_unknown("host_miso");
        end

    // =========================================================================
    // Trace for the model's second pass
    // =========================================================================
    // The cycles of alignment changes, epoch changes, dp resets and sync
    // pulses, the jump of each pulse and the L stamp of every time mark that
    // updates O cannot be derived from the stimulus, so a traced scenario
    // writes them here. Times are simulation ns, and the time base line
    // lets the model map them to its own time.
    integer trace_file = 0;

    // A results file that starts with the time base
    task automatic open_results(input string name, output integer fd);
        begin
            fd = $fopen({results, name}, "w");
            if (fd == 0) begin
                $display("tb_top: ERROR cannot open %0s%0s", results, name);
                errors = errors + 1;
            end else begin
                $fdisplay(fd, "timebase %.3f %.6f %.6f %.6f", zero_ns, ref_ppm, ref_wander_ppm, ref_wander_us);
            end
        end
    endtask

    task automatic open_trace;
        begin
            open_results("trace.txt", trace_file);
            singles.traced = 1'b1;
        end
    endtask

    task automatic close_trace;
        integer k;
        begin
            if (trace_file != 0) begin
                for (k = 0; k < singles.window_count; k = k + 1)
                    $fdisplay(trace_file, "window %0d %0d", singles.window_low[k], singles.window_high[k]);
                $fdisplay(trace_file, "end %.3f", $realtime);
                $fclose(trace_file);
                trace_file = 0;
            end
        end
    endtask

`ifndef TB_NETLIST
    reg [15:0] trace_aligned = 16'd0;
    reg        trace_epoch   = 1'b0;
    reg        trace_reset   = 1'b0;

    always @(posedge dut.dp_clk)
        if (trace_file != 0) begin
            for (int t = 0; t < 16; t++)
                if (dut.rx_aligned[t] !== trace_aligned[t])
                    $fdisplay(trace_file, "aligned %0d %0d %.3f", t, dut.rx_aligned[t], $realtime);
            if (dut.epoch_valid !== trace_epoch)
                $fdisplay(trace_file, "epoch %0d %.3f", dut.epoch_valid, $realtime);
            if (dut.dp_rst !== trace_reset)
                $fdisplay(trace_file, "dp_reset %0d %.3f", dut.dp_rst, $realtime);
            trace_aligned <= dut.rx_aligned;
            trace_epoch   <= dut.epoch_valid;
            trace_reset   <= dut.dp_rst;
        end

    // One line per O update, written at the offset write of the same job
    // so that it carries the holdover offset of the mark entry too
    genvar trace_group;
    generate
        for (trace_group = 0; trace_group < 4; trace_group = trace_group + 1) begin : trace_marks
            reg [63:0] job;
            real       job_ns;
            reg        fall_seen = 1'b0;

            always @(posedge dut.dp_clk)
                if (trace_file != 0) begin
                    if (dut.groups[trace_group].correction.offset_commit) begin
                        job    <= {2'd0, dut.groups[trace_group].correction.job_tile,
                                   dut.groups[trace_group].correction.job_parity,
                                   dut.groups[trace_group].correction.job_coarse,
                                   dut.groups[trace_group].correction.mark_time, 2'b00, 3'd0};
                        job_ns <= $realtime;
                    end
                    if (dut.groups[trace_group].correction.sequencer == 5'd12)
                        $fdisplay(trace_file, "mark %0d %0d %0d %0d %0d %0d %.3f",
                                  4 * trace_group + job[61:60], job[59], job[58:31], job[30:3],
                                  (dut.groups[trace_group].correction.job_untimed &&
                                   dut.groups[trace_group].correction.hold_gate) ?
                                  dut.groups[trace_group].correction.work_data[27:0] : 28'd0,
                                  dut.groups[trace_group].correction.job_phase, job_ns);
                    // 16 D at the loss, held from the cycle after it
                    if (fall_seen)
                        $fdisplay(trace_file, "fall %0d %0d %.3f", trace_group,
                                  dut.groups[trace_group].correction.fall_phase, $realtime);
                    fall_seen <= dut.groups[trace_group].correction.epoch_fall;

                    // Sync pulse in the cycle in which the group takes it
                    if (dut.groups[trace_group].correction.sync_seen)
                        $fdisplay(trace_file, "sync %0d %0d %0d %.3f", trace_group,
                                  dut.groups[trace_group].correction.sync_jump,
                                  dut.groups[trace_group].correction.sync_known, $realtime);
                end
        end
    endgenerate
`endif

    // =========================================================================
    // Holdover offsets
    // =========================================================================
    // Every holdover offset taken by a mark or hit entry is written with its
    // tile and time. run_top.py compares it with the tile's drift against
    // the local clock since the epoch loss, from the clock definitions below
    // and the lane segments, without the offset arithmetic of the design.
    integer holdover_file  = 0;
    integer holdover_marks = 0;
    integer holdover_hits  = 0;

    task automatic open_holdover;
        begin
            open_results("holdover.txt", holdover_file);
            if (holdover_file != 0)
                $fdisplay(holdover_file, "oscillator %.6f %.6f %.6f %.6f", OSC_PERIOD_NS, OSC_OFFSET_PPM,
                          OSC_WANDER_PPM, OSC_WANDER_US);
        end
    endtask

    task automatic close_holdover;
        begin
            if (holdover_file != 0) begin
                $fdisplay(holdover_file, "end %.3f", $realtime);
                $fclose(holdover_file);
                holdover_file = 0;
                $display("tb_top: holdover offsets of %0d marks and %0d hits recorded", holdover_marks,
                         holdover_hits);
            end
        end
    endtask

    integer stamp_errors   = 0;
    integer stamps_checked = 0;

`ifndef TB_NETLIST
    reg holdover_epoch = 1'b1;

    // dp_clk edges from the start, the count that L keeps
    reg [25:0] dp_cycles = 26'd0;

    always @(posedge dut.dp_clk)
        dp_cycles <= dp_cycles + 26'd1;

    always @(posedge dut.dp_clk)
        if (holdover_file != 0) begin
            if (dut.epoch_valid !== holdover_epoch)
                $fdisplay(holdover_file, "epoch %0d %.3f", dut.epoch_valid, $realtime);
            holdover_epoch <= dut.epoch_valid;
        end

    genvar holdover_group;
    generate
        for (holdover_group = 0; holdover_group < 4; holdover_group = holdover_group + 1) begin : holdover_entries
            // Mark entries take the offset written in SEQ_WRITE_HOLD, hits
            // the one fetched for their first word
            reg       hit_applied = 1'b0;
            reg [1:0] hit_tile;

            always @(posedge dut.dp_clk)
                if (holdover_file != 0) begin
                    if (dut.groups[holdover_group].correction.sequencer == 5'd12 &&
                        dut.groups[holdover_group].correction.job_untimed &&
                        dut.groups[holdover_group].correction.hold_gate) begin
                        $fdisplay(holdover_file, "mark %0d %0d %.3f",
                                  4 * holdover_group + dut.groups[holdover_group].correction.job_tile,
                                  dut.groups[holdover_group].correction.work_data[27:0], $realtime);
                        holdover_marks = holdover_marks + 1;
                    end
                    if (dut.groups[holdover_group].correction.hit_first) begin
                        hit_applied <= dut.groups[holdover_group].correction.hold_apply;
                        hit_tile    <= dut.groups[holdover_group].correction.word_tile;
                    end
                    if (dut.groups[holdover_group].correction.hit_coarse && hit_applied) begin
                        $fdisplay(holdover_file, "hit %0d %0d %.3f", 4 * holdover_group + hit_tile,
                                  dut.groups[holdover_group].correction.hit_hold, $realtime);
                        holdover_hits = holdover_hits + 1;
                    end
                end

            // L of a mark must be the count of the cycle in which its first
            // word first showed at the head of its link FIFO, also when the
            // word is taken in that same cycle
            reg        shown [0:3];
            reg [25:0] shown_at [0:3];
            reg [25:0] taken_at;
            reg        taken = 1'b0;
            reg        first_word;

            initial
                for (int h = 0; h < 4; h++)
                    shown[h] = 1'b0;

            always @(posedge dut.dp_clk) begin
                for (int h = 0; h < 4; h++) begin
                    first_word = dut.groups[holdover_group].correction.fifo_valid[h] === 1'b1 &&
                                 dut.groups[holdover_group].correction.fifo_data[36 * h + 35] === 1'b1;
                    if (first_word && !shown[h])
                        shown_at[h] = dp_cycles;
                    shown[h] = first_word;
                    if (first_word && dut.groups[holdover_group].correction.fifo_ready[h] === 1'b1) begin
                        taken_at = shown_at[h];
                        taken    = 1'b1;
                    end
                end
                if (dut.groups[holdover_group].correction.sequencer == 5'd1 && taken) begin
                    stamps_checked = stamps_checked + 1;
                    if (dut.groups[holdover_group].correction.local_time !== dp_cycles) begin
                        stamp_errors = stamp_errors + 1;
                        if (stamp_errors <= 8)
                            $display("%t tb_top: ERROR L of engine %0d is %0d, %0d dp cycles counted", $realtime,
                                     holdover_group, dut.groups[holdover_group].correction.local_time, dp_cycles);
                    end else if (dut.groups[holdover_group].correction.mark_time !== taken_at) begin
                        stamp_errors = stamp_errors + 1;
                        if (stamp_errors <= 8)
                            $display("%t tb_top: ERROR mark of tile %0d stamped with L %0d, its first word showed at the head at L %0d",
                                     $realtime, 4 * holdover_group + dut.groups[holdover_group].correction.job_tile,
                                     dut.groups[holdover_group].correction.mark_time, taken_at);
                    end
                end
            end
        end
    endgenerate
`endif

    // =========================================================================
    // Stimulus files
    // =========================================================================
    localparam integer MAX_ACTIONS = 4096;
    real    action_ns   [0:MAX_ACTIONS-1];
    string  action_name [0:MAX_ACTIONS-1];
    integer action_count = 0;
    real    end_ns = -1.0;

    real    write_ns   [0:MAX_ACTIONS-1];
    reg [23:0] write_address [0:MAX_ACTIONS-1];
    reg [31:0] write_data    [0:MAX_ACTIONS-1];
    integer write_count = 0;

    task automatic open_or_fail(input string name, output integer fd);
        begin
            fd = $fopen({folder, name}, "r");
            if (fd == 0) begin
                $display("tb_top: ERROR cannot open %0s%0s", folder, name);
                errors = errors + 1;
            end
        end
    endtask

    task automatic load_segments;
        integer fd;
        integer count;
        integer t;
        integer l;
        integer first;
        real    start_ps;
        real    ppm;
        begin
            open_or_fail("lanes.txt", fd);
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%d %d %d %f %f\n", t, l, first, start_ps, ppm);
                    if (count == 5 && t >= 0 && t < 16 && (l == 0 || l == 1)) begin
                        add_segment(t, l, first, start_ps, ppm);
                    end else if (count > 0 || !$feof(fd)) begin
                        $display("tb_top: ERROR unreadable line in lanes.txt");
                        errors = errors + 1;
                        count = $fgetc(fd);
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    // Generate loops cannot be indexed by a variable, so each lane is named
    task automatic add_segment(input integer t, input integer l, input integer first,
                               input real start_ps, input real ppm);
        case ({t[3:0], l[0]})
            5'd0:  tiles[0].lane0.add_segment(first, start_ps, ppm);
            5'd1:  tiles[0].lane1.add_segment(first, start_ps, ppm);
            5'd2:  tiles[1].lane0.add_segment(first, start_ps, ppm);
            5'd3:  tiles[1].lane1.add_segment(first, start_ps, ppm);
            5'd4:  tiles[2].lane0.add_segment(first, start_ps, ppm);
            5'd5:  tiles[2].lane1.add_segment(first, start_ps, ppm);
            5'd6:  tiles[3].lane0.add_segment(first, start_ps, ppm);
            5'd7:  tiles[3].lane1.add_segment(first, start_ps, ppm);
            5'd8:  tiles[4].lane0.add_segment(first, start_ps, ppm);
            5'd9:  tiles[4].lane1.add_segment(first, start_ps, ppm);
            5'd10: tiles[5].lane0.add_segment(first, start_ps, ppm);
            5'd11: tiles[5].lane1.add_segment(first, start_ps, ppm);
            5'd12: tiles[6].lane0.add_segment(first, start_ps, ppm);
            5'd13: tiles[6].lane1.add_segment(first, start_ps, ppm);
            5'd14: tiles[7].lane0.add_segment(first, start_ps, ppm);
            5'd15: tiles[7].lane1.add_segment(first, start_ps, ppm);
            5'd16: tiles[8].lane0.add_segment(first, start_ps, ppm);
            5'd17: tiles[8].lane1.add_segment(first, start_ps, ppm);
            5'd18: tiles[9].lane0.add_segment(first, start_ps, ppm);
            5'd19: tiles[9].lane1.add_segment(first, start_ps, ppm);
            5'd20: tiles[10].lane0.add_segment(first, start_ps, ppm);
            5'd21: tiles[10].lane1.add_segment(first, start_ps, ppm);
            5'd22: tiles[11].lane0.add_segment(first, start_ps, ppm);
            5'd23: tiles[11].lane1.add_segment(first, start_ps, ppm);
            5'd24: tiles[12].lane0.add_segment(first, start_ps, ppm);
            5'd25: tiles[12].lane1.add_segment(first, start_ps, ppm);
            5'd26: tiles[13].lane0.add_segment(first, start_ps, ppm);
            5'd27: tiles[13].lane1.add_segment(first, start_ps, ppm);
            5'd28: tiles[14].lane0.add_segment(first, start_ps, ppm);
            5'd29: tiles[14].lane1.add_segment(first, start_ps, ppm);
            5'd30: tiles[15].lane0.add_segment(first, start_ps, ppm);
            default: tiles[15].lane1.add_segment(first, start_ps, ppm);
        endcase
    endtask

    // =========================================================================
    // Lane outages
    // =========================================================================
    localparam integer MAX_OUTAGES = 16;
    integer outage_tile   [0:MAX_OUTAGES-1];
    real    outage_from   [0:MAX_OUTAGES-1];
    real    outage_to     [0:MAX_OUTAGES-1];
    real    outage_resume [0:MAX_OUTAGES-1];
    integer outage_count = 0;

    task automatic load_faults;
        integer fd;
        integer count;
        integer t;
        real    from_ns;
        real    to_ns;
        real    resume_ns;
        begin
            open_or_fail("faults.txt", fd);
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%d %f %f %f\n", t, from_ns, to_ns, resume_ns);
                    if (count == 4 && t >= 0 && t < 16 && outage_count < MAX_OUTAGES) begin
                        outage_tile[outage_count]   = t;
                        outage_from[outage_count]   = from_ns;
                        outage_to[outage_count]     = to_ns;
                        outage_resume[outage_count] = resume_ns;
                        outage_count = outage_count + 1;
                        add_outage(t, from_ns * 1.0e3, to_ns * 1.0e3);
                    end else if (count > 0 || !$feof(fd)) begin
                        $display("tb_top: ERROR unreadable line in faults.txt");
                        errors = errors + 1;
                        count = $fgetc(fd);
                    end
                end
                $fclose(fd);
            end
            if (outage_count == 0) begin
                $display("tb_top: ERROR faults.txt names no outage");
                errors = errors + 1;
            end
        end
    endtask

    task automatic add_outage(input integer t, input real from_ps, input real to_ps);
        case (t)
            0:  begin tiles[0].lane0.add_outage(from_ps, to_ps);  tiles[0].lane1.add_outage(from_ps, to_ps);  end
            1:  begin tiles[1].lane0.add_outage(from_ps, to_ps);  tiles[1].lane1.add_outage(from_ps, to_ps);  end
            2:  begin tiles[2].lane0.add_outage(from_ps, to_ps);  tiles[2].lane1.add_outage(from_ps, to_ps);  end
            3:  begin tiles[3].lane0.add_outage(from_ps, to_ps);  tiles[3].lane1.add_outage(from_ps, to_ps);  end
            4:  begin tiles[4].lane0.add_outage(from_ps, to_ps);  tiles[4].lane1.add_outage(from_ps, to_ps);  end
            5:  begin tiles[5].lane0.add_outage(from_ps, to_ps);  tiles[5].lane1.add_outage(from_ps, to_ps);  end
            6:  begin tiles[6].lane0.add_outage(from_ps, to_ps);  tiles[6].lane1.add_outage(from_ps, to_ps);  end
            7:  begin tiles[7].lane0.add_outage(from_ps, to_ps);  tiles[7].lane1.add_outage(from_ps, to_ps);  end
            8:  begin tiles[8].lane0.add_outage(from_ps, to_ps);  tiles[8].lane1.add_outage(from_ps, to_ps);  end
            9:  begin tiles[9].lane0.add_outage(from_ps, to_ps);  tiles[9].lane1.add_outage(from_ps, to_ps);  end
            10: begin tiles[10].lane0.add_outage(from_ps, to_ps); tiles[10].lane1.add_outage(from_ps, to_ps); end
            11: begin tiles[11].lane0.add_outage(from_ps, to_ps); tiles[11].lane1.add_outage(from_ps, to_ps); end
            12: begin tiles[12].lane0.add_outage(from_ps, to_ps); tiles[12].lane1.add_outage(from_ps, to_ps); end
            13: begin tiles[13].lane0.add_outage(from_ps, to_ps); tiles[13].lane1.add_outage(from_ps, to_ps); end
            14: begin tiles[14].lane0.add_outage(from_ps, to_ps); tiles[14].lane1.add_outage(from_ps, to_ps); end
            default: begin tiles[15].lane0.add_outage(from_ps, to_ps); tiles[15].lane1.add_outage(from_ps, to_ps); end
        endcase
    endtask

    // The model resumes the tile's frames at the resume time, so the
    // receiver must be aligned again before it.
    task automatic watch_outage(input integer number);
        integer t;
        bit     lost;
        real    back_ns;
        real    returned_ns;
        begin
            t = outage_tile[number];
            wait_model(outage_from[number]);
            lost = 1'b0;
            returned_ns = model_to_sim(outage_to[number] * 1.0e3);
`ifndef TB_NETLIST
            while ($realtime < returned_ns) begin
                if (!dut.rx_aligned[t])
                    lost = 1'b1;
                #(100.0);
            end
            while (!dut.rx_aligned[t] && $realtime - returned_ns < 1.0e6)
                #(100.0);
`endif
            back_ns = $realtime;
            if (!lost) begin
                errors = errors + 1;
                $display("tb_top: ERROR tile %0d stayed aligned through its outage", t);
            end
            if (back_ns - returned_ns >= 1.0e6) begin
                errors = errors + 1;
                $display("tb_top: ERROR tile %0d not aligned 1 ms after its lanes returned", t);
            end else if (back_ns > model_to_sim(outage_resume[number] * 1.0e3)) begin
                errors = errors + 1;
                $display("tb_top: ERROR tile %0d aligned after its frames resumed", t);
            end
            $display("tb_top: tile %0d lanes cut at %.1f us, back at %.1f us, aligned again %.2f us after their return",
                     t, outage_from[number] / 1.0e3, outage_to[number] / 1.0e3, (back_ns - returned_ns) / 1.0e3);
        end
    endtask

    task automatic watch_outages;
        integer k;
        begin
            for (k = 0; k < outage_count; k = k + 1)
                fork
                    automatic integer number = k;
                    watch_outage(number);
                join_none
        end
    endtask

    // =========================================================================
    // HyperRAM traffic, sampled for the bandwidth of each phase
    // =========================================================================
    integer traffic_file = 0;

    task automatic sample_traffic;
        real at_ns;
        begin
            traffic_file = $fopen({results, "hyperram.txt"}, "w");
            at_ns = 0.0;
            while (at_ns <= end_ns) begin
                wait_model(at_ns);
                $fdisplay(traffic_file, "%.1f %0d %0d %0d %0d", at_ns / 1.0e3, memory.words_write,
                          memory.words_read, memory.writes, memory.reads);
                at_ns = at_ns + 20.0e3;
            end
        end
    endtask

    task automatic load_lanes;
        begin
            tiles[0].lane0.load(folder);
            tiles[0].lane1.load(folder);
            tiles[1].lane0.load(folder);
            tiles[1].lane1.load(folder);
            tiles[2].lane0.load(folder);
            tiles[2].lane1.load(folder);
            tiles[3].lane0.load(folder);
            tiles[3].lane1.load(folder);
            tiles[4].lane0.load(folder);
            tiles[4].lane1.load(folder);
            tiles[5].lane0.load(folder);
            tiles[5].lane1.load(folder);
            tiles[6].lane0.load(folder);
            tiles[6].lane1.load(folder);
            tiles[7].lane0.load(folder);
            tiles[7].lane1.load(folder);
            tiles[8].lane0.load(folder);
            tiles[8].lane1.load(folder);
            tiles[9].lane0.load(folder);
            tiles[9].lane1.load(folder);
            tiles[10].lane0.load(folder);
            tiles[10].lane1.load(folder);
            tiles[11].lane0.load(folder);
            tiles[11].lane1.load(folder);
            tiles[12].lane0.load(folder);
            tiles[12].lane1.load(folder);
            tiles[13].lane0.load(folder);
            tiles[13].lane1.load(folder);
            tiles[14].lane0.load(folder);
            tiles[14].lane1.load(folder);
            tiles[15].lane0.load(folder);
            tiles[15].lane1.load(folder);
        end
    endtask

    task automatic load_control;
        integer fd;
        integer count;
        real    at;
        string  name;
        begin
            open_or_fail("control.txt", fd);
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%f %s\n", at, name);
                    if (count == 2 && action_count < MAX_ACTIONS &&
                        (name == "sync" || name == "ref_off" || name == "ref_on" || name == "end" ||
                         name == "bus_stall" || name == "bus_ready")) begin
                        action_ns[action_count]   = at;
                        action_name[action_count] = name;
                        action_count = action_count + 1;
                        if (name == "end")
                            end_ns = at;
                    end else if (count > 0 || !$feof(fd)) begin
                        $display("tb_top: ERROR unreadable line in control.txt");
                        errors = errors + 1;
                        count = $fgetc(fd);
                    end
                end
                $fclose(fd);
            end
            if (end_ns < 0.0) begin
                $display("tb_top: ERROR control.txt has no end action");
                errors = errors + 1;
            end
        end
    endtask

    task automatic load_registers;
        integer fd;
        integer count;
        real    at;
        reg [23:0] address;
        reg [31:0] data;
        begin
            open_or_fail("registers.txt", fd);
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%f %h %h\n", at, address, data);
                    if (count == 3 && write_count < MAX_ACTIONS) begin
                        write_ns[write_count]      = at;
                        write_address[write_count] = address;
                        write_data[write_count]    = data;
                        write_count = write_count + 1;
                    end else if (count > 0 || !$feof(fd)) begin
                        $display("tb_top: ERROR unreadable line in registers.txt");
                        errors = errors + 1;
                        count = $fgetc(fd);
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task automatic load_windows;
        integer fd;
        integer count;
        reg [37:0] low;
        reg [37:0] high;
        begin
            open_or_fail("windows.txt", fd);
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%h %h\n", low, high);
                    if (count == 2) begin
                        singles.add_window(low[37:10], high[37:10]);
                        singles.close_window(high[37:10]);
                    end else if (count > 0 || !$feof(fd)) begin
                        $display("tb_top: ERROR unreadable line in windows.txt");
                        errors = errors + 1;
                        count = $fgetc(fd);
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    // =========================================================================
    // Counters
    // =========================================================================
    localparam integer MAX_COUNTERS = 256;
    string     counter_name   [0:MAX_COUNTERS-1];
    integer    counter_tile   [0:MAX_COUNTERS-1];
    integer    counter_expect [0:MAX_COUNTERS-1];
    reg [31:0] counter_before [0:MAX_COUNTERS-1];
    integer    counter_count = 0;

    task automatic load_counters;
        integer fd;
        integer count;
        integer t;
        integer value;
        string  name;
        begin
            open_or_fail("counters.txt", fd);
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%s %d %d\n", name, t, value);
                    if (count == 3 && counter_count < MAX_COUNTERS) begin
                        counter_name[counter_count]   = name;
                        counter_tile[counter_count]   = t;
                        counter_expect[counter_count] = value;
                        counter_count = counter_count + 1;
                    end else if (count > 0 || !$feof(fd)) begin
                        $display("tb_top: ERROR unreadable line in counters.txt");
                        errors = errors + 1;
                        count = $fgetc(fd);
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task automatic read_counters(input bit after);
        integer    k;
        reg [31:0] value;
        reg [31:0] mask;
        integer    increment;
        integer    compared;
        bit        found;
        begin
            compared = 0;
            for (k = 0; k < counter_count; k = k + 1) begin
                read_counter(counter_name[k], counter_tile[k], found, value, mask);
                if (!found) begin
                    $display("tb_top: ERROR no register for counter %0s tile %0d",
                             counter_name[k], counter_tile[k]);
                    errors = errors + 1;
                end else if (!after) begin
                    counter_before[k] = value;
                end else if (traced != 0) begin
                    // compared by run_top.py against the model's second pass
                    if (trace_file != 0)
                        $fdisplay(trace_file, "counter %0s %0d %0d", counter_name[k], counter_tile[k],
                                  (value - counter_before[k]) & mask);
                end else if (counter_expect[k] >= 0) begin
                    increment = (value - counter_before[k]) & mask;
                    compared = compared + 1;
                    if (increment != counter_expect[k]) begin
                        errors = errors + 1;
                        $display("tb_top: ERROR counter %0s tile %0d went up by %0d, expected %0d",
                                 counter_name[k], counter_tile[k], increment, counter_expect[k]);
                    end
                end
            end
            if (after && traced != 0)
                $display("tb_top: %0d counters traced for the model's second pass", counter_count);
            else if (after)
                $display("tb_top: %0d counters compared", compared);
        end
    endtask

    `include "tb_registers.svh"

    // =========================================================================
    // HyperRAM read phase training
    // =========================================================================
    // STATUS of the output unit over the host port: bit 4 trained, bit 5 no
    // clean phase. One capture record is read back at set-up, so that the
    // memory model sees the trained hr_rd edges against read data in every
    // scenario. The model counts a sample inside its DQ window as an error.
    task automatic check_read_training(input bit closing);
        reg [31:0] status;
        integer    polls;
        begin
            host.config_read(OUTPUT_STATUS, status);
            if (host.last_error || !status[4] || status[5]) begin
                errors = errors + 1;
                $display("tb_top: ERROR read phase not trained, output STATUS %08h", status);
            end
            if (!closing) begin
                memory.sample_watch = 1'b1;
                host.config_write(CAPTURE_ADDRESS, 32'd0);
                status = 32'd0;
                for (polls = 0; polls < 64 && !status[0]; polls = polls + 1)
                    host.config_read(OUTPUT_STATUS, status);
                if (!status[0]) begin
                    errors = errors + 1;
                    $display("tb_top: ERROR the read-back of capture record 0 did not finish");
                end
            end else begin
`ifndef TB_NETLIST
                $display("tb_top: hr_rd edges at least %.3f ns from an RWDS edge over %0d read samples, DQ window %.2f ns either side",
                         memory.closest_ns, memory.samples, memory.DQ_SKEW_NS);
                if (memory.samples == 0) begin
                    errors = errors + 1;
                    $display("tb_top: ERROR no hr_rd edge was compared with the read data");
                end
`else
                $display("tb_top: hr_rd edges not compared with the read data in the netlist run");
`endif
            end
        end
    endtask

`ifndef TB_NETLIST
    always @(dut.hr_rd_clk)
        if (dut.output_path.hyperram.trained)
            memory.note_sample;
`endif

    // =========================================================================
    // Link reset between a selection and its first word
    // =========================================================================
    // A link reset that flushes a tile's FIFO after the engine has selected
    // the tile and before it reads word 0 leaves the engine waiting on the
    // tile, so that the first word after the realignment is read in the
    // cycle in which it shows. Such a reset lands in that cycle only by
    // chance, so the testbench raises link_rst of the bank itself, one cycle
    // before the first word of an idle engine's tile shows, which puts the
    // flush in the cycle after the selection. Tries go on until the first
    // frame read after such a flush is a time mark.
    localparam integer FLUSH_TRIES = 16;
    localparam real    FLUSH_HOLD_NS = 1.0e3;
    localparam real    FLUSH_SEARCH_NS = 100.0e3;
    localparam real    FLUSH_BEFORE_NS = 25.0e3;
    localparam real    FLUSH_AFTER_NS  = 15.0e3;

    // Epoch start (simulation ns) of the sync pulse before a time
    function automatic real epoch_base_ns(input real sim_ns);
        integer k;
        begin
            epoch_base_ns = zero_ns;
            for (k = 0; k < action_count; k = k + 1)
                if (action_name[k] == "sync" && model_to_sim(action_ns[k] * 1.0e3) <= sim_ns)
                    epoch_base_ns = model_to_sim(action_ns[k] * 1.0e3);
        end
    endfunction

`ifndef TB_NETLIST
    wire [15:0] fifo_fetched;
    wire [15:0] fifo_showing;
    wire [3:0]  engine_idle;
    wire [15:0] engine_waiting;

    genvar flush_tile;
    generate
        for (flush_tile = 0; flush_tile < 16; flush_tile = flush_tile + 1) begin : flush_probes
            assign fifo_fetched[flush_tile] = dut.tiles[flush_tile].receiver.fifo.fetched;
            assign fifo_showing[flush_tile] = dut.tiles[flush_tile].receiver.fifo.rd_valid;
            assign engine_waiting[flush_tile] =
                dut.groups[flush_tile / 4].correction.ready_flags[flush_tile % 4] &&
                dut.groups[flush_tile / 4].correction.word_index == 4'd0 &&
                !dut.link_fifo_valid[flush_tile];
        end
        for (flush_tile = 0; flush_tile < 4; flush_tile = flush_tile + 1) begin : flush_engines
            assign engine_idle[flush_tile] = !dut.groups[flush_tile].correction.in_frame &&
                                             dut.groups[flush_tile].correction.sequencer == 5'd0;
        end
    endgenerate

    // force takes only constant selects
    task automatic hold_link_reset(input integer bank, input bit hold);
        case ({hold, bank[1:0]})
            3'b100:  force dut.link_rst[0] = 1'b1;
            3'b101:  force dut.link_rst[1] = 1'b1;
            3'b110:  force dut.link_rst[2] = 1'b1;
            3'b111:  force dut.link_rst[3] = 1'b1;
            3'b000:  release dut.link_rst[0];
            3'b001:  release dut.link_rst[1];
            3'b010:  release dut.link_rst[2];
            default: release dut.link_rst[3];
        endcase
    endtask
`endif

    task automatic flush_before_first_word;
        integer    tries;
        integer    bank;
        integer    tile;
        integer    h;
        integer    base;
        bit        waited;
        bit        left_waiting;
        bit        mark_first;
        real       start_ns;
        real       back_ns;
        begin
            if (flush_us >= 0.0) begin
`ifdef TB_NETLIST
                errors = errors + 1;
                $display("tb_top: ERROR the flush before a first word needs the RTL nets");
`else
                mark_first = 1'b0;
                wait_model(flush_us * 1.0e3);
                for (tries = 0; tries < FLUSH_TRIES && !mark_first; tries = tries + 1) begin
                    bank = tries % 4;

                    // An idle engine with every tile aligned and empty, and one
                    // first word fetched that shows in the next cycle
                    tile = -1;
                    start_ns = $realtime;
                    while (tile < 0 && $realtime - start_ns < FLUSH_SEARCH_NS) begin
                        @(posedge dut.dp_clk);
                        #(1.0);
                        if (engine_idle[bank] && dut.rx_aligned[4 * bank +: 4] == 4'hF &&
                            fifo_showing[4 * bank +: 4] == 4'h0)
                            for (h = 0; h < 4; h = h + 1)
                                if (fifo_fetched[4 * bank + h] && fifo_fetched[4 * bank +: 4] == 4'd1 << h)
                                    tile = 4 * bank + h;
                    end
                    if (tile < 0) begin
                        errors = errors + 1;
                        $display("tb_top: ERROR no first word of bank %0d to flush within %.0f us", bank,
                                 FLUSH_SEARCH_NS / 1.0e3);
                        break;
                    end
                    start_ns = $realtime;
                    base = periods_of(epoch_base_ns(start_ns));
                    singles.add_window(periods_of(start_ns - FLUSH_BEFORE_NS) - base,
                                       periods_of(start_ns + 1.2e6) - base);
                    hold_link_reset(bank, 1'b1);
                    @(posedge dut.dp_clk);
                    @(posedge dut.dp_clk);
                    #(1.0);
                    waited = engine_waiting[tile];
                    left_waiting = waited;
                    #(FLUSH_HOLD_NS);
                    hold_link_reset(bank, 1'b0);

                    // The first word that the tile's engine reads after the
                    // realignment, and the end of the realignment
                    mark_first = 1'b0;
                    back_ns = -1.0;
                    while ((back_ns < 0.0 || waited) && $realtime - start_ns < 1.0e6) begin
                        @(posedge dut.dp_clk);
                        #(1.0);
                        if (back_ns < 0.0 && dut.rx_aligned[4 * bank +: 4] == 4'hF)
                            back_ns = $realtime;
                        if (waited && dut.link_fifo_valid[tile] && dut.link_fifo_ready[tile]) begin
                            mark_first = dut.link_fifo_data[36 * tile + 33];
                            waited = 1'b0;
                        end
                    end
                    if (back_ns < 0.0) begin
                        errors = errors + 1;
                        $display("tb_top: ERROR bank %0d not aligned 1 ms after its link reset", bank);
                    end
                    while (tb_top.last_mark_ns[4 * bank + 3] < back_ns || tb_top.last_mark_ns[4 * bank] < back_ns ||
                           tb_top.last_mark_ns[4 * bank + 1] < back_ns || tb_top.last_mark_ns[4 * bank + 2] < back_ns)
                        #(100.0);
                    singles.close_window(periods_of($realtime + FLUSH_AFTER_NS) - base);
                    $display("tb_top: link reset of bank %0d at %.3f us for tile %0d, engine %0s, aligned %.2f us later",
                             bank, (start_ns - zero_ns) / 1.0e3, tile,
                             !left_waiting ? "not left waiting" : mark_first ? "left waiting for a mark" :
                             "left waiting for a hit frame", (back_ns - start_ns) / 1.0e3);
                    #(20.0e3);
                end
                if (!mark_first) begin
                    errors = errors + 1;
                    $display("tb_top: ERROR no flush left an engine waiting for a time mark in %0d tries", FLUSH_TRIES);
                end
`endif
            end
        end
    endtask

    // =========================================================================
    // Scenario
    // =========================================================================
    integer index;
    integer failures;

    initial begin
        if (!$value$plusargs("stimulus=%s", folder)) folder = "stimulus/";
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "short";
        if (!$value$plusargs("plant=%s", plant)) plant = "";
        if ($value$plusargs("zero_us=%f", zero_us)) ;
        if ($value$plusargs("limit_us=%f", limit_us)) ;
        if ($value$plusargs("resets=%d", resets)) ;
        if ($value$plusargs("reset_domains=%d", reset_domains)) ;
        if ($value$plusargs("faults=%d", faults)) ;
        if ($value$plusargs("access=%d", access)) ;
        if ($value$plusargs("finish_on_fail=%d", finish_on_fail)) ;
        if ($value$plusargs("traced=%d", traced)) ;
        if ($value$plusargs("quiet_resets=%d", quiet_resets)) ;
        if ($value$plusargs("flush_us=%f", flush_us)) ;
        if ($value$plusargs("reset_first_us=%f", reset_first_us)) ;
        if ($value$plusargs("reset_spacing_us=%f", reset_spacing_us)) ;
        zero_ns = zero_us * 1.0e3;
        if ($value$plusargs("capture=%d", capture)) ;
        if (!$value$plusargs("results=%s", results)) results = "./";
        if ($value$plusargs("stall_per_mille=%d", index))
            board.stall_per_mille = index;
        if ($value$plusargs("reject_per_mille=%d", index))
            board.reject_per_mille = index;
        if ($value$plusargs("reject_limit=%d", index))
            board.reject_limit = index;
        if ($value$plusargs("long_stall_from_us=%f", long_stall_from_us))
            board.long_stall_from_ns = model_to_sim(long_stall_from_us * 1.0e6);
        if ($value$plusargs("long_stall_to_us=%f", long_stall_to_us))
            board.long_stall_to_ns = model_to_sim(long_stall_to_us * 1.0e6);
        $display("tb_top: scenario %0s from %0s, time zero at %.1f us", scenario, folder, zero_us);

        singles.load(folder);
        singles.load_info(folder);
        load_windows;
        load_segments;
        load_control;
        load_registers;
        load_counters;
        if (faults != 0)
            load_faults;
        load_lanes;
        singles.open_latency({results, "received.txt"});
        if (traced != 0)
            open_trace;
        open_holdover;
        if (plant == "wrong_record")
            singles.plant_wrong_record(singles.expected_count / 2);
        timebase_ready = 1'b1;

        // Set-up before time zero. The board and the HyperRAM watch their
        // pins from the end of the power-up resets, because every flop of the
        // device starts at zero but not in a simulation with random values.
        host_exercise;
        if (access != 0)
            register_blocks;
        board.watching = 1'b1;
        memory.watching = 1'b1;
        if (board.power_up_words != 0) begin
            $display("tb_top: ERROR %0d bus cycles with valid not low during power-up", board.power_up_words);
            errors = errors + 1;
        end
        wait_aligned(zero_ns - (counter_count + 24) * 4.2e3 - 20.0e3);
        for (index = 0; index < write_count; index = index + 1)
            if (write_ns[index] <= 0.0)
                host.config_write(write_address[index], write_data[index]);
        if (capture != 0)
            host.config_write(CAPTURE_CONTROL, 32'h1 | (CAPTURE_TILE << 4));
        read_counters(1'b0);
        read_output_counters(1'b0);
        check_read_training(1'b0);
        control_watch = 1'b1;
        if ($realtime > zero_ns - 1.0e3) begin
            $display("tb_top: ERROR set-up ran past time zero, raise +zero_us");
            errors = errors + 1;
        end

        // Timed actions, writes and resets
        watch_outages;
        fork
            sample_traffic;
        join_none
        fork
            run_actions;
            run_writes;
            begin
                tile_spi_exercise;
                run_resets;
            end
            flush_before_first_word;
        join

        // Drain, then the closing counter reading
        wait_quiet(end_ns);
        if (capture != 0)
            capture_readback;
        if (resets == 0) begin
            read_counters(1'b1);
            compare_output_counters;
        end else begin
            $display("tb_top: counters not compared, a dp reset clears them");
        end
        if (quiet_resets != 0)
            quiet_domain_resets;
        check_read_training(1'b1);
        finish_run;
    end

    task automatic run_actions;
        integer k;
        reg [31:0] ring_level;
        begin
            for (k = 0; k < action_count; k = k + 1) begin
                if (action_name[k] == "sync") begin
                    sync_pulse(action_ns[k]);
                end else begin
                    wait_model(action_ns[k]);
                    if (action_name[k] == "ref_off")
                        ref_enable = 1'b0;
                    else if (action_name[k] == "ref_on")
                        ref_enable = 1'b1;
                    else if (action_name[k] == "bus_stall" || action_name[k] == "bus_ready") begin
                        board.hold = (action_name[k] == "bus_stall");
                        host.config_read(RING_LEVEL, ring_level);
                        $display("tb_top: %0s at %.1f us, RING_LEVEL %0d, HyperRAM %0d words written, %0d read",
                                 action_name[k], action_ns[k] / 1.0e3, ring_level, memory.words_write,
                                 memory.words_read);
                    end
                end
            end
        end
    endtask

    task automatic run_writes;
        integer k;
        begin
            for (k = 0; k < write_count; k = k + 1)
                if (write_ns[k] > 0.0) begin
                    wait_model(write_ns[k]);
                    host.config_write(write_address[k], write_data[k]);
                end
        end
    endtask

    task automatic wait_model(input real at_ns);
        real target;
        begin
            target = model_to_sim(at_ns * 1.0e3);
            if (target > $realtime)
                #(target - $realtime);
        end
    endtask

    // Bus quiet for a while after the last symbol
    task automatic wait_quiet(input real last_ns);
        begin
            wait_model(last_ns + 5.0e3);
            while ($realtime - board.last_word_ns < 40.0e3)
                #(1.0e3);
        end
    endtask

    function automatic integer tile_errors;
        tile_errors = tiles[0].spi.errors + tiles[1].spi.errors + tiles[2].spi.errors +
                      tiles[3].spi.errors + tiles[4].spi.errors + tiles[5].spi.errors +
                      tiles[6].spi.errors + tiles[7].spi.errors + tiles[8].spi.errors +
                      tiles[9].spi.errors + tiles[10].spi.errors + tiles[11].spi.errors +
                      tiles[12].spi.errors + tiles[13].spi.errors + tiles[14].spi.errors +
                      tiles[15].spi.errors;
    endfunction

    task automatic finish_run;
        begin
            close_trace;
            close_holdover;
`ifndef TB_NETLIST
            $display("tb_top: %0d mark stamps checked against the head of the link FIFO, %0d wrong",
                     stamps_checked, stamp_errors);
`endif
            singles.finish(failures);
            failures = failures + errors + memory.errors + board.errors + host.errors +
                       unknown_outputs + tile_errors() + stamp_errors;
            $display("tb_top: board %0d words, %0d rejects, %0d stall cycles; HyperRAM %0d reads, %0d writes",
                     board.words, board.rejects, board.stall_cycles, memory.reads, memory.writes);
            if (failures == 0) begin
                $display("tb_top: PASS %0s, %0d singles", scenario, singles.received);
                $finish;
            end else begin
                $display("tb_top: FAIL %0s, %0d errors", scenario, failures);
                stop_failed("mismatch");
            end
        end
    endtask

    // A coverage run ends a failed run with $finish, because Verilator
    // writes the coverage data only then. The FAIL line stays the verdict.
    task automatic stop_failed(input string reason);
        if (finish_on_fail != 0)
            $finish;
        else
            $fatal(1, reason);
    endtask

    // Time-outs
    initial begin
        #(limit_us * 1.0e3);
        $display("tb_top: FAIL time-out at %.1f us", $realtime / 1.0e3);
        stop_failed("time-out");
    end

endmodule
