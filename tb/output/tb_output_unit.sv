// -----------------------------------------------------------------------------
// tb_output_unit.sv  Self-checking testbench of output_unit
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_output_unit;

    // =========================================================================
    // Clocks
    // =========================================================================

    logic dp_clk    = 1'b0;
    logic bus_clk   = 1'b0;
    logic hr_clk    = 1'b0;
    logic hr_ck_clk = 1'b0;
    logic hr_rd_clk = 1'b0;

    always #4000  dp_clk  = !dp_clk;
    always #10000 bus_clk = !bus_clk;
    always #5000  hr_clk  = !hr_clk;
    always @(hr_clk) hr_ck_clk <= #2500 hr_clk;

    // hr_rd starts at 180 degrees and moves 1/48 of a period later on each
    // phase step, as PLL LR does. +rd_jitter_ps=N moves every edge by a
    // random amount of up to N ps either way, from its own seed
    // (+rd_seed=S), so that the sequence does not depend on the stimulus.
    real    rd_delay = 5000.0;
    int     rd_jitter_ps = 0;
    integer rd_seed = 1;

    initial begin
        if ($value$plusargs("rd_jitter_ps=%d", rd_jitter_ps)) ;
        if ($value$plusargs("rd_seed=%d", rd_seed)) ;
    end

    function automatic int rd_jitter();
        if (rd_jitter_ps == 0)
            return 0;
        return $random(rd_seed) % (rd_jitter_ps + 1);
    endfunction

    // Each edge is placed from a running edge time, which a step moves on,
    // so the clock never loses an edge at the step across a whole period.
    // The delay is rounded to whole picoseconds, because Verilator stops on
    // a blocking delay that starts at a fractional time.
    real rd_next = 10000.0;
    int  rd_wait;

    always begin
        rd_wait = int'(rd_next) + rd_jitter() - int'($realtime);
        #(rd_wait);
        hr_rd_clk = !hr_rd_clk;
        rd_next = rd_next + 5000.0;
    end

    logic dp_rst  = 1'b1;
    logic bus_rst = 1'b1;
    logic hr_rst  = 1'b1;

    // =========================================================================
    // Device under test
    // =========================================================================

    logic         cfg_wr = 1'b0;
    logic         cfg_rd = 1'b0;
    logic [23:0]  cfg_addr = 24'd0;
    logic [31:0]  cfg_wdata = 32'd0;
    wire  [31:0]  cfg_rdata;

    logic         single_valid = 1'b0;
    logic [63:0]  single_data = 64'd0;
    wire          single_ready;

    logic [15:0]  fifo_valid = 16'd0;
    logic [15:0]  fifo_ready = 16'hFFFF;
    logic [575:0] fifo_data = 576'd0;
    wire  [3:0]   capture_select;

    wire          bus_clk_out;
    wire  [15:0]  bus_data;
    wire          bus_valid;
    wire          bus_first;
    wire          bus_ready;
    wire          bus_reject;

    wire          hr_ck;
    wire          hr_ck_n;
    wire          hr_cs_n;
    wire          hr_reset_n;
    wire          hr_rwds;
    wire  [7:0]   hr_dq;
    wire          hr_rd_phase_step;
    wire          hr_rd_phase_late;

    output_unit dut (
        .dp_clk           (dp_clk),
        .dp_rst           (dp_rst),
        .bus_clk          (bus_clk),
        .bus_rst          (bus_rst),
        .hr_clk           (hr_clk),
        .hr_rst           (hr_rst),
        .hr_ck_clk        (hr_ck_clk),
        .hr_rd_clk        (hr_rd_clk),
        .hr_rd_phase_step (hr_rd_phase_step),
        .hr_rd_phase_late (hr_rd_phase_late),
        .cfg_wr           (cfg_wr),
        .cfg_rd           (cfg_rd),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .single_valid     (single_valid),
        .single_data      (single_data),
        .single_ready     (single_ready),
        .capture_select   (capture_select),
        .tap_pop          (fifo_valid[capture_select] && fifo_ready[capture_select]),
        .tap_word         (fifo_data[36*capture_select +: 36]),
        .bus_clk_out      (bus_clk_out),
        .bus_data         (bus_data),
        .bus_valid        (bus_valid),
        .bus_first        (bus_first),
        .bus_ready        (bus_ready),
        .bus_reject       (bus_reject),
        .hr_ck            (hr_ck),
        .hr_ck_n          (hr_ck_n),
        .hr_cs_n          (hr_cs_n),
        .hr_reset_n       (hr_reset_n),
        .hr_rwds          (hr_rwds),
        .hr_dq            (hr_dq)
    );

    always @(posedge hr_clk)
        if (hr_rd_phase_step) begin
            rd_delay = rd_delay + (hr_rd_phase_late ? 10000.0 / 48.0 : -10000.0 / 48.0);
            rd_next  = rd_next + (hr_rd_phase_late ? 10000.0 / 48.0 : -10000.0 / 48.0);
            if (rd_delay >= 10000.0)
                rd_delay = rd_delay - 10000.0;
            if (rd_delay < 0.0)
                rd_delay = rd_delay + 10000.0;
        end

    board_model board (
        .clk    (bus_clk_out),
        .data   (bus_data),
        .valid  (bus_valid),
        .first  (bus_first),
        .ready  (bus_ready),
        .reject (bus_reject)
    );

    hyperram_model memory (
        .ck      (hr_ck),
        .cs_n    (hr_cs_n),
        .reset_n (hr_reset_n),
        .rwds    (hr_rwds),
        .dq      (hr_dq)
    );

    // =========================================================================
    // Single source
    // =========================================================================

    int   next_seq;
    int   limit;
    int   gap_max;

    // Offers that reach the routing in the cycle after a staged single left
    // by bypass
    int   bypass_offers;
    logic bypass_last;
    initial bypass_offers = 0;

    always @(posedge dp_clk) begin
        if (bypass_last && dut.spill.single_valid)
            bypass_offers++;
        bypass_last <= dut.spill.take_bypass && dut.spill.stage_count == 1;
    end

    function automatic logic [63:0] make_single(int seq);
        logic [31:0] s = seq;
        return {s, (s ^ 32'h5A5A_0000) & 32'hFFFF_FFF8};
    endfunction

    longint accepted_at [1 << 16];

    // With period set, a single is offered every period cycles, and one
    // offer in eight slips by a cycle so that the phase drifts.
    int   period;
    int   period_count;

    always @(posedge dp_clk) begin
        int  seq;
        bit  due;
        seq = next_seq;
        if (single_valid && single_ready) begin
            seq = next_seq + 1;
            accepted_at[next_seq] = $time;
        end
        next_seq <= seq;
        if (period != 0) begin
            period_count = period_count + 1;
            due = period_count >= period;
            if (due)
                period_count = ($urandom_range(7) == 0) ? -1 : 0;
        end else begin
            due = gap_max == 0 || $urandom_range(gap_max) == 0;
        end
        if (!single_valid || single_ready) begin
            if (seq < limit && due) begin
                single_valid <= 1'b1;
                single_data  <= make_single(seq);
            end else begin
                single_valid <= 1'b0;
            end
        end
    end

    task automatic send_periodic(int count, int cycles);
        period = cycles;
        send(count, 0);
        period = 0;
    endtask

    task automatic send(int count, int gap);
        gap_max = gap;
        limit   = limit + count;
        wait (next_seq == limit);
        @(posedge dp_clk);
    endtask

    // =========================================================================
    // Configuration access
    // =========================================================================

    task automatic cfg_write(logic [23:0] address, logic [31:0] value);
        @(negedge dp_clk);
        cfg_wr    = 1'b1;
        cfg_addr  = address;
        cfg_wdata = value;
        @(negedge dp_clk);
        cfg_wr    = 1'b0;
    endtask

    // Strobes change on the falling edge, so they never race the rising edge
    // that samples them.
    logic [31:0] cfg_value;

    task automatic cfg_read(logic [23:0] address);
        @(negedge dp_clk);
        cfg_rd   = 1'b1;
        cfg_addr = address;
        @(negedge dp_clk);
        cfg_rd    = 1'b0;
        cfg_value = cfg_rdata;
    endtask

    // =========================================================================
    // Checks
    // =========================================================================

    int failures;
    int rule_errors;
    logic [31:0] capture_high;
    logic [31:0] capture_low;

    task automatic wait_drained(int limit_us);
        longint stop = $time + longint'(limit_us) * 1000000;
        logic [31:0] ring;
        logic [31:0] fifo;
        logic [31:0] status;
        do begin
            repeat (200) @(posedge dp_clk);
            cfg_read(24'h500012);
            ring = cfg_value;
            cfg_read(24'h500014);
            fifo = cfg_value;
            cfg_read(24'h500004);
            status = cfg_value;
        end while ((ring != 0 || fifo != 0 || status[3] || dut.live_level != 0)
                   && $time < stop);
        repeat (400) @(posedge dp_clk);
        if ($time >= stop) begin
            $display("FAIL: queues not drained after %0d us (ring %0d, FIFO %0d)",
                     limit_us, ring, fifo);
            failures++;
        end
    endtask

    task automatic check_all(int first_seq, int last_seq, int allowed_loss, string name);
        int missing = 0;
        for (int s = first_seq; s <= last_seq; s++)
            if (!board.seen[s])
                missing++;
        $display("%s: singles %0d..%0d, live %0d, backlog %0d, missing %0d (allowed %0d), rejects %0d, skid max %0d, board errors %0d, hr errors %0d",
                 name, first_seq, last_seq, board.accepted[0], board.accepted[1], missing,
                 allowed_loss, board.rejects, board.skid_max, board.errors, memory.errors);
        if (missing > allowed_loss || board.errors != 0 || memory.errors != 0)
            failures++;
    endtask

    // Live singles made while the backlog drains must not wait for it.
    task automatic check_live_latency(int first_seq, int last_seq, longint limit);
        longint worst = 0;
        int     live = 0;
        for (int s = first_seq; s <= last_seq; s++)
            if (board.live_at[s] != 0) begin
                live++;
                if (board.live_at[s] - accepted_at[s] > worst)
                    worst = board.live_at[s] - accepted_at[s];
            end
        $display("live latency during the drain: %0d singles, worst %0d ns", live, worst / 1000);
        if (worst > limit || live < (last_seq - first_seq) / 2) begin
            $display("FAIL: live singles waited behind the backlog");
            failures++;
        end
    endtask

    // An event counter read through the host port
    task automatic check_count(logic [23:0] address, int expected, string name);
        cfg_read(address);
        $display("%s: %0d, expected %0d", name, cfg_value, expected);
        if (cfg_value != expected) begin
            $display("FAIL: %s reads %0d, expected %0d", name, cfg_value, expected);
            failures++;
        end
    endtask

    // Read time-outs of the controller, counted as HR_ERRORS
    int read_timeouts = 0;

    always @(posedge hr_clk)
        if (dut.hyperram.read_timeout)
            read_timeouts++;

    // A stall into the ring, then one read-back burst without data
    task automatic one_read_timeout();
        board.hold_ready_low = 1'b1;
        send(4500, 0);
        board.hold_ready_low = 1'b0;
        wait (dut.spill.read_left != 0 && dut.hyperram.state == 3'd3);
        memory.mute_reads = 1'b1;
        wait (read_timeouts != 0);
        memory.mute_reads = 1'b0;
    endtask

    task automatic reset_dp(int cycles);
        @(negedge dp_clk);
        dp_rst = 1'b1;
        repeat (cycles) @(negedge dp_clk);
        dp_rst = 1'b0;
    endtask

    task automatic reset_bus(int cycles);
        @(negedge bus_clk);
        bus_rst = 1'b1;
        repeat (cycles) @(negedge bus_clk);
        bus_rst = 1'b0;
    endtask

    task automatic reset_hr(int cycles);
        @(negedge hr_clk);
        memory.cut_allowed = 1'b1;
        hr_rst = 1'b1;
        repeat (cycles) @(negedge hr_clk);
        hr_rst = 1'b0;
        @(negedge hr_clk);
        memory.cut_allowed = 1'b0;
    endtask

    // =========================================================================
    // Scenarios
    // =========================================================================

    string scenario;
    logic [31:0] value;
    int first;

    initial begin
        failures  = 0;
        rule_errors = 0;
        next_seq  = 0;
        limit     = 0;
        period    = 0;
        period_count = 0;
        gap_max   = 0;
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "basic";

        repeat (20) @(posedge bus_clk);
        dp_rst  <= 1'b0;
        bus_rst <= 1'b0;
        hr_rst  <= 1'b0;
        repeat (20) @(posedge bus_clk);


        // ---------------------------------------------------------------------
        if (scenario == "basic") begin
            send(3000, 40);
            wait_drained(200);
            check_all(0, next_seq - 1, 0, scenario);
            if (board.accepted[1] != 0) begin
                $display("FAIL: %0d backlog records without a stall", board.accepted[1]);
                failures++;
            end
        end

        // ---------------------------------------------------------------------
        // Stall past the FIFO into the ring, then live singles during the drain.
        else if (scenario == "stall") begin
            send(200, 40);
            board.hold_ready_low = 1'b1;
            send(4500, 0);
            cfg_read(24'h500013);
            value = cfg_value;
            $display("ring peak %0d records", value);
            if (value < 1000) begin
                $display("FAIL: the stall did not reach the ring");
                failures++;
            end
            board.hold_ready_low = 1'b0;
            first = next_seq + 20;
            send(1500, 40);
            wait_drained(2000);
            check_all(0, next_seq - 1, 0, scenario);
            check_live_latency(first, next_seq - 1, 2000000);
        end

        // ---------------------------------------------------------------------
        // One staged single, the FIFO at its room limit and the live queue
        // held full by rejects. A slot is freed, and a new single is offered
        // in exactly the cycle after the staged one leaves by bypass.
        else if (scenario == "bypass_end") begin
            board.hold_ready_low      = 1'b1;
            board.reject_live_percent = 100;
            for (int round = 0; round < 4; round++) begin
                int accepted;
                while (dut.spill.stage_count != 1 || single_valid || dut.entry_valid)
                    if (single_valid || dut.entry_valid)
                        @(posedge dp_clk);
                    else
                        send(1, 0);
                accepted = board.accepted[1];
                // The input stage of the unit delays an offer by one cycle, so
                // the single is offered in the cycle before the bypass, which
                // is known from list_free a cycle ahead of list_room.
                fork
                    begin
                        do @(negedge dp_clk);
                        while (!(dut.spill.list_free >= 12'd19 && !dut.spill.list_room
                                 && dut.spill.stage_count == 1 && dut.spill.ring_empty
                                 && !dut.spill.write_busy && !dut.spill.bypass_valid));
                        limit = limit + 1;
                    end
                    begin
                        board.hold_ready_low = 1'b0;
                        wait (board.accepted[1] > accepted && dut.spill.list_room);
                        board.hold_ready_low = 1'b1;
                    end
                join
                wait (next_seq == limit);
                repeat (200) @(posedge dp_clk);
            end
            board.reject_live_percent = 0;
            board.hold_ready_low      = 1'b0;
            wait_drained(2000);
            check_all(0, next_seq - 1, 0, scenario);
            $display("%0d of 4 offers in the cycle after a bypass", bypass_offers);
            if (bypass_offers < 4) begin
                $display("FAIL: the offers missed the bypass cycle");
                failures++;
            end
        end

        // ---------------------------------------------------------------------
        // Second stall while the ring drains, so new stalled singles append.
        else if (scenario == "second_stall") begin
            board.hold_ready_low = 1'b1;
            send(4000, 0);
            board.hold_ready_low = 1'b0;
            repeat (3000) @(posedge dp_clk);
            board.hold_ready_low = 1'b1;
            send(2500, 0);
            board.hold_ready_low = 1'b0;
            send(500, 40);
            wait_drained(2000);
            check_all(0, next_seq - 1, 0, scenario);
        end

        // ---------------------------------------------------------------------
        // A few staged singles with an empty ring, released while more come.
        else if (scenario == "bypass") begin
            board.hold_ready_low = 1'b1;
            send(16 + 2048 + 10, 0);
            board.hold_ready_low = 1'b0;
            send(300, 0);
            board.hold_ready_low = 1'b1;
            send(200, 0);
            board.hold_ready_low = 1'b0;
            wait_drained(1000);
            check_all(0, next_seq - 1, 0, scenario);
        end

        // ---------------------------------------------------------------------
        else if (scenario == "reject") begin
            board.reject_percent   = 10;
            board.stall_percent    = 5;
            board.stall_cycles_max = 40;
            send(3000, 30);
            board.hold_ready_low = 1'b1;
            send(3000, 0);
            board.hold_ready_low = 1'b0;
            send(1000, 30);
            wait_drained(3000);
            check_all(0, next_seq - 1, 0, scenario);
            if (board.rejects == 0) begin
                $display("FAIL: no reject was exercised");
                failures++;
            end
        end

        // ---------------------------------------------------------------------
        // hr resets during spill writes and during read-back.
        else if (scenario == "hr_reset") begin
            board.hold_ready_low = 1'b1;
            fork
                send(5000, 0);
                begin
                    wait (dut.spill.write_busy && dut.hyperram.state == 3'd2);
                    reset_hr(5);
                    wait (dut.spill.write_busy && dut.hyperram.state == 3'd2);
                    repeat ($urandom_range(60)) @(posedge hr_clk);
                    reset_hr(3);
                end
            join
            board.hold_ready_low = 1'b0;
            wait (dut.spill.read_left != 0 && dut.hyperram.state == 3'd3);
            repeat (10) @(posedge hr_clk);
            reset_hr(4);
            send(500, 40);
            wait_drained(3000);
            check_all(0, next_seq - 1, 0, scenario);
            cfg_read(24'h500017);
            value = cfg_value;
            $display("hr resets seen by dp %0d", value);
            if (value != 3) begin
                $display("FAIL: hr reset count %0d, expected 3", value);
                failures++;
            end
        end

        // ---------------------------------------------------------------------
        // Bus reset with records queued, and a single in the first cycle after.
        else if (scenario == "bus_reset") begin
            board.hold_ready_low = 1'b1;
            send(1000, 0);
            fork
                send(1000, 0);
                begin
                    repeat (100) @(posedge dp_clk);
                    reset_bus(4);
                    board.restart_order();
                    board.hold_ready_low = 1'b0;
                end
            join
            first = next_seq;
            send(1000, 40);
            wait_drained(1000);
            cfg_read(24'h500015);
            value = cfg_value;
            $display("bus reset drops %0d", value);
            check_all(0, next_seq - 1, value, scenario);
            check_all(1200, next_seq - 1, 0, "after bus reset");
        end

        // ---------------------------------------------------------------------
        // An odd number of rejects, then a bus reset alone with no traffic.
        // The reset is no event, so REJECTS keeps its count.
        else if (scenario == "reject_bus_reset") begin
            board.reject_percent = 10;
            send(400, 20);
            board.reject_percent = 0;
            wait_drained(1000);
            if (board.rejects % 2 == 0) begin
                board.reject_percent = 100;
                send(1, 0);
                wait (board.rejects % 2 == 1);
                board.reject_percent = 0;
                wait_drained(1000);
            end
            check_all(0, next_seq - 1, 0, scenario);
            check_count(24'h500016, board.rejects, "REJECTS before the bus reset");
            reset_bus(4);
            repeat (400) @(posedge dp_clk);
            check_count(24'h500016, board.rejects, "REJECTS after the bus reset");
            check_count(24'h500019, 0, "HR_ERRORS after the bus reset");
        end

        // ---------------------------------------------------------------------
        // One read burst without data, so one read time-out, then an hr reset
        // alone with no traffic. HR_ERRORS keeps its count.
        else if (scenario == "timeout_hr_reset") begin
            one_read_timeout();
            send(300, 40);
            wait_drained(3000);
            check_all(0, next_seq - 1, 0, scenario);
            if (read_timeouts % 2 == 0) begin
                $display("FAIL: %0d read time-outs, the check needs an odd number", read_timeouts);
                failures++;
            end
            check_count(24'h500019, read_timeouts, "HR_ERRORS before the hr reset");
            reset_hr(4);
            repeat (20) @(posedge hr_clk);
            wait (dut.hyperram.trained);
            repeat (400) @(posedge dp_clk);
            check_count(24'h500019, read_timeouts, "HR_ERRORS after the hr reset");
            check_count(24'h500016, board.rejects, "REJECTS after the hr reset");
        end

        // ---------------------------------------------------------------------
        // One reject and one read time-out, then a dp reset, which clears
        // both counters and the far sides with them. Neither may count again.
        else if (scenario == "events_dp_reset") begin
            board.reject_percent = 100;
            send(1, 0);
            wait (board.rejects == 1);
            board.reject_percent = 0;
            one_read_timeout();
            wait_drained(3000);
            check_all(0, next_seq - 1, 0, scenario);
            check_count(24'h500016, board.rejects, "REJECTS before the dp reset");
            check_count(24'h500019, read_timeouts, "HR_ERRORS before the dp reset");
            reset_dp(4);
            repeat (4000) @(posedge dp_clk);
            check_count(24'h500016, 0, "REJECTS after the dp reset");
            check_count(24'h500019, 0, "HR_ERRORS after the dp reset");
        end

        // ---------------------------------------------------------------------
        // Bus reset while the ring drains, so the emptied FIFO asks for read
        // bursts back to back.
        else if (scenario == "drain_reset") begin
            board.hold_ready_low = 1'b1;
            send(4000, 0);
            board.hold_ready_low = 1'b0;
            repeat (2000) @(posedge dp_clk);
            reset_bus(4);
            board.restart_order();
            send(500, 40);
            wait_drained(2000);
            cfg_read(24'h500015);
            value = cfg_value;
            $display("bus reset drops %0d", value);
            check_all(0, next_seq - 1, value, scenario);
        end

        // ---------------------------------------------------------------------
        // Rates swept around the bus rate with random stalls, so staging
        // empties and refills next to direct FIFO writes.
        else if (scenario == "random") begin
            board.stall_percent    = 3;
            board.stall_cycles_max = 60;
            board.reject_percent   = 3;
            for (int phase = 0; phase < 24; phase++)
                send(400, $urandom_range(12));
            board.stall_percent = 0;
            wait_drained(3000);
            check_all(0, next_seq - 1, 0, scenario);
        end

        // ---------------------------------------------------------------------
        else if (scenario == "dp_reset") begin
            board.hold_ready_low = 1'b1;
            send(3000, 0);
            reset_dp(4);
            board.restart_order();
            first = next_seq;
            board.hold_ready_low = 1'b0;
            send(2000, 40);
            wait_drained(1000);
            check_all(first, next_seq - 1, 0, scenario);
        end

        // ---------------------------------------------------------------------
        else if (scenario == "capture") begin
            run_capture();
        end

        else begin
            $display("FAIL: unknown scenario %s", scenario);
            failures++;
        end


        if (rule_errors != 0) begin
            $display("FAIL: %0d internal rule violations", rule_errors);
            failures++;
        end
        $display("shortest CS# high %0d ps", memory.shortest_high);

        // read phase training, RWDS during latency set by +rwds_latency
        $display("read phase: %0d clean phases of 24, run ends at %0d, RWDS %0s in latency",
                 dut.hyperram.best_length, dut.hyperram.best_end, memory.rwds_latency);
        if (!dut.hyperram.trained || dut.hyperram.train_failed) begin
            $display("FAIL: read phase training did not finish");
            failures++;
        end
        value = eye_margin();
        $display("read phase: samples at %0d and %0d ps, %0d ps clear of the invalid read data",
                 int'(rd_delay), int'(rd_delay + 5000.0) % 10000, int'(value));
        if (int'(value) < 1000) begin
            $display("FAIL: trained read phase less than 1 ns from a data change");
            failures++;
        end
        if (memory.errors != 0) begin
            $display("FAIL: %0d HyperRAM protocol errors, %0d CS# high times below tCSHI",
                     memory.errors, memory.short_highs);
            failures++;
        end
        if (failures == 0)
            $display("PASS %s", scenario);
        else
            $display("FAIL %s: %0d failures", scenario, failures);
        $finish;
    end

    // =========================================================================
    // Eye margin of the trained phase
    // =========================================================================

    // Read data change tCKD after each CK edge (hr_clk + 2.5 ns) and are
    // wrong for the settle time. The two sample points of hr_rd are compared
    // with both invalid windows on the 10 ns circle, less the jitter.
    function automatic int eye_margin();
        int sample [2];
        int start  [2];
        int margin;
        int past;
        int ahead;
        sample[0] = int'(rd_delay) % 10000;
        sample[1] = (sample[0] + 5000) % 10000;
        start[0]  = (2500 + memory.tckd_ps) % 10000;
        start[1]  = (7500 + memory.tckd_ps) % 10000;
        margin    = 10000;
        foreach (sample[s])
            foreach (start[w]) begin
                past   = (sample[s] - start[w] + 10000) % 10000;
                ahead  = (start[w] - sample[s] + 10000) % 10000;
                if (past <= memory.settle_ps)
                    margin = 0;
                else if (past - memory.settle_ps < margin)
                    margin = past - memory.settle_ps;
                if (ahead < margin)
                    margin = ahead;
            end
        return margin > rd_jitter_ps ? margin - rd_jitter_ps : 0;
    endfunction

    // =========================================================================
    // Capture scenario
    // =========================================================================

    task automatic run_capture();
        logic [31:0] words [$];
        int          frame_first [$];
        int          frame_length [$];
        logic [31:0] high;
        logic [31:0] low;
        logic [31:0] taken;
        int          frames;
        int          frame;
        int          word_total;
        int          frame_total;

        // The icarus run cannot take size() of a queue here, so the sizes are
        // counted alongside.
        word_total  = 0;
        frame_total = 0;

        // HyperRAM serves nothing until the read phase is trained.
        do begin
            repeat (100) @(posedge dp_clk);
            cfg_read(24'h500004);
        end while (!cfg_value[4]);

        cfg_write(24'h500000, 32'h31);
        for (int f = 0; f < 60; f++) begin
            int length = (f % 5 == 4) ? 2 : 16;
            frame_first.push_back(word_total);
            frame_length.push_back(length);
            frame_total++;
            for (int w = 0; w < length; w++) begin
                logic [31:0] payload = {f[7:0], w[7:0], 16'hC0DE};
                @(negedge dp_clk);
                fifo_valid[3] = 1'b1;
                fifo_data[3*36 +: 36] = {w == 0, w == length - 1, length == 2, 1'b0, payload};
                words.push_back(payload);
                word_total++;
            end
            @(negedge dp_clk);
            fifo_valid[3] = 1'b0;
            repeat ($urandom_range(60)) @(posedge dp_clk);
        end
        repeat (4000) @(posedge dp_clk);
        cfg_read(24'h500006);
        taken = cfg_value;
        cfg_read(24'h500005);
        value = cfg_value;
        $display("capture: frames taken %0d, records written %0d", taken, value);

        // walk the region: header, then pairs of words
        frames = 0;
        frame  = 0;
        for (int r = 0; r < int'(value); ) begin
            int length;
            cfg_write(24'h500001, r);
            wait_capture_read();
            high = capture_high;
            low  = capture_low;
            if (high[31:28] != 4'hA || high[27:24] != 4'd3) begin
                $display("FAIL: capture record %0d is not a header: %h%h", r, high, low);
                failures++;
                break;
            end
            frame  = frame + int'(high[15:0]);
            length = high[23] ? 2 : 16;
            if (r + length / 2 >= int'(value))
                break;
            if (frame >= frame_total || length != frame_length[frame]) begin
                $display("FAIL: capture header %0d does not match frame %0d", r, frame);
                failures++;
                break;
            end
            r++;
            for (int p = 0; p < length / 2; p++) begin
                cfg_write(24'h500001, r);
                wait_capture_read();
                high = capture_high;
                low  = capture_low;
                if (high != words[frame_first[frame] + 2*p]
                    || low != words[frame_first[frame] + 2*p + 1]) begin
                    $display("FAIL: capture record %0d %h%h, frame %0d pair %0d", r, high, low,
                             frame, p);
                    failures++;
                end
                r++;
            end
            frame++;
            frames++;
        end
        $display("capture: %0d frames compared", frames);
        if (frames < 30) begin
            $display("FAIL: too few frames compared");
            failures++;
        end
    endtask

    task automatic wait_capture_read();
        logic [31:0] status;
        int tries = 0;
        do begin
            cfg_read(24'h500004);
            status = cfg_value;
            tries++;
        end while (!status[0] && tries < 1000);
        if (!status[0]) begin
            $display("FAIL: capture read did not complete");
            failures++;
        end
        cfg_read(24'h500002);
        capture_high = cfg_value;
        cfg_read(24'h500003);
        capture_low = cfg_value;
    endtask

    // =========================================================================
    // Internal rules
    // =========================================================================


    // The live-first choice and the single FIFO write port are checked inside
    // the unit, because a bus-side view cannot tell a tie from a late record.

    always @(posedge bus_clk)
        if (!bus_rst && dut.sender.start_back && dut.sender.live_ready) begin
            if (rule_errors < 5)
                $display("rule: backlog record started with a live record ready at %0t", $time);
            rule_errors++;
        end

    always @(posedge dp_clk)
        if (!dp_rst && (int'(dut.spill.bypass_valid) + int'(dut.spill.back_valid)
                        + int'(dut.spill.route_list)) > 1) begin
            if (rule_errors < 5)
                $display("rule: two writers on the list-mode FIFO port at %0t", $time);
            rule_errors++;
        end

    // =========================================================================
    // Unknown control outputs
    // =========================================================================

    // Control outputs must be known from the first edge after reset. Only the
    // four-state simulator can see an unknown, and it must see none.
    bit out_of_reset;
    initial out_of_reset = 1'b0;
    always @(negedge dp_rst) out_of_reset = 1'b1;

    always @(posedge dp_clk)
        if (out_of_reset && ((^{single_ready, cfg_rdata, bus_valid, bus_first,
                                 hr_cs_n, hr_ck, hr_reset_n}) === 1'bx)) begin
            if (rule_errors < 5)
                $display("rule: unknown control output at %0t", $time);
            rule_errors++;
        end

    // =========================================================================
    // Watchdog
    // =========================================================================

    initial begin
        #(100ms);
        $display("FAIL %s: watchdog", scenario);
        $finish;
    end

endmodule
