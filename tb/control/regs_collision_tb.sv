// -----------------------------------------------------------------------------
// regs_collision_tb.sv  Register RAM collisions of control_regs
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module regs_collision_tb;

    // =========================================================================
    // Clock and device under test
    // =========================================================================
    logic clk = 1'b0;
    always #20 clk = ~clk;

    logic        rst = 1'b1;
    logic [7:0]  host_count = 8'd0;
    logic        host_write = 1'b0;
    logic [23:0] host_addr  = 24'd0;
    logic [31:0] host_wdata = 32'd0;
    wire  [7:0]  response_count;
    wire  [31:0] response_rdata;
    wire         response_error;

    wire         bridge_request;
    wire         bridge_write;
    wire  [23:0] bridge_addr;
    wire  [31:0] bridge_wdata;
    logic        bridge_ack   = 1'b0;
    logic        bridge_ready = 1'b1;

    logic        spi_rx_write = 1'b0;
    logic [3:0]  spi_rx_tile  = 4'd0;
    logic [31:0] spi_rx_word  = 32'd0;

    wire  [15:0] spi_start;
    wire  [31:0] spi_tx_data;
    wire         force_local;
    wire  [7:0]  soft_reset;

    control_regs dut (
        .clk            (clk),
        .rst            (rst),
        .host_count     (host_count),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .response_count (response_count),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .bridge_request (bridge_request),
        .bridge_write   (bridge_write),
        .bridge_addr    (bridge_addr),
        .bridge_wdata   (bridge_wdata),
        .bridge_ack     (bridge_ack),
        .bridge_ready   (bridge_ready),
        .bridge_rdata   ({8'hB0, bridge_addr}),
        .spi_start      (spi_start),
        .spi_tx_data    (spi_tx_data),
        .spi_rx_write   (spi_rx_write),
        .spi_rx_tile    (spi_rx_tile),
        .spi_rx_word    (spi_rx_word),
        .spi_busy       (16'd0),
        .spi_done       (16'd0),
        .spi_overrun    (16'd0),
        .ref_present    (1'b1),
        .epoch_valid    (1'b1),
        .dcsc_sel       (1'b0),
        .link_pll_rst   (1'b0),
        .link_pll_lock  (2'b11),
        .force_local    (force_local),
        .soft_reset     (soft_reset)
    );

    // =========================================================================
    // Checks
    // =========================================================================
    int errors = 0;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            if (errors <= 20)
                $display("%t FAIL %s", $realtime, what);
        end
    endtask

    // =========================================================================
    // dp side of the bridge
    // =========================================================================
    // Four-phase handshake. With answer low the access times out. A slow dp
    // raises ready only as the engine's wait for it runs out.
    bit  answer = 1'b1;
    int  ack_delay = 3;
    int  request_age = 0;

    always @(posedge clk) begin
        request_age <= bridge_request ? request_age + 1 : 0;
        if (!bridge_request)
            bridge_ack <= 1'b0;
        else if (answer && request_age >= ack_delay)
            bridge_ack <= 1'b1;
    end

    task automatic ready_after(input int cycles);
        repeat (cycles) @(negedge clk);
        bridge_ready = 1'b1;
    endtask

    // =========================================================================
    // Host side
    // =========================================================================
    function automatic logic [7:0] gray_next(input logic [7:0] gray);
        logic [7:0] binary;
        binary[7] = gray[7];
        for (int i = 6; i >= 0; i--)
            binary[i] = binary[i+1] ^ gray[i];
        binary = binary + 8'd1;
        return binary ^ (binary >> 1);
    endfunction

    int cycle = 0;
    int last_issue = -1000;
    int spacing = 33;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Request points at the host port are at least 33.45 host_sck periods
    // apart (a read cut after its request point and the shortest host_cs_n
    // gap), which reg_clk samples at least 33 cycles apart. The payload is
    // held from one request point to the next, as the host SPI slave holds
    // it.
    task automatic wait_spacing;
        while (cycle - last_issue < spacing)
            @(negedge clk);
    endtask

    task automatic issue(input bit write, input logic [23:0] address, input logic [31:0] data);
        @(negedge clk);
        wait_spacing();
        host_write = write;
        host_addr  = address;
        host_wdata = data;
        host_count = gray_next(host_count);
        last_issue = cycle;
        spacing    = 33;
    endtask

    task automatic wait_response(input logic [7:0] count, output logic [31:0] data, output bit error);
        int waited = 0;
        while (response_count !== count && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        check(response_count === count, $sformatf("no response to request %02h", count));
        data  = response_rdata;
        error = response_error;
    endtask

    // Served requests and counted events of the reference
    int served = 0;
    int tdc_writes = 0;
    int bridge_errors = 0;

    task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                          output logic [31:0] value);
        bit error;
        issue(write, address, data);
        wait_response(host_count, value, error);
        served++;
    endtask

    task automatic expect_word(input logic [23:0] address, input logic [31:0] want, input string what);
        logic [31:0] value;
        access(1'b0, address, 32'd0, value);
        check(value === want, $sformatf("%s: read %0d (%08h), expected %0d (%08h)", what, value, value, want, want));
    endtask

    task automatic expect_counts(input string what);
        expect_word(24'h000008, tdc_writes, {what, ", TDC_WRITES"});
        expect_word(24'h000006, bridge_errors, {what, ", BRIDGE_ERRORS"});
        expect_word(24'h00000D, served, {what, ", REQUESTS"});
    endtask

    // A table write at the bridge, with a received word of tile 3 landing
    // rx_at cycles after its request point when rx_at is not negative. A
    // write is counted only when the bridge reports it done.
    task automatic slow_table_write(input logic [23:0] address, input int ready_delay, input bit timeout,
                                    input int rx_at, input logic [31:0] word);
        logic [7:0]  count;
        logic [31:0] value;
        bit          error;
        answer       = !timeout;
        ack_delay    = 9;
        bridge_ready = 1'b0;
        issue(1'b1, address, 32'd1);
        count = host_count;
        fork
            ready_after(ready_delay);
            if (rx_at >= 0) begin
                repeat (rx_at) @(negedge clk);
                rx_write(4'd3, word);
            end
        join_none
        wait_response(count, value, error);
        served++;
        if (error)
            bridge_errors++;
        else
            tdc_writes++;
        answer    = 1'b1;
        ack_delay = 3;
    endtask

    task automatic rx_write(input logic [3:0] tile, input logic [31:0] word);
        @(negedge clk);
        spi_rx_write = 1'b1;
        spi_rx_tile  = tile;
        spi_rx_word  = word;
        @(negedge clk);
        spi_rx_write = 1'b0;
    endtask

    // =========================================================================
    // Meetings seen
    // =========================================================================
    localparam logic [1:0] F_ADD   = 2'd2;
    localparam logic [1:0] F_WRITE = 2'd3;

    int  fold_meets_take = 0;
    int  fold_meets_rx   = 0;
    int  rx_meets_take   = 0;

    wire [4:0] host_word  = host_addr[23:20] == 4'h7 ? {1'b1, host_addr[7:4]} : {1'b0, host_addr[3:0]};
    wire       take_cycle = !rst && dut.host_turn;

    always @(posedge clk) begin
        if (take_cycle && (dut.fold_state == F_WRITE || dut.fold_state == F_ADD))
            fold_meets_take <= fold_meets_take + 1;
        if (!rst && spi_rx_write && dut.fold_state == F_WRITE)
            fold_meets_rx <= fold_meets_rx + 1;
        if (take_cycle && spi_rx_write && {1'b1, spi_rx_tile} == host_word)
            rx_meets_take <= rx_meets_take + 1;
    end

    // =========================================================================
    // Sequence
    // =========================================================================
    logic [31:0] value;
    logic [31:0] word_before;
    logic [31:0] word_old;
    logic [31:0] word_new;
    logic [31:0] rx_word;
    bit          error;
    int          served_before;
    int          trial = 0;
    int          count_misses = 0;
    string       how;
    int          takes_seen;
    int          rx_seen;

    initial begin
        $timeformat(-9, 0, " ns", 12);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        expect_counts("after reset");

        // ------------------------------------------------------------------
        // Counter read meeting the fold of the request before it
        // ------------------------------------------------------------------
        // A bridge access whose dp becomes ready late and then times out or
        // answers late raises two counts, and their fold ends just before the
        // next request point can be taken. An RX word that lands in the
        // fold's write cycle holds the fold for one cycle more. The REQUESTS
        // read must return the count of every request served before it, and
        // never a word of another counter.
        for (int kind = 0; kind < 2; kind++)
            for (int ready_delay = 8; ready_delay <= 12; ready_delay++)
                for (int rx_at = 23; rx_at <= 37; rx_at++)
                    for (int gap = 33; gap <= 34; gap++) begin
                        trial++;
                        slow_table_write(24'h100000 + 24'(ready_delay), ready_delay, kind == 0,
                                         rx_at == 23 ? -1 : rx_at, 32'hA400_0000 + 32'(trial));
                        served_before = served;
                        how = kind == 0 ? "time-out" : "late answer";
                        spacing = gap;
                        access(1'b0, 24'h00000D, 32'd0, value);
                        wait fork;
                        if (value != served_before && value != served_before - 1)
                            check(1'b0, $sformatf("REQUESTS read %0d cycles after a table write (%s, ready after %0d, RX at %0d) returned %0d, no count of REQUESTS near %0d",
                                                  gap, how, ready_delay, rx_at,
                                                  value, served_before));
                        else if (value != served_before) begin
                            count_misses++;
                            check(1'b0, $sformatf("REQUESTS read %0d cycles after a table write (%s, ready after %0d, RX at %0d) returned %0d, %0d requests served before it",
                                                  gap, how, ready_delay, rx_at,
                                                  value, served_before));
                        end
                    end
        expect_counts("after reads across the fold");
        check(fold_meets_take != 0, "no counter read met the fold's add or write cycle");
        takes_seen = fold_meets_take;
        rx_seen    = fold_meets_rx;

        // ------------------------------------------------------------------
        // Fold write meeting a host write and an RX write
        // ------------------------------------------------------------------
        // The write to SCRATCH is taken at the shortest spacing after a slow
        // access, and the received word of tile 3 lands in every cycle
        // around the fold. Every count stays exact, and SCRATCH and RX hold
        // the new words.
        for (int ready_delay = 8; ready_delay <= 12; ready_delay++)
            for (int gap = 33; gap <= 34; gap++)
                for (int rx_at = 24; rx_at <= 37; rx_at++) begin
                    trial++;
                    rx_word = 32'hA300_0000 + 32'(trial);
                    slow_table_write(24'h100400 + 24'(rx_at), ready_delay, 1'b1, rx_at, rx_word);
                    spacing = gap;
                    access(1'b1, 24'h000003, 32'h5C00_0000 + 32'(trial), value);
                    wait fork;
                    expect_word(24'h700031, rx_word,
                                $sformatf("RX of tile 3 written %0d cycles after a request point", rx_at));
                    expect_word(24'h000003, 32'h5C00_0000 + 32'(trial), $sformatf("SCRATCH after gap %0d", gap));
                end
        expect_counts("after host and RX writes across the fold");
        check(fold_meets_take != takes_seen, "no host write met the fold's add or write cycle");
        check(fold_meets_rx != rx_seen, "no RX write met the fold's write cycle");

        // ------------------------------------------------------------------
        // RX read meeting the RX write of its own tile
        // ------------------------------------------------------------------
        // The read returns the old or the new word. After a reg reset the old
        // word is zero, and the word from before the reset must not appear.
        for (int after_reset = 0; after_reset < 2; after_reset++) begin
            for (int rx_at = 0; rx_at <= 5; rx_at++) begin
                word_old = 32'hD000_0000 + 32'(after_reset * 16 + rx_at);
                word_new = 32'hE000_0000 + 32'(after_reset * 16 + rx_at);
                rx_write(4'd9, word_old);
                expect_word(24'h700091, word_old, "RX of tile 9 written");
                word_before = word_old;
                if (after_reset) begin
                    @(negedge clk) rst = 1'b1;
                    repeat (4) @(negedge clk);
                    rst = 1'b0;
                    served = 0;
                    tdc_writes = 0;
                    bridge_errors = 0;
                    word_before = 32'd0;
                end
                @(negedge clk);
                wait_spacing();
                fork
                    issue(1'b0, 24'h700091, 32'd0);
                    begin
                        repeat (rx_at) @(negedge clk);
                        rx_write(4'd9, word_new);
                    end
                join
                wait_response(host_count, value, error);
                served++;
                check(!error && (value === word_before || value === word_new),
                      $sformatf("RX read meeting its RX write, offset %0d%s: %08h, expected %08h or %08h",
                                rx_at, after_reset ? ", after a reg reset" : "", value, word_before, word_new));
                expect_word(24'h700091, word_new, "RX of tile 9 after the meeting");
            end
        end
        expect_counts("after RX reads");

        // ------------------------------------------------------------------
        // Done
        // ------------------------------------------------------------------
        $display("%t meetings: %0d counter reads and %0d host writes in the fold's add or write cycle, %0d RX writes in its write cycle, %0d RX writes on a taken word",
                 $realtime, takes_seen, fold_meets_take - takes_seen, fold_meets_rx, rx_meets_take);
        $display("%t REQUESTS reads without the last request's count: %0d", $realtime, count_misses);
        check(rx_meets_take != 0, "no RX write met the take of its own word");
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED with %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("TEST FAILED: time-out");
        $finish;
    end

endmodule
