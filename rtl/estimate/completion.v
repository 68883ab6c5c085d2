// -----------------------------------------------------------------------------
// completion.v  Event-order join and list-mode single format
// -----------------------------------------------------------------------------

module completion (
    input  wire           clk,
    input  wire           rst,

    input  wire           cfg_wr,
    input  wire           cfg_rd,
    input  wire [23:0]    cfg_addr,
    input  wire [31:0]    cfg_wdata,
    output reg  [31:0]    cfg_rdata,

    input  wire [3:0]     res_valid,
    input  wire [67:0]    res_data,
    output wire [3:0]     res_ready,

    input  wire           info_valid,
    input  wire [52:0]    info_data,
    output wire           info_ready,

    output reg            single_valid,
    output reg  [63:0]    single_data,
    input  wire           single_ready
);

    // =========================================================================
    // Event queue
    // =========================================================================

    wire          queue_valid;
    wire [52:0]   queue_data;
    wire          queue_take;
    wire [5:0]    queue_level;

    estimate_fifo #(
        .WIDTH      (53),
        .DEPTH_LOG2 (5)
    ) event_queue (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (info_valid),
        .in_data    (info_data),
        .in_ready   (info_ready),
        .out_valid  (queue_valid),
        .out_data   (queue_data),
        .out_ready  (queue_take),
        .level      (queue_level)
    );

    wire [27:0]   event_start   = queue_data[52:25];
    wire          event_untimed = queue_data[24];
    wire          event_pileup  = queue_data[23];
    wire          event_inside  = queue_data[22];
    wire [11:0]   event_crystal = queue_data[21:10];
    wire [9:0]    event_energy  = queue_data[9:0];

    // =========================================================================
    // Lane result registers
    // =========================================================================

    // Each lane result is taken into a register of its own before the join,
    // so res_ready is a flop and the join never waits on a lane's logic.
    reg  [3:0]    held_valid;
    reg  [67:0]   held_data;
    wire [3:0]    held_take;

    assign res_ready = ~held_valid & {4{!rst}};

    always @(posedge clk)
        if (rst)
            held_valid <= 4'd0;
        else
            held_valid <= (held_valid & ~held_take) | (res_valid & ~held_valid);

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : result_slots
            always @(posedge clk)
                if (res_valid[slot] && !held_valid[slot])
                    held_data[slot*17 +: 17] <= res_data[slot*17 +: 17];
        end
    endgenerate

    // =========================================================================
    // Join in lane rotation
    // =========================================================================

    // The join writes into a two-entry output stage and waits only on the
    // spare entry, so single_ready reaches nothing but the stage enables.
    reg  [1:0]    lane;
    reg           spare_valid;
    reg  [63:0]   spare_data;
    wire [16:0]   lane_result = held_data[lane*17 +: 17];

    assign queue_take = queue_valid && held_valid[lane] && (!event_inside || !spare_valid);
    assign held_take  = {4{queue_take}} & (4'd1 << lane);

    always @(posedge clk)
        if (rst)
            lane <= 2'd0;
        else if (queue_take)
            lane <= lane + 1'b1;

    // List-mode single, late bit left clear
    wire [37:0] event_time = {event_start, 10'd0} + {22'd0, lane_result[15:0]};
    wire [63:0] joined     = {event_time, event_crystal, event_energy,
                              event_untimed, 1'b0, event_pileup, lane_result[16]};
    wire        join_out   = queue_take && event_inside;
    wire        out_free   = !single_valid || single_ready;

    always @(posedge clk)
        if (rst) begin
            single_valid <= 1'b0;
            spare_valid  <= 1'b0;
        end else if (out_free) begin
            single_valid <= spare_valid || join_out;
            spare_valid  <= 1'b0;
        end else if (join_out)
            spare_valid  <= 1'b1;

    always @(posedge clk)
        if (out_free)
            single_data <= spare_valid ? spare_data : joined;

    always @(posedge clk)
        if (join_out && !spare_valid)
            spare_data <= joined;

    // =========================================================================
    // Counters and register read
    // =========================================================================

    reg  [31:0]  single_count;
    reg  [31:0]  join_count;

    always @(posedge clk)
        if (rst) begin
            single_count <= 32'd0;
            join_count   <= 32'd0;
        end else if (queue_take) begin
            join_count <= join_count + 1'b1;
            if (event_inside)
                single_count <= single_count + 1'b1;
        end

    wire unit_hit    = cfg_addr[23:20] == 4'h4;
    wire unused_bits = &{1'b0, cfg_wr, cfg_wdata, queue_level};

    always @(posedge clk)
        if (rst)
            cfg_rdata <= 32'd0;
        else if (cfg_rd && unit_hit && cfg_addr[19:0] == 20'h00018)
            cfg_rdata <= single_count;
        else if (cfg_rd && unit_hit && cfg_addr[19:0] == 20'h00019)
            cfg_rdata <= join_count;
        else
            cfg_rdata <= 32'd0;

endmodule
