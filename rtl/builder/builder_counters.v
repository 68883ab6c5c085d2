// -----------------------------------------------------------------------------
// builder_counters.v  Per-tile loss, drop and rejoin counters
// -----------------------------------------------------------------------------

module builder_counters (
    input  wire           clk,
    input  wire           rst,

    input  wire [15:0]    lost_inc,
    input  wire [15:0]    drop_inc,
    input  wire [15:0]    rejoin_inc,

    input  wire           read_now,
    input  wire [3:0]     read_tile,
    output wire           read_valid,
    output wire [31:0]    read_lost,
    output wire [15:0]    read_drop,
    output wire [15:0]    read_rejoin
);

    // =========================================================================
    // Pending counts
    // =========================================================================

    // Each tile counts into small registers, and a sweep adds one tile per
    // cycle into the full counters. A register read holds the sweep for a
    // cycle. Reads come at most once in 20 cycles, so a tile is flushed at
    // least once in 17 cycles and counts at most five of each kind in
    // between, which three bits hold.
    reg  [3:0]    sweep;
    wire          sweep_go = !read_now;
    reg  [47:0]   lost_pending;
    reg  [47:0]   drop_pending;
    reg  [47:0]   rejoin_pending;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : tiles
            localparam [3:0] TILE = t;

            always @(posedge clk)
                if (rst) begin
                    lost_pending[3*t +: 3]   <= 3'd0;
                    drop_pending[3*t +: 3]   <= 3'd0;
                    rejoin_pending[3*t +: 3] <= 3'd0;
                end else if (sweep_go && sweep == TILE) begin
                    lost_pending[3*t +: 3]   <= {2'd0, lost_inc[t]};
                    drop_pending[3*t +: 3]   <= {2'd0, drop_inc[t]};
                    rejoin_pending[3*t +: 3] <= {2'd0, rejoin_inc[t]};
                end else begin
                    lost_pending[3*t +: 3]   <= lost_pending[3*t +: 3] + {2'd0, lost_inc[t]};
                    drop_pending[3*t +: 3]   <= drop_pending[3*t +: 3] + {2'd0, drop_inc[t]};
                    rejoin_pending[3*t +: 3] <= rejoin_pending[3*t +: 3] + {2'd0, rejoin_inc[t]};
                end
        end
    endgenerate

    // The swept tile's counts are selected in two steps, first one tile of
    // each group of four, then the group
    reg  [3:0]    pick_tile;
    reg  [11:0]   pick_lost;
    reg  [11:0]   pick_drop;
    reg  [11:0]   pick_rejoin;
    reg  [3:0]    add_tile;
    reg  [2:0]    add_lost;
    reg  [2:0]    add_drop;
    reg  [2:0]    add_rejoin;

    // Arrays, so the selects need no index arithmetic
    wire [2:0]    lost_of   [0:15];
    wire [2:0]    drop_of   [0:15];
    wire [2:0]    rejoin_of [0:15];
    wire [2:0]    group_lost   [0:3];
    wire [2:0]    group_drop   [0:3];
    wire [2:0]    group_rejoin [0:3];

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : slots
            assign lost_of[g]   = lost_pending[3*g +: 3];
            assign drop_of[g]   = drop_pending[3*g +: 3];
            assign rejoin_of[g] = rejoin_pending[3*g +: 3];
        end

        for (g = 0; g < 4; g = g + 1) begin : groups
            localparam [1:0] GROUP = g;

            always @(posedge clk)
                if (sweep_go) begin
                    pick_lost[3*g +: 3]   <= lost_of[{GROUP, sweep[1:0]}];
                    pick_drop[3*g +: 3]   <= drop_of[{GROUP, sweep[1:0]}];
                    pick_rejoin[3*g +: 3] <= rejoin_of[{GROUP, sweep[1:0]}];
                end

            assign group_lost[g]   = pick_lost[3*g +: 3];
            assign group_drop[g]   = pick_drop[3*g +: 3];
            assign group_rejoin[g] = pick_rejoin[3*g +: 3];
        end
    endgenerate

    always @(posedge clk)
        if (rst)
            sweep <= 4'd0;
        else if (sweep_go)
            sweep <= sweep + 4'd1;

    always @(posedge clk)
        if (sweep_go) begin
            pick_tile  <= sweep;
            add_tile   <= pick_tile;
            add_lost   <= group_lost[pick_tile[3:2]];
            add_drop   <= group_drop[pick_tile[3:2]];
            add_rejoin <= group_rejoin[pick_tile[3:2]];
        end

    // =========================================================================
    // Counter store
    // =========================================================================

    // One store, read by the sweep and by the register port. A read holds
    // every sweep stage for that cycle, and the held sum is written twice.
    // A reset clears the valid flags only, so a counter reads zero until its
    // first sweep.
    reg  [63:0]   store [0:15];
    reg  [15:0]   written;
    reg           pick_valid;
    reg           add_valid;
    reg           sum_valid;
    reg  [3:0]    sum_tile;
    reg  [2:0]    sum_lost;
    reg  [2:0]    sum_drop;
    reg  [2:0]    sum_rejoin;
    reg  [63:0]   old_value;

    wire [63:0]   store_value = store[read_now ? read_tile : add_tile];

    always @(posedge clk)
        if (sweep_go) begin
            old_value  <= written[add_tile] ? store_value : 64'd0;
            sum_tile   <= add_tile;
            sum_lost   <= add_lost;
            sum_drop   <= add_drop;
            sum_rejoin <= add_rejoin;
        end

    wire [63:0]   new_value = {old_value[63:32] + {29'd0, sum_lost},
                               old_value[31:16] + {13'd0, sum_drop},
                               old_value[15:0]  + {13'd0, sum_rejoin}};

    always @(posedge clk)
        if (sum_valid)
            store[sum_tile] <= new_value;

    always @(posedge clk)
        if (rst) begin
            pick_valid <= 1'b0;
            add_valid  <= 1'b0;
            sum_valid  <= 1'b0;
            written    <= 16'd0;
        end else begin
            if (sweep_go) begin
                pick_valid <= 1'b1;
                add_valid  <= pick_valid;
                sum_valid  <= add_valid;
            end
            if (sum_valid)
                written[sum_tile] <= 1'b1;
        end

    assign read_valid  = written[read_tile];
    assign read_lost   = store_value[63:32];
    assign read_drop   = store_value[31:16];
    assign read_rejoin = store_value[15:0];

endmodule
