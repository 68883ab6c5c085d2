// -----------------------------------------------------------------------------
// tb_event_builder_reset.v  Four-state check of outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_event_builder_reset;

    reg             clk = 1'b0;
    reg             rst_next = 1'b1;
    reg             rst = 1'b1;
    reg             cfg_rd = 1'b0;
    reg  [23:0]     cfg_addr = 24'h200003;
    reg  [15:0]     hit_wr = 16'd0;
    reg  [1727:0]   hit_wdata = 1728'd0;
    wire [31:0]     cfg_rdata;
    wire [15:0]     hit_room;
    wire [3:0]      key_valid;
    wire [103:0]    key_beat;
    wire            head_valid;
    wire [114:0]    head_data;
    integer         cycle;
    integer         errors = 0;

    always #4 clk = !clk;

    event_builder dut (
        .clk        (clk),
        .rst        (rst),
        .room_rst_next ({4{rst_next}}),
        .cfg_wr     (1'b0),
        .cfg_rd     (cfg_rd),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (32'd0),
        .cfg_rdata  (cfg_rdata),
        .rx_aligned (16'hFFFF),
        .epoch_valid(1'b1),
        .hit_wr     (hit_wr),
        .hit_wdata  (hit_wdata),
        .hit_room   (hit_room),
        .key_valid  (key_valid),
        .key_beat   (key_beat),
        .key_ready  (4'hF),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_ready (1'b1)
    );

    // Tile 0 sends a mark, one hit and a later mark, so one event goes
    // through every stage and closes on the silence flush.
    task send_word(input [107:0] word);
        begin
            @(negedge clk);
            hit_wr[0] = 1'b1;
            hit_wdata[107:0] = word;
            @(negedge clk);
            hit_wr[0] = 1'b0;
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_next = 1'b0;
        @(negedge clk);
        rst = 1'b0;
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            if (^{hit_room, key_valid, head_valid, cfg_rdata} === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR cycle %0d: unknown output %b %b %b %h", cycle, hit_room,
                             key_valid, head_valid, cfg_rdata);
            end
            if (key_valid[0] && ^key_beat[25:0] === 1'bx)
                errors = errors + 1;
            if (head_valid && ^head_data === 1'bx)
                errors = errors + 1;
        end
        if (errors != 0) begin
            $display("FAIL %0d unknown outputs", errors);
            $finish_and_return(1);
        end
        $display("PASS");
        $finish;
    end

    initial begin
        repeat (20) @(negedge clk);
        send_word({1'b1, 1'b0, 4'd0, 28'd1000, 74'd0});
        repeat (10) @(negedge clk);
        send_word({1'b0, 1'b0, 4'd0, 28'd1010, 16'hFFFF, 20'd500, 24'd900, 14'd0});
        hit_wr[0] = 1'b1;
        hit_wdata[107:0] = {24'd300, 72'd1024, 12'd0};
        @(negedge clk);
        hit_wdata[107:0] = {6{18'd2048}};
        @(negedge clk);
        hit_wdata[107:0] = {6{18'd4096}};
        @(negedge clk);
        hit_wr[0] = 1'b0;
        repeat (10) @(negedge clk);
        send_word({1'b1, 1'b0, 4'd0, 28'd1200, 74'd0});
        repeat (2000) @(negedge clk);
        cfg_rd = 1'b1;
        @(negedge clk);
        cfg_rd = 1'b0;
        if (cfg_rdata !== 32'd1) begin
            $display("ERROR events built %h, want 1", cfg_rdata);
            errors = errors + 1;
        end
    end

endmodule
