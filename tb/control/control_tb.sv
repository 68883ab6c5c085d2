// -----------------------------------------------------------------------------
// control_tb.sv  Self-checking testbench of the control unit
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module control_tb;

    // =========================================================================
    // Clocks and resets
    // =========================================================================
    logic dp_clk  = 1'b0;
    logic reg_clk = 1'b0;
    logic ref_clk = 1'b0;
    logic ref_run = 1'b1;
    real  ref_half = 5.0005;

    logic dp_run = 1'b1;

    // Every clock is a little off its nominal rate, so their phases drift
    always #4.0 if (dp_run || dp_clk) dp_clk = ~dp_clk;
    always #20.002 reg_clk = ~reg_clk;

    // Reference, stoppable
    always begin
        #(ref_half);
        if (ref_run)
            ref_clk = ~ref_clk;
    end

    logic tb_dp_rst  = 1'b1;
    logic tb_reg_rst = 1'b1;
    logic dp_rst;
    logic reg_rst;
    logic [7:0] soft_reset;

    // Soft resets enter each domain as the top level would, through two flops
    logic [1:0] dp_soft  = 2'b00;
    logic [1:0] reg_soft = 2'b00;

    always @(posedge dp_clk)  dp_soft  <= {dp_soft[0],  soft_reset[0]};
    always @(posedge reg_clk) reg_soft <= {reg_soft[0], soft_reset[3]};

    assign dp_rst  = tb_dp_rst  | dp_soft[1];
    assign reg_rst = tb_reg_rst | reg_soft[1];

    // =========================================================================
    // Device under test
    // =========================================================================
    logic        host_sck  = 1'b0;
    logic        host_cs_n = 1'b1;
    logic        host_mosi = 1'b0;
    wire         host_miso;
    logic        sync_p    = 1'b0;
    logic [1:0]  link_pll_lock = 2'b11;

    wire  [15:0] tile_spi_sck;
    wire  [15:0] tile_spi_cs_n;
    wire  [15:0] tile_spi_mosi;
    wire  [15:0] tile_spi_miso;

    wire         cfg_wr;
    wire         cfg_rd;
    wire  [23:0] cfg_addr;
    wire  [31:0] cfg_wdata;
    wire  [31:0] cfg_rdata;
    wire         epoch_valid;
    wire  [31:0] ref_phase;
    wire         sync_seen;
    wire  [31:0] sync_jump;
    wire         sync_known;
    reg          epoch_dropped = 1'b0;
    reg          epoch_raised  = 1'b0;

    always @(negedge epoch_valid)
        epoch_dropped = 1'b1;
    always @(posedge epoch_valid)
        epoch_raised = 1'b1;
    wire         dcsc_sel;
    wire         link_pll_rst;

    control dut (
        .host_sck      (host_sck),
        .host_cs_n     (host_cs_n),
        .host_mosi     (host_mosi),
        .host_miso     (host_miso),
        .reg_clk       (reg_clk),
        .reg_rst       (reg_rst),
        .soft_reset    (soft_reset),
        .link_pll_lock (link_pll_lock),
        .tile_spi_sck  (tile_spi_sck),
        .tile_spi_cs_n (tile_spi_cs_n),
        .tile_spi_mosi (tile_spi_mosi),
        .tile_spi_miso (tile_spi_miso),
        .dp_clk        (dp_clk),
        .dp_rst        (dp_rst),
        .cfg_wr        (cfg_wr),
        .cfg_rd        (cfg_rd),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .epoch_valid   (epoch_valid),
        .ref_phase     (ref_phase),
        .sync_seen     (sync_seen),
        .sync_jump     (sync_jump),
        .sync_known    (sync_known),
        .dcsc_sel      (dcsc_sel),
        .link_pll_rst  (link_pll_rst),
        .ref_clk       (ref_clk),
        .sync_p        (sync_p)
    );

    // =========================================================================
    // Dummy dp unit at 0x2
    // =========================================================================
    // Four settings at 0x200000 (reset to 0x1000 + n) and a 16-entry table at
    // 0x410000 that no reset clears. It counts its writes since the last dp reset.
    logic [31:0] dummy_setting [0:3];
    logic [31:0] dummy_table   [0:15];
    logic [31:0] dummy_rdata;
    int          dummy_writes;

    // The top level registers the bus once on the way to the units and once
    // on the way back, and so does this testbench.
    logic        unit_wr, unit_rd;
    logic [23:0] unit_addr;
    logic [31:0] unit_wdata;
    logic [31:0] returned_rdata;

    assign cfg_rdata = returned_rdata;

    always @(posedge dp_clk) begin
        unit_wr        <= dp_rst ? 1'b0 : cfg_wr;
        unit_rd        <= dp_rst ? 1'b0 : cfg_rd;
        unit_addr      <= cfg_addr;
        unit_wdata     <= cfg_wdata;
        returned_rdata <= dummy_rdata;
    end

    always @(posedge dp_clk) begin
        dummy_rdata <= 32'd0;
        if (dp_rst) begin
            for (int i = 0; i < 4; i++)
                dummy_setting[i] <= 32'h1000 + i;
            dummy_writes <= 0;
        end else begin
            if (unit_wr && unit_addr[23:2] == 22'h080000) begin
                dummy_setting[unit_addr[1:0]] <= unit_wdata;
                dummy_writes <= dummy_writes + 1;
            end
            if (unit_wr && unit_addr[23:4] == 20'h41000) begin
                dummy_table[unit_addr[3:0]] <= unit_wdata;
                dummy_writes <= dummy_writes + 1;
            end
            if (unit_rd && unit_addr[23:2] == 22'h080000)
                dummy_rdata <= dummy_setting[unit_addr[1:0]];
            if (unit_rd && unit_addr[23:4] == 20'h41000)
                dummy_rdata <= dummy_table[unit_addr[3:0]];
        end
    end

    // =========================================================================
    // Tile SPI slaves
    // =========================================================================
    // Mode 0 slaves: MISO changes on the falling edge, MOSI is taken on the
    // rising edge. Each returns its reply word and keeps the word it received.
    logic [31:0] tile_reply    [0:15];
    logic [31:0] tile_received [0:15];
    logic [31:0] tile_out      [0:15];
    int          tile_bits     [0:15];

    function automatic bit near(input real value, input real nominal);
        return value > nominal - 1.0 && value < nominal + 1.0;
    endfunction

    // Pin timing of tile 5
    real cs_fall = 0.0;
    real sck_rise_first = 0.0;
    real mosi_change = 0.0;
    real sck_fall_last = 0.0;
    real mosi_setup_worst = 1.0e9;
    real mosi_hold_worst = 1.0e9;
    real sck_rise_last = 0.0;

    always @(negedge tile_spi_cs_n[5]) begin
        cs_fall = $realtime;
        sck_rise_first = 0.0;
    end
    always @(tile_spi_mosi[5]) begin
        mosi_change = $realtime;
        if (!tile_spi_cs_n[5] && sck_rise_last > 0.0 && $realtime - sck_rise_last < mosi_hold_worst)
            mosi_hold_worst = $realtime - sck_rise_last;
    end
    always @(posedge tile_spi_sck[5]) begin
        if (sck_rise_first == 0.0)
            sck_rise_first = $realtime;
        sck_rise_last = $realtime;
        if ($realtime - mosi_change < mosi_setup_worst)
            mosi_setup_worst = $realtime - mosi_change;
    end
    always @(negedge tile_spi_sck[5])
        sck_fall_last = $realtime;
    always @(posedge tile_spi_cs_n[5]) begin
        if (cs_fall > 0.0) begin
            check(near(sck_rise_first - cs_fall, 240.0), $sformatf("CS_n to SCK %0.0f ns", sck_rise_first - cs_fall));
            check(near($realtime - sck_fall_last, 160.0), $sformatf("SCK to CS_n %0.0f ns", $realtime - sck_fall_last));
            check(near($realtime - cs_fall, 5440.0), $sformatf("transfer %0.0f ns", $realtime - cs_fall));
            check(mosi_setup_worst >= 80.0, $sformatf("MOSI setup %0.0f ns", mosi_setup_worst));
            check(mosi_hold_worst >= 80.0, $sformatf("MOSI hold %0.0f ns", mosi_hold_worst));
        end
    end

    genvar g;
    generate
        for (g = 0; g < 16; g++) begin : slave
            always @(negedge tile_spi_cs_n[g]) begin
                tile_out[g]  = tile_reply[g];
                tile_bits[g] = 0;
            end
            always @(posedge tile_spi_sck[g]) begin
                if (!tile_spi_cs_n[g]) begin
                    tile_received[g] = {tile_received[g][30:0], tile_spi_mosi[g]};
                    tile_bits[g]     = tile_bits[g] + 1;
                end
            end
            always @(negedge tile_spi_sck[g]) begin
                if (!tile_spi_cs_n[g])
                    tile_out[g] = {tile_out[g][30:0], 1'b0};
            end
            assign #30 tile_spi_miso[g] = tile_spi_cs_n[g] ? 1'b0 : tile_out[g][31];
        end
    endgenerate

    // =========================================================================
    // Checks
    // =========================================================================
    int errors = 0;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            $display("%t FAIL %s", $realtime, what);
        end
    endtask

    // Icarus 13 reports a concatenation as unknown under $isunknown even when
    // every bit is known, so the bits are reduced instead
    function automatic bit has_unknown(input logic [255:0] value);
        return (^value) === 1'bx;
    endfunction

    // The DCSC may switch only while both link PLLs are held in reset
    always @(dcsc_sel) begin
        if ($realtime > 0 && !link_pll_rst)
            check(1'b0, "dcsc_sel changed while link_pll_rst was low");
    end

    // REF_PRESENT is a flip-flop that must equal the RUN_REF decode
    int ref_present_checked = 0;

    always @(posedge dp_clk) begin
        if ($realtime > 0 && dut.monitor.ref_present !== (dut.monitor.state == 3'd3))
            check(1'b0, $sformatf("ref_present %b in monitor state %0d", dut.monitor.ref_present,
                                  dut.monitor.state));
        if (dut.monitor.ref_present === 1'b1)
            ref_present_checked++;
    end

    // ref_phase has no reset, and must stay known from the end of the first
    // dp reset through every later reset, clock stop and loss
    bit dp_started     = 1'b0;
    int unknown_phases = 0;

    always @(negedge dp_clk) begin
        if (!tb_dp_rst)
            dp_started = 1'b1;
        if (dp_started && $isunknown(ref_phase)) begin
            if (unknown_phases == 0)
                check(1'b0, $sformatf("ref_phase unknown: %h", ref_phase));
            unknown_phases++;
        end
    end

    // =========================================================================
    // Sync jump
    // =========================================================================
    // N is taken between the ref_clk edges that sample the rise of two sync
    // pulses. The count of the first pulse began at configuration, so it is
    // not known.
    int   ref_periods   = 0;
    int   rise_period   = -1;
    logic sync_sampled  = 1'b0;
    int   pulse_periods [$];
    bit   pulse_known   [$];
    real  pulse_time    [$];

    always @(posedge ref_clk) begin
        ref_periods++;
        if (sync_p && !sync_sampled) begin
            pulse_known.push_back(rise_period >= 0);
            pulse_periods.push_back(ref_periods - rise_period);
            pulse_time.push_back($realtime);
            rise_period = ref_periods;
        end
        sync_sampled = sync_p;
    end

    // Every pulse must give exactly one sync_seen cycle, two cycles after
    // the monitor sees its toggle change, in every state and in reset. The
    // toggle changes two reference periods after the sampling edge and
    // takes up to three dp cycles through its synchronizer, which bounds
    // the latency seen from outside.
    int    syncs_seen     = 0;
    int    syncs_known    = 0;
    int    syncs_in_reset = 0;
    int    last_periods   = 0;
    int    unknown_syncs  = 0;
    int    periods;
    bit    known;
    real   latency;
    real   latency_worst  = 0.0;
    logic  sync_seen_last = 1'b0;
    logic [1:0] toggle_seen_at = 2'b00;
    string periods_seen   = "";

    always @(negedge dp_clk) begin
        if (dp_started && has_unknown({sync_seen, sync_known})) begin
            if (unknown_syncs == 0)
                check(1'b0, $sformatf("sync_seen %b sync_known %b unknown", sync_seen, sync_known));
            unknown_syncs++;
        end
        if (dp_started && sync_seen !== toggle_seen_at[1])
            check(1'b0, $sformatf("sync_seen %b, toggle change seen two cycles before %b",
                                  sync_seen, toggle_seen_at[1]));
        toggle_seen_at = {toggle_seen_at[0], dut.monitor.sync_pulse};

        if (sync_seen === 1'b1 && sync_seen_last === 1'b1) begin
            check(1'b0, "sync_seen longer than one cycle");
        end else if (sync_seen === 1'b1 && pulse_periods.size() == 0) begin
            check(1'b0, "sync_seen without a sync pulse");
        end else if (sync_seen === 1'b1) begin
            periods = pulse_periods.pop_front();
            known   = pulse_known.pop_front();
            latency = $realtime - pulse_time.pop_front();
            if (latency > latency_worst)
                latency_worst = latency;
            check(latency <= 4.0 * ref_half + 6 * 8.0,
                  $sformatf("sync_seen %0.0f ns after the sampled rise", latency));
            check(sync_known === known, $sformatf("sync_known %b, expected %b", sync_known, known));
            if (known) begin
                check(sync_jump === 32'd0 - 32'd80 * periods,
                      $sformatf("sync_jump %08h after %0d periods, expected %08h", sync_jump, periods,
                                32'd0 - 32'd80 * periods));
                periods_seen = {periods_seen, $sformatf(" %0d", periods)};
                syncs_known++;
            end
            last_periods = known ? periods : -1;
            syncs_seen++;
            if (dp_rst)
                syncs_in_reset++;
        end
        sync_seen_last = sync_seen;
    end

    // cfg strobes are single cycles and never issued from reset
    logic cfg_wr_last = 1'b0;
    logic cfg_rd_last = 1'b0;
    logic dp_rst_last = 1'b1;

    always @(posedge dp_clk) begin
        cfg_wr_last <= cfg_wr;
        cfg_rd_last <= cfg_rd;
        dp_rst_last <= dp_rst;
        if ($realtime > 100.0 && (cfg_wr === 1'bx || cfg_rd === 1'bx))
            check(1'b0, "cfg strobe unknown");
        if ((cfg_wr && cfg_wr_last) || (cfg_rd && cfg_rd_last))
            check(1'b0, "cfg strobe longer than a cycle");
        if (dp_rst_last && (cfg_wr || cfg_rd))
            check(1'b0, "cfg strobe during dp reset");
    end

    // DCSC sequence lengths in dp cycles, taken from the monitor state so
    // that a switch or a release one cycle early or late is caught. The
    // switch waits 64 cycles in HOLD, a release after a switch comes 1024
    // cycles after HOLD was entered, and a release after a dp reset 1024
    // cycles after SETTLE is entered.
    localparam int HOLD_STATE   = 1;
    localparam int SETTLE_STATE = 2;

    int   dp_edge          = 0;
    int   hold_edge        = -1;
    int   settle_edge      = -1;
    int   select_edge      = -1;
    int   state_seen       = 0;
    logic select_seen      = 1'b0;
    bit   settle_from_hold = 1'b0;
    int   holds_checked    = 0;
    int   releases_checked = 0;

    always @(posedge dp_clk) begin
        dp_edge++;
        if (dcsc_sel !== select_seen)
            select_edge = dp_edge;
        if (dp_rst) begin
            hold_edge   = -1;
            settle_edge = -1;
        end else if (dut.monitor.state != state_seen) begin
            if (dut.monitor.state == HOLD_STATE)
                hold_edge = dp_edge;
            if (dut.monitor.state == SETTLE_STATE) begin
                if (state_seen == HOLD_STATE && hold_edge >= 0) begin
                    check(dp_edge - hold_edge == 64 && select_edge == dp_edge,
                          $sformatf("HOLD lasted %0d dp cycles, dcsc_sel changed %0d cycles after it ended",
                                    dp_edge - hold_edge, select_edge - dp_edge));
                    holds_checked++;
                end
                settle_from_hold = state_seen == HOLD_STATE;
                settle_edge      = dp_edge;
            end
            if (state_seen == SETTLE_STATE && settle_edge >= 0) begin
                if (!settle_from_hold) begin
                    check(dp_edge - settle_edge == 1024,
                          $sformatf("PLL release %0d dp cycles after SETTLE from START", dp_edge - settle_edge));
                    releases_checked++;
                end else begin
                    check(dp_edge - hold_edge == 1024,
                          $sformatf("PLL reset held %0d dp cycles at a switch", dp_edge - hold_edge));
                    releases_checked++;
                end
            end
        end
        state_seen  = dut.monitor.state;
        select_seen = dcsc_sel;
    end

    // The request engine must finish well inside the 33 host_sck periods
    // that separate two request ends at 25 MHz
    int engine_cycles = 0;
    int engine_worst  = 0;

    always @(posedge reg_clk) begin
        if (reg_rst || dut.regs.state == 3'd0) begin
            engine_cycles <= 0;
        end else begin
            engine_cycles <= engine_cycles + 1;
            if (engine_cycles + 1 > engine_worst)
                engine_worst <= engine_cycles + 1;
        end
    end

    // =========================================================================
    // Host SPI model
    // =========================================================================
    real sck_half = 20.0;

    localparam logic [7:0] WRITE = 8'h02;
    localparam logic [7:0] READ  = 8'h0B;

    task automatic spi_frame(input logic [7:0] command, input logic [23:0] address,
                             input logic [31:0] data, input int bits,
                             output logic [39:0] received);
        logic [63:0] out;
        out = {command, address, data};
        received = 40'd0;
        host_cs_n = 1'b0;
        #(sck_half);
        for (int i = 0; i < bits; i++) begin
            host_mosi = (i < 64) ? out[63 - i] : 1'b0;
            #(sck_half);
            host_sck = 1'b1;
            if (i >= 64)
                received = {received[38:0], host_miso};
            #(sck_half);
            host_sck = 1'b0;
        end
        #(sck_half);
        host_cs_n = 1'b1;
        host_mosi = 1'b0;
        #(2 * sck_half);
    endtask

    task automatic host_write(input logic [23:0] address, input logic [31:0] data);
        logic [39:0] unused;
        spi_frame(WRITE, address, data, 64, unused);
        // The next frame needs more than a bridge round trip anyway
        #400;
    endtask

    task automatic host_read(input logic [23:0] address, output logic [31:0] data,
                             output logic [7:0] status);
        logic [39:0] received;
        spi_frame(READ, address, 32'd0, 104, received);
        data   = received[39:8];
        status = received[7:0];
    endtask

    task automatic expect_read(input logic [23:0] address, input logic [31:0] value,
                               input string what);
        logic [31:0] data;
        logic [7:0]  status;
        host_read(address, data, status);
        check(status == 8'hA1, $sformatf("%s: status %02h", what, status));
        check(data == value, $sformatf("%s: read %08h, expected %08h", what, data, value));
    endtask

    // =========================================================================
    // Table write counters
    // =========================================================================
    // TDC, gain, weight, crystal map and crystal gain writes, at 0x8 to 0xC
    logic [31:0] counts      [0:4];
    logic [31:0] counts_read [0:4];
    logic [31:0] requests;

    task automatic read_table_counts;
        logic [31:0] value;
        logic [7:0]  read_status;
        for (int k = 0; k < 5; k++) begin
            host_read(24'h000008 + k, value, read_status);
            check(read_status == 8'hA1, $sformatf("counter %0d status %02h", k, read_status));
            counts_read[k] = value;
        end
    endtask

    task automatic check_table_counts(input int raised, input string what);
        read_table_counts();
        for (int k = 0; k < 5; k++) begin
            check(counts_read[k] == counts[k] + (k == raised ? 32'd1 : 32'd0),
                  $sformatf("%s: counter %0d went from %0d to %0d", what, k, counts[k], counts_read[k]));
            counts[k] = counts_read[k];
        end
    endtask

    task automatic write_and_count(input logic [23:0] address, input int raised);
        host_write(address, 32'h0000_0001);
        check_table_counts(raised, $sformatf("write to %06h", address));
    endtask

    // =========================================================================
    // Reference helpers
    // =========================================================================
    task automatic sync_pulse;
        @(posedge ref_clk);
        #1 sync_p = 1'b1;
        repeat (3) @(posedge ref_clk);
        #1 sync_p = 1'b0;
    endtask

    // The rise is sampled exactly the given number of periods after the last
    task automatic sync_pulse_after(input int count);
        if (ref_periods >= rise_period + count - 1)
            check(1'b0, $sformatf("sync pulse %0d periods after the last is already late", count));
        do begin
            @(posedge ref_clk);
            #1;
        end while (ref_periods < rise_period + count - 1);
        sync_p = 1'b1;
        repeat (3) @(posedge ref_clk);
        #1 sync_p = 1'b0;
        wait_dp(12);
        check(last_periods == count, $sformatf("sync pulse %0d periods after the last gave N %0d",
                                               count, last_periods));
    endtask

    task automatic wait_dp(input int cycles);
        repeat (cycles) @(posedge dp_clk);
    endtask

    task automatic wait_state(input int state, input real limit_ns, input string what);
        real start;
        start = $realtime;
        while (dut.monitor.state != state && $realtime - start < limit_ns)
            @(posedge dp_clk);
        check(dut.monitor.state == state, what);
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================
    logic [31:0] data;
    logic [7:0]  status;
    logic [39:0] frame;
    real         stamp;
    int          writes;

    localparam int START     = 0;
    localparam int RUN_REF   = 3;
    localparam int RUN_LOCAL = 4;

    // A half period of zero stops the reference during the reset. With
    // reset_back, a second dp reset comes once the reference is back in band,
    // so that the first window after it returns to ref_clk with the epoch lost.
    task automatic lost_in_reset(input real half, input bit reset_back);
        int cycles;
        check(epoch_valid && dut.monitor.state == RUN_REF, "epoch valid on ref_clk before the reset");
        epoch_dropped = 1'b0;
        @(posedge dp_clk) tb_dp_rst <= 1'b1;
        repeat (16) @(posedge dp_clk);
        if (half == 0.0)
            ref_run = 1'b0;
        else
            ref_half = half;
        repeat (16) @(posedge dp_clk);
        tb_dp_rst <= 1'b0;

        cycles = 0;
        @(negedge dp_clk);
        while (dut.monitor.state == START && epoch_valid && cycles < 2 * 256) begin
            cycles++;
            @(negedge dp_clk);
        end
        $display("%t first window after the dp reset left START after %0d cycles", $realtime, cycles);
        check(dut.monitor.state == HOLD_STATE && !epoch_valid && cycles >= 256 && cycles <= 258,
              $sformatf("first window after the reset: state %0d, epoch %b, %0d cycles",
                        dut.monitor.state, epoch_valid, cycles));
        check(epoch_dropped, "epoch cleared by the first window");

        ref_run  = 1'b1;
        ref_half = 5.0005;
        wait_state(RUN_LOCAL, 20000.0, "on loc_100 after a loss in reset");
        epoch_raised = 1'b0;
        if (reset_back) begin
            #5000;
            @(posedge dp_clk) tb_dp_rst <= 1'b1;
            repeat (4) @(posedge dp_clk);
            tb_dp_rst <= 1'b0;
            wait_state(RUN_REF, 20000.0, "first window after a dp reset on loc_100 picks ref_clk");
        end else begin
            wait_state(RUN_REF, 60000.0, "reference back after a loss in reset");
        end
        check(!epoch_valid && !epoch_raised, "epoch invalid after the return until a sync pulse");
        sync_pulse();
        wait_dp(12);
        check(epoch_valid, "epoch valid at the first sync pulse after the return");
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 12);
        for (int t = 0; t < 16; t++) begin
            tile_reply[t]    = 32'hC0DE_0000 + t * 32'h0101;
            tile_received[t] = 32'd0;
            tile_out[t]      = 32'd0;
        end

        // Power-up: first window decides the input, then the PLLs are released
        #200;
        @(posedge reg_clk) tb_reg_rst <= 1'b0;
        @(posedge dp_clk)  tb_dp_rst  <= 1'b0;
        stamp = $realtime;
        check(!has_unknown({host_miso, soft_reset, tile_spi_sck, tile_spi_cs_n, tile_spi_mosi,
                           cfg_wr, cfg_rd, cfg_addr, cfg_wdata, epoch_valid, ref_phase, sync_seen, sync_jump,
                           sync_known, dcsc_sel, link_pll_rst}),
              "outputs known after reset");
        check(link_pll_rst === 1'b1 && dcsc_sel === 1'b0, "PLLs held on ref_clk after dp reset");
        check(epoch_valid === 1'b1, "epoch valid from configuration through the first dp reset");
        wait_state(RUN_REF, 20000.0, "reference accepted after start");
        check(!link_pll_rst && !dcsc_sel, "PLLs released on ref_clk");
        check(!epoch_dropped, "epoch kept by the first window on a good reference");
        $display("%t PLL release %0.0f ns after dp reset", $realtime, $realtime - stamp);

        // ------------------------------------------------------------------
        // Host SPI and global registers
        // ------------------------------------------------------------------
        expect_read(24'h000000, 32'h4250_4554, "identification");
        expect_read(24'h000001, 32'h0001_0000, "version");
        host_write(24'h000003, 32'hDEAD_BEEF);
        expect_read(24'h000003, 32'hDEAD_BEEF, "scratch");
        expect_read(24'h000005, 32'h0000_0067, "status with reference present and epoch kept");

        // Unknown command and a short frame do nothing
        spi_frame(8'h55, 24'h000003, 32'h1234_5678, 64, frame);
        spi_frame(WRITE, 24'h000003, 32'h1234_5678, 63, frame);
        expect_read(24'h000003, 32'hDEAD_BEEF, "scratch after bad frames");

        // Slow host clock
        sck_half = 500.0;
        host_write(24'h000003, 32'h0BAD_CAFE);
        expect_read(24'h000003, 32'h0BAD_CAFE, "scratch at 1 MHz");
        sck_half = 20.0;

        // ------------------------------------------------------------------
        // Bridge to a dp unit
        // ------------------------------------------------------------------
        expect_read(24'h200002, 32'h0000_1002, "dp setting reset value");
        host_write(24'h200001, 32'hA5A5_0001);
        expect_read(24'h200001, 32'hA5A5_0001, "dp setting written");
        check(dummy_writes == 1, "one dp write");
        expect_read(24'h500000, 32'h0000_0000, "unaddressed dp read");
        host_write(24'h410003, 32'h0000_0ABC);
        host_write(24'h410004, 32'h0000_0DEF);
        expect_read(24'h410003, 32'h0000_0ABC, "table entry");
        expect_read(24'h00000B, 32'd2, "crystal map write counter");
        expect_read(24'h000008, 32'd0, "TDC table write counter");
        expect_read(24'h000006, 32'd0, "no bridge errors");

        // Table write counters decode their own ranges only
        host_write(24'h1F0005, 32'd1);
        host_write(24'h1F07FF, 32'd1);
        host_write(24'h120808, 32'd1);
        host_write(24'h120810, 32'd1);
        host_write(24'h1F1000, 32'd1);
        host_write(24'h30017F, 32'd1);
        host_write(24'h300180, 32'd1);
        host_write(24'h420FFF, 32'd1);
        host_write(24'h421000, 32'd1);
        expect_read(24'h000008, 32'd2, "TDC table writes");
        expect_read(24'h000009, 32'd1, "gain writes");
        expect_read(24'h00000A, 32'd1, "weight writes");
        expect_read(24'h00000C, 32'd1, "crystal gain writes");
        expect_read(24'h00000B, 32'd2, "crystal map writes unchanged");
        host_read(24'h00000D, data, status);
        check(data == 32'd32, $sformatf("requests served: %0d", data));

        // Each table write raises its own counter by exactly one, at both
        // ends of its range, and a write just outside every range raises none
        read_table_counts();
        for (int k = 0; k < 5; k++)
            counts[k] = counts_read[k];
        write_and_count(24'h100000, 0);
        write_and_count(24'h1A07FF, 0);
        write_and_count(24'h100800, 1);
        write_and_count(24'h1F080F, 1);
        write_and_count(24'h300100, 2);
        write_and_count(24'h30017F, 2);
        write_and_count(24'h410000, 3);
        write_and_count(24'h413FFF, 3);
        write_and_count(24'h420000, 4);
        write_and_count(24'h420FFF, 4);
        write_and_count(24'h100810, -1);
        write_and_count(24'h3000FF, -1);
        write_and_count(24'h40FFFF, -1);
        write_and_count(24'h414000, -1);
        write_and_count(24'h41FFFF, -1);

        // A read of a table address is no write
        host_read(24'h100001, data, status);
        check_table_counts(-1, "table read");

        // Three TDC writes back to back, then the counters at once
        host_read(24'h00000D, data, status);
        requests = data;
        spi_frame(WRITE, 24'h100010, 32'd1, 64, frame);
        spi_frame(WRITE, 24'h100011, 32'd1, 64, frame);
        spi_frame(WRITE, 24'h100012, 32'd1, 64, frame);
        spi_frame(READ, 24'h000008, 32'd0, 104, frame);
        check(frame == {counts[0] + 32'd3, 8'hA1},
              $sformatf("TDC writes after three back-to-back writes: %010h, expected %08h",
                        frame, counts[0] + 32'd3));
        host_read(24'h00000D, data, status);
        check(data == requests + 32'd5,
              $sformatf("requests served went from %0d to %0d, expected +5", requests, data));
        counts[0] = counts[0] + 32'd3;
        check_table_counts(-1, "back-to-back TDC writes");

        // Back-to-back frames with the shortest gap
        spi_frame(WRITE, 24'h200002, 32'h0000_B2B0, 64, frame);
        spi_frame(READ, 24'h200002, 32'd0, 104, frame);
        check(frame == {32'h0000_B2B0, 8'hA1}, $sformatf("back-to-back read %010h", frame));
        spi_frame(WRITE, 24'h000003, 32'h0000_B2B1, 64, frame);
        spi_frame(WRITE, 24'h200002, 32'h0000_B2B2, 64, frame);
        spi_frame(READ, 24'h000003, 32'd0, 104, frame);
        check(frame == {32'h0000_B2B1, 8'hA1}, $sformatf("back-to-back scratch %010h", frame));
        expect_read(24'h200002, 32'h0000_B2B2, "back-to-back dp write");

        // dp_clk stopped: the request times out with the error bit
        wait_dp(1);
        dp_run = 1'b0;
        host_read(24'h200002, data, status);
        check(status == 8'hA3 && data == 32'd0, $sformatf("read with dp_clk stopped: %02h %08h", status, data));
        expect_read(24'h000007, 32'd2, "last status timed out");
        expect_read(24'h000006, 32'd1, "timeout counted");
        dp_run = 1'b1;
        #200;
        expect_read(24'h200002, 32'h0000_B2B2, "dp read after dp_clk restarts");

        // ------------------------------------------------------------------
        // Epoch
        // ------------------------------------------------------------------
        expect_read(24'h000105, 32'd0, "no sync pulse yet");
        sync_pulse();
        wait_dp(8);
        check(epoch_valid, "epoch valid at the first sync pulse");
        check(syncs_seen == 1 && syncs_known == 0, "first sync pulse after configuration passed with N unknown");
        expect_read(24'h000105, 32'd1, "one sync pulse");

        // N of pulses a known number of periods apart
        sync_pulse_after(1000);
        sync_pulse_after(20);
        sync_pulse_after(4099);
        sync_pulse_after(70001);
        sync_pulse_after(37);
        check(syncs_seen == 6 && syncs_known == 5, $sformatf("%0d sync pulses seen, %0d with N known",
                                                             syncs_seen, syncs_known));
        expect_read(24'h000105, 32'd6, "six sync pulses");
        expect_read(24'h000005, 32'h0000_0067, "status with epoch valid");
        expect_read(24'h000100, 32'h0000_0033, "monitor state on ref_clk");
        host_read(24'h000101, data, status);
        check(status == 8'hA1 && (data == 32'd51 || data == 32'd52), $sformatf("window count %0d", data));

        // ------------------------------------------------------------------
        // Tile SPI
        // ------------------------------------------------------------------
        host_write(24'h700050, 32'hA5A5_1234);
        host_write(24'h7000F0, 32'h8000_0001);
        data = 32'd1;
        for (int i = 0; i < 40 && data != 32'd0; i++)
            host_read(24'h700100, data, status);
        check(data == 32'd0, "tile SPI transfers finish");
        check(tile_received[5] == 32'hA5A5_1234, $sformatf("tile 5 received %08h", tile_received[5]));
        check(tile_received[15] == 32'h8000_0001, "tile 15 received");
        check(tile_bits[5] == 32, "tile 5 got 32 clocks");
        expect_read(24'h700051, 32'hC0DE_0505, "tile 5 reply");
        expect_read(24'h7000F1, 32'hC0DE_0F0F, "tile 15 reply");
        expect_read(24'h700052, 32'd2, "tile 5 done");
        expect_read(24'h700041, 32'd0, "tile 4 untouched");
        check(tile_spi_cs_n == 16'hFFFF && tile_spi_sck == 16'h0000, "tile SPI idle levels");

        // A second start while busy is dropped and flagged
        host_write(24'h700020, 32'h1111_1111);
        host_write(24'h700020, 32'h2222_2222);
        expect_read(24'h700022, 32'd5, "tile 2 overrun while busy");
        #8000;
        check(tile_received[2] == 32'h1111_1111, "tile 2 kept the first word");

        // ------------------------------------------------------------------
        // dp reset
        // ------------------------------------------------------------------
        // Held in reset: the bridge refuses within its wait and never hangs.
        // A sync pulse still passes, because the tiles restart their counts.
        tb_dp_rst = 1'b1;
        sync_pulse();
        wait_dp(12);
        check(syncs_in_reset == 1, "sync pulse passed during a dp reset");
        host_write(24'h200000, 32'h0000_BAD0);
        expect_read(24'h000007, 32'd1, "last status refused");
        expect_read(24'h000006, 32'd2, "refusal counted");
        host_read(24'h200000, data, status);
        check(status == 8'hA3 && data == 32'd0, $sformatf("read in dp reset: %02h %08h", status, data));

        // Released while the access waits: it lands as soon as dp is ready
        fork
            spi_frame(WRITE, 24'h200003, 32'h0000_5EED, 64, frame);
            begin
                wait (dut.regs.state == 3'd3);
                @(posedge dp_clk) tb_dp_rst <= 1'b0;
            end
        join
        #400;
        expect_read(24'h200003, 32'h0000_5EED, "write just after dp reset");
        check(dummy_writes == 1, "exactly one dp write after reset");

        // Reset in the middle of a write: no replay once the reset ends
        writes = 0;
        for (int trial = 0; trial < 6; trial++) begin
            fork
                host_write(24'h200000, 32'hFEED_0000 + trial);
                begin
                    wait (dut.bridge_request === 1'b1);
                    repeat (trial) @(posedge dp_clk);
                    @(posedge dp_clk) tb_dp_rst <= 1'b1;
                    repeat (3) @(posedge dp_clk);
                    @(posedge dp_clk) tb_dp_rst <= 1'b0;
                end
            join
            #2000;
            check(dummy_writes == 0, $sformatf("write replayed after dp reset, trial %0d", trial));
            expect_read(24'h200000, 32'h0000_1000, "setting back at reset value");
        end

        // Reset in the middle of a read: error or data, never a hang
        for (int trial = 0; trial < 6; trial++) begin
            fork
                host_read(24'h200002, data, status);
                begin
                    wait (dut.bridge_request === 1'b1);
                    repeat (trial) @(posedge dp_clk);
                    @(posedge dp_clk) tb_dp_rst <= 1'b1;
                    repeat (2) @(posedge dp_clk);
                    @(posedge dp_clk) tb_dp_rst <= 1'b0;
                end
            join
            check(status == 8'hA3 || (status == 8'hA1 && data == 32'h0000_1002),
                  $sformatf("read across dp reset, trial %0d: %02h %08h", trial, status, data));
        end
        expect_read(24'h200002, 32'h0000_1002, "read after dp resets");

        // ------------------------------------------------------------------
        // reg reset
        // ------------------------------------------------------------------
        // A frame that ends during the reset is dropped, the next one is served
        host_write(24'h000003, 32'h0000_0001);
        fork
            spi_frame(WRITE, 24'h000003, 32'h0000_0002, 64, frame);
            begin
                #(2 * sck_half * 60);
                @(posedge reg_clk) tb_reg_rst <= 1'b1;
                repeat (8) @(posedge reg_clk);
                tb_reg_rst <= 1'b0;
            end
        join
        #1000;
        expect_read(24'h000003, 32'h0000_0000, "scratch cleared, dropped write");

        // The first reg cycle after the reset takes the request
        host_write(24'h200001, 32'h0000_0077);
        @(posedge reg_clk) tb_reg_rst <= 1'b1;
        fork
            spi_frame(WRITE, 24'h000003, 32'h0000_0003, 64, frame);
            begin
                wait (dut.regs.host_seen != dut.regs.serving);
                @(negedge reg_clk) tb_reg_rst = 1'b0;
            end
        join
        #1000;
        expect_read(24'h000003, 32'h0000_0003, "write in the first cycle after reg reset");
        expect_read(24'h200001, 32'h0000_0077, "dp write before reg reset kept");

        // A read that is pending across the reset reports not done
        fork
            host_read(24'h000000, data, status);
            begin
                wait (dut.regs.host_seen != dut.regs.serving);
                tb_reg_rst = 1'b1;
                #1500;
                @(posedge reg_clk) tb_reg_rst <= 1'b0;
            end
        join
        check(status == 8'hA0 && data == 32'd0, $sformatf("read across reg reset: %02h %08h", status, data));
        expect_read(24'h000000, 32'h4250_4554, "read after reg reset");

        // Soft reset of dp from the register and an access right after
        writes = dummy_writes;
        check(!epoch_dropped, "epoch kept through every dp reset on a good reference");
        host_write(24'h000004, 32'h0000_0001);
        #1000;
        check(soft_reset == 8'd0, "soft reset request ends");
        expect_read(24'h200001, 32'h0000_1001, "dp setting reset by soft reset");
        check(!epoch_dropped, "soft dp reset keeps the epoch");

        // Soft reset of reg from the register
        host_write(24'h000003, 32'h0000_0042);
        host_write(24'h000004, 32'h0000_0008);
        #1000;
        expect_read(24'h000003, 32'h0000_0000, "scratch cleared by reg soft reset");

        // ------------------------------------------------------------------
        // Reference loss and return
        // ------------------------------------------------------------------
        wait_state(RUN_REF, 20000.0, "reference back after soft dp reset");
        check(epoch_valid && !epoch_dropped, "epoch kept through a dp reset on a good reference");
        sync_pulse();
        wait_dp(8);
        check(epoch_valid, "epoch valid again");

        ref_run = 1'b0;
        stamp = $realtime;
        wait (link_pll_rst === 1'b1);
        $display("%t loss detected after %0.0f ns", $realtime, $realtime - stamp);
        check($realtime - stamp < 500.0, "stopped reference caught within 500 ns");
        check(!epoch_valid, "epoch cleared at loss");
        wait_state(RUN_LOCAL, 20000.0, "switched to loc_100");
        check(dcsc_sel && !link_pll_rst, "PLLs released on loc_100");
        expect_read(24'h000005, 32'h0000_0069, "status while lost");
        expect_read(24'h000103, 32'd1, "one loss counted");

        // Return: sixteen good windows, then the switch back
        #20000;
        ref_run = 1'b1;
        stamp = $realtime;
        #20000;
        sync_pulse();
        wait_dp(8);
        check(!epoch_valid, "sync pulse before return does not set the epoch");
        wait (link_pll_rst === 1'b1);
        $display("%t return declared after %0.0f ns", $realtime, $realtime - stamp);
        check($realtime - stamp > 32768.0, "return waits sixteen windows");
        wait_state(RUN_REF, 20000.0, "switched back to ref_clk");
        check(!dcsc_sel && !epoch_valid, "back on ref_clk, epoch still invalid");
        sync_pulse();
        wait_dp(8);
        check(epoch_valid, "epoch valid at the first sync pulse after return");
        expect_read(24'h000104, 32'd1, "one return counted");

        // Reference out of range: 70 MHz is lost, no stall involved
        ref_half = 7.14;
        wait_state(RUN_LOCAL, 20000.0, "70 MHz reference declared lost");
        ref_half = 5.0005;
        wait_state(RUN_REF, 60000.0, "100 MHz reference back");

        // Forced local: a loss while the reference is fine
        host_write(24'h000002, 32'd1);
        wait_state(RUN_LOCAL, 20000.0, "forced onto loc_100");
        #50000;
        check(dut.monitor.state == RUN_LOCAL, "stays on loc_100 while forced");
        host_write(24'h000002, 32'd0);
        wait_state(RUN_REF, 60000.0, "back on ref_clk after force");

        // dp reset with the reference stopped: the first window picks loc_100,
        // and the epoch stays invalid until a sync pulse after the return
        ref_run = 1'b0;
        wait_state(RUN_LOCAL, 20000.0, "reference stopped again");
        check(!epoch_valid, "epoch invalid before a dp reset on loc_100");
        epoch_raised = 1'b0;
        @(posedge dp_clk) tb_dp_rst <= 1'b1;
        repeat (4) @(posedge dp_clk);
        tb_dp_rst <= 1'b0;
        wait_dp(2);
        check(dut.monitor.state == START && link_pll_rst, "restart held in reset");
        wait_state(RUN_LOCAL, 20000.0, "first window picks loc_100");
        check(dcsc_sel && !link_pll_rst, "released on loc_100 after a dp reset");
        ref_run = 1'b1;
        #10000;
        host_read(24'h000102, data, status);
        check(status == 8'hA1 && data >= 32'd3 && data <= 32'd5, $sformatf("good windows %0d", data));
        sync_pulse();
        wait_dp(12);
        check(!epoch_valid, "sync pulse on loc_100 after a dp reset does not set the epoch");
        wait_state(RUN_REF, 60000.0, "reference back after a dp reset on loc_100");
        check(!epoch_valid && !epoch_raised, "epoch invalid across a dp reset and the return");
        sync_pulse();
        wait_dp(12);
        check(epoch_valid, "epoch valid at the first sync pulse after the return");

        // Reference lost during a dp reset, by a stop and by 85 MHz (inside
        // the loss band, outside the return band). The epoch holds through
        // the reset and falls as the first window leaves START.
        lost_in_reset(0.0, 1'b0);
        lost_in_reset(500.0 / 85.0, 1'b1);

        // ------------------------------------------------------------------
        // Done
        // ------------------------------------------------------------------
        #1000;
        $display("%t worst request engine time %0d reg cycles", $realtime, engine_worst);
        $display("%t %0d HOLD lengths and %0d PLL releases after a dp reset checked",
                 $realtime, holds_checked, releases_checked);
        check(holds_checked >= 4 && releases_checked >= 3, "DCSC sequence lengths checked");
        check(ref_present_checked > 0, "ref_present seen set in RUN_REF");
        check(engine_worst <= 24, "request engine time");
        $display("%t %0d sync pulses seen, %0d in dp reset, latency at most %0.0f ns, N checked:%s",
                 $realtime, syncs_seen, syncs_in_reset, latency_worst, periods_seen);
        check(pulse_periods.size() == 0, $sformatf("%0d sync pulses never reached dp", pulse_periods.size()));
        check(syncs_known >= 8, "sync jumps checked");
        $display("%t %0d dp cycles with ref_phase unknown", $realtime, unknown_phases);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED with %0d errors", errors);
        $finish;
    end

    // Nothing may hang
    initial begin
        #3_000_000;
        $display("TEST FAILED: time-out");
        $finish;
    end

endmodule
