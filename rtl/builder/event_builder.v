// -----------------------------------------------------------------------------
// event_builder.v  Tile merge, event window and lane dispatch
// -----------------------------------------------------------------------------

module event_builder (
    input  wire           clk,
    input  wire           rst,
    input  wire [3:0]     room_rst_next,

    input  wire           cfg_wr,
    input  wire           cfg_rd,
    input  wire [23:0]    cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]    cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]    cfg_rdata,

    input  wire [15:0]    rx_aligned,
    input  wire           epoch_valid,

    input  wire [15:0]    hit_wr,
    input  wire [1727:0]  hit_wdata,
    output wire [15:0]    hit_room,

    output wire [3:0]     key_valid,
    output wire [103:0]   key_beat,
    input  wire [3:0]     key_ready,

    output wire           head_valid,
    output wire [114:0]   head_data,
    input  wire           head_ready
);

    // =========================================================================
    // Settings
    // =========================================================================

    localparam [5:0]  DEFAULT_WINDOW  = 6'd4;
    localparam [15:0] DEFAULT_GUARD   = 16'd8;
    localparam [15:0] DEFAULT_SILENCE = 16'd800;

    wire          unit_hit    = cfg_addr[23:20] == 4'h2;
    wire          window_hit  = unit_hit && cfg_addr[19:0] == 20'h00000;
    wire          guard_hit   = unit_hit && cfg_addr[19:0] == 20'h00001;
    wire          silence_hit = unit_hit && cfg_addr[19:0] == 20'h00002;

    reg  [5:0]    window;
    reg  [15:0]   guard;
    reg  [15:0]   silence_limit;

    // A window of zero would keep every event empty, so it is stored as one
    always @(posedge clk)
        if (rst) begin
            window        <= DEFAULT_WINDOW;
            guard         <= DEFAULT_GUARD;
            silence_limit <= DEFAULT_SILENCE;
        end else if (cfg_wr) begin
            if (window_hit)
                window <= (cfg_wdata[5:0] == 6'd0) ? 6'd1 : cfg_wdata[5:0];
            if (guard_hit)
                guard <= cfg_wdata[15:0];
            if (silence_hit)
                silence_limit <= cfg_wdata[15:0];
        end

    // =========================================================================
    // Epoch return
    // =========================================================================

    // A return takes at least 16 monitor windows (4,096 cycles) without the
    // epoch, so a rise after 2,048 low cycles is taken as a return. The
    // epoch copy and the low count run through a dp reset, like epoch_valid,
    // so a return soon after a reset is seen too. The flush lasts 16
    // cycles, which covers the decision in flight.
    /* verilator lint_off PROCASSINIT */
    reg           epoch_held = 1'b1;
    reg  [10:0]   epoch_low  = 11'd0;
    /* verilator lint_on PROCASSINIT */
    reg  [3:0]    return_left;
    reg           return_busy;

    always @(posedge clk) begin
        epoch_held <= epoch_valid;
        if (epoch_valid)
            epoch_low <= 11'd0;
        else if (epoch_low != 11'h7FF)
            epoch_low <= epoch_low + 11'd1;

        if (rst) begin
            return_left <= 4'd0;
            return_busy <= 1'b0;
        end else if (epoch_valid && !epoch_held && epoch_low == 11'h7FF) begin
            return_left <= 4'd15;
            return_busy <= 1'b1;
        end else if (return_left != 4'd0) begin
            return_left <= return_left - 4'd1;
        end else begin
            return_busy <= 1'b0;
        end
    end

    // =========================================================================
    // Tile queues
    // =========================================================================

    wire [15:0]   pop_low;
    wire [15:0]   pop_leaf;
    wire          released;
    wire [27:0]   rel_time;
    wire [543:0]  leaf;
    wire [463:0]  head_key;
    wire [463:0]  next_key;
    wire [15:0]   active;
    wire [1727:0] read_data;
    wire [15:0]   lost_inc;
    wire [15:0]   drop_inc;
    wire [15:0]   rejoin_inc;
    wire [15:0]   silence_hold;
    wire [15:0]   timeout;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : tiles
            builder_tile_queue #(
                .TILE           (t)
            ) queue (
                .clk            (clk),
                .rst            (rst),
                .room_rst_next  (room_rst_next[t / 4]),
                .aligned        (rx_aligned[t]),
                .timeout        (timeout[t]),
                .epoch_return   (return_busy),
                .silence_hold   (silence_hold[t]),
                .hit_wr         (hit_wr[t]),
                .hit_wdata      (hit_wdata[108*t +: 108]),
                .hit_room       (hit_room[t]),
                .pop            (!pop_low[t]),
                .pop_leaf       (pop_leaf[t]),
                .release_load   (released),
                .release_time   (rel_time),
                .leaf           (leaf[34*t +: 34]),
                .head_key       (head_key[29*t +: 29]),
                .next_key       (next_key[29*t +: 29]),
                .active         (active[t]),
                .read_data      (read_data[108*t +: 108]),
                .lost_inc       (lost_inc[t]),
                .drop_inc       (drop_inc[t]),
                .rejoin_inc     (rejoin_inc[t])
            );
        end
    endgenerate

    builder_silence silence (
        .clk            (clk),
        .rst            (rst),
        .limit          (silence_limit),
        .hold           (silence_hold),
        .timeout        (timeout)
    );

    // =========================================================================
    // Merge and window
    // =========================================================================

    wire          room;
    wire          token_valid;
    wire [1:0]    token_type;
    wire [1:0]    token_word;
    wire [107:0]  token_data;

    builder_merge merge (
        .clk            (clk),
        .rst            (rst),
        .leaf           (leaf),
        .head_key       (head_key),
        .next_key       (next_key),
        .active         (active),
        .rejoin         (rejoin_inc),
        .room           (room),
        .read_data      (read_data),
        .pop_low        (pop_low),
        .pop_leaf       (pop_leaf),
        .released       (released),
        .rel_time       (rel_time),
        .token_valid    (token_valid),
        .token_type     (token_type),
        .token_word     (token_word),
        .token_data     (token_data)
    );

    wire          lane_wr;
    wire [1:0]    lane_sel;
    wire [1:0]    lane_row;
    wire [95:0]   lane_wdata;
    wire          lane_commit;
    wire          desc_push;
    wire [1:0]    desc_lane;
    wire [4:0]    desc_count;
    wire [3:0]    lane_room;
    wire [31:0]   events_built;
    wire [31:0]   events_full;
    wire          window_head_valid;

    builder_window event_window (
        .clk            (clk),
        .rst            (rst),
        .window         (window),
        .guard          (guard),
        .token_valid    (token_valid),
        .token_type     (token_type),
        .token_word     (token_word),
        .token_data     (token_data),
        .lane_wr        (lane_wr),
        .lane_sel       (lane_sel),
        .lane_row       (lane_row),
        .lane_wdata     (lane_wdata),
        .lane_commit    (lane_commit),
        .desc_push      (desc_push),
        .desc_lane      (desc_lane),
        .desc_count     (desc_count),
        .lanes_room     (&lane_room),
        .room           (room),
        .head_valid     (window_head_valid),
        .head_data      (head_data),
        .head_ready     (head_ready),
        .events_built   (events_built),
        .events_full    (events_full)
    );

    // =========================================================================
    // Key lanes
    // =========================================================================

    wire [3:0]    lane_valid;

    assign head_valid = window_head_valid && !rst;
    assign key_valid  = rst ? 4'd0 : lane_valid;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lanes
            localparam [1:0] LANE = k;

            builder_key_lane lane (
                .clk        (clk),
                .rst        (rst),
                .wr         (lane_wr && lane_sel == LANE),
                .wr_row     (lane_row),
                .wr_data    (lane_wdata),
                .wr_commit  (lane_commit && lane_sel == LANE),
                .desc_push  (desc_push && desc_lane == LANE),
                .desc_count (desc_count),
                .room       (lane_room[k]),
                .key_valid  (lane_valid[k]),
                .key_beat   (key_beat[26*k +: 26]),
                .key_ready  (key_ready[k])
            );
        end
    endgenerate

    // =========================================================================
    // Register reads
    // =========================================================================

    wire          tile_hit  = unit_hit && cfg_addr[19:8] == 12'h001;
    wire          read_valid;
    wire [31:0]   read_lost;
    wire [15:0]   read_drop;
    wire [15:0]   read_rejoin;
    reg  [31:0]   read_value;

    builder_counters counters (
        .clk            (clk),
        .rst            (rst),
        .lost_inc       (lost_inc),
        .drop_inc       (drop_inc),
        .rejoin_inc     (rejoin_inc),
        .read_now       (cfg_rd),
        .read_tile      (cfg_addr[7:4]),
        .read_valid     (read_valid),
        .read_lost      (read_lost),
        .read_drop      (read_drop),
        .read_rejoin    (read_rejoin)
    );

    always @(*) begin
        read_value = 32'd0;
        if (tile_hit && read_valid)
            case (cfg_addr[3:0])
                4'h0:    read_value = read_lost;
                4'h1:    read_value = {16'd0, read_drop};
                4'h2:    read_value = {16'd0, read_rejoin};
                default: read_value = 32'd0;
            endcase
        else if (unit_hit && cfg_addr[19:4] == 16'h0000)
            case (cfg_addr[3:0])
                4'h0:    read_value = {26'd0, window};
                4'h1:    read_value = {16'd0, guard};
                4'h2:    read_value = {16'd0, silence_limit};
                4'h3:    read_value = events_built;
                4'h4:    read_value = events_full;
                4'h5:    read_value = {16'd0, active};
                default: read_value = 32'd0;
            endcase
    end

    always @(posedge clk)
        if (rst || !cfg_rd)
            cfg_rdata <= 32'd0;
        else
            cfg_rdata <= read_value;

endmodule
