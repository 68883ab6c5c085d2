// -----------------------------------------------------------------------------
// builder_merge.v  Sixteen-way tournament merge and entry mover
// -----------------------------------------------------------------------------

module builder_merge (
    input  wire             clk,
    input  wire             rst,

    input  wire [543:0]     leaf,
    input  wire [15:0]      rejoin,
    input  wire             room,
    input  wire [1727:0]    read_data,

    output reg  [15:0]      pop_low,
    output reg  [15:0]      pop_leaf,
    output reg              released,
    output reg  [27:0]      rel_time,

    output reg              token_valid,
    output reg  [1:0]       token_type,
    output reg  [1:0]       token_word,
    output reg  [107:0]     token_data
);

    localparam [1:0] TOK_HIT   = 2'd0;
    localparam [1:0] TOK_MARK  = 2'd1;
    localparam [1:0] TOK_FLUSH = 2'd2;

    reg  [1:0]    phase;

    // Node {valid, time, empty, tile, mark, untimed, mask[15:14]}. The 29-bit
    // key {time, empty} puts a queued head ahead of an empty tile's last time
    // when the two times are equal.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic earlier;
        input [28:0] a;
        input [28:0] b;
        reg   [28:0] diff;
        begin
            diff    = a - b;
            earlier = diff[28];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic right_wins;
        input [29:0] left;
        input [29:0] right;
        begin
            right_wins = right[29] && (!left[29] || earlier(right[28:0], left[28:0]));
        end
    endfunction

    function automatic [37:0] better;
        input [37:0] left;
        input [37:0] right;
        begin
            better = right_wins(left[37:8], right[37:8]) ? right : left;
        end
    endfunction

    always @(posedge clk)
        if (rst)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;

    // =========================================================================
    // Tournament tree
    // =========================================================================

    reg  [37:0]   level1 [0:7];
    reg  [37:0]   level2 [0:3];
    reg  [37:0]   level3 [0:1];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : pairs
            localparam [3:0] LEFT  = 2 * i;
            localparam [3:0] RIGHT = 2 * i + 1;

            wire [33:0] left_leaf  = leaf[68*i +: 34];
            wire [33:0] right_leaf = leaf[68*i+34 +: 34];
            wire        pick_right = right_wins(left_leaf[33:4], right_leaf[33:4]);

            always @(posedge clk)
                level1[i] <= pick_right ? {right_leaf[33:4], RIGHT, right_leaf[3:0]}
                                        : {left_leaf[33:4], LEFT, left_leaf[3:0]};
        end

        for (i = 0; i < 4; i = i + 1) begin : quads
            always @(posedge clk)
                level2[i] <= better(level1[2*i], level1[2*i+1]);
        end

        for (i = 0; i < 2; i = i + 1) begin : halves
            always @(posedge clk)
                level3[i] <= better(level2[2*i], level2[2*i+1]);
        end
    endgenerate

    // The final compare is made in stage 3 for all four pairings of the two
    // half winners, so stage 4 starts from the registered result.
    wire [3:0]    final_high = {right_wins(level2[1][37:8], level2[3][37:8]),
                                right_wins(level2[1][37:8], level2[2][37:8]),
                                right_wins(level2[0][37:8], level2[3][37:8]),
                                right_wins(level2[0][37:8], level2[2][37:8])};
    wire          low_pick   = right_wins(level2[0][37:8], level2[1][37:8]);
    wire          high_pick  = right_wins(level2[2][37:8], level2[3][37:8]);
    reg           pick_high;
    reg           pick_low;

    // Each half of the pop decoders gets its own copy of the final pick. The
    // low copy is stored inverted, so synthesis keeps both.
    always @(posedge clk) begin
        pick_high <= final_high[{low_pick, high_pick}];
        pick_low  <= !final_high[{low_pick, high_pick}];
    end

    // =========================================================================
    // Decision
    // =========================================================================

    wire [37:0]   low  = level3[0];
    wire [37:0]   high = level3[1];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [37:0]   winner     = pick_high ? high : low;
    /* verilator lint_on UNUSEDSIGNAL */

    // A tile that lost alignment during the round can still be released
    // once, because its head was legal when the round started.
    wire          low_ready  = low[37]  && !low[8];
    wire          high_ready = high[37] && !high[8];

    // A rejoin makes a leaf more restrictive. Tiles rejoin in phase 1 and
    // report it in phase 2, which drops the decision already in the tree.
    // The permission to decide is registered in phase 2, together with the
    // downstream room of that cycle.
    reg           allow;
    reg           flushed;

    always @(posedge clk)
        allow <= !rst && phase == 2'd2 && rejoin == 16'd0 && room;
    wire          low_go      = allow && low_ready;
    wire          high_go     = allow && high_ready;
    wire          release_now = pick_high ? high_go : low_go;

    reg           flush_now;
    reg           rel_mark;
    reg           rel_untimed;
    reg  [3:0]    rel_tile;
    reg  [1:0]    rel_mask;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : pops
            localparam [3:0] TILE = t;

            wire pop_next = TILE[3] ? pick_high && high_go && high[7:4] == TILE
                                    : pick_low && low_go && low[7:4] == TILE;

            // The leaf multiplexer of the tile gets its own copy of the pop,
            // stored true while the other copy is stored inverted, so
            // synthesis keeps both
            always @(posedge clk) begin
                pop_low[t]  <= rst || !pop_next;
                pop_leaf[t] <= !rst && pop_next;
            end
        end
    endgenerate

    always @(posedge clk)
        if (rst) begin
            released  <= 1'b0;
            flush_now <= 1'b0;
        end else begin
            released  <= release_now;
            flush_now <= allow && !winner[37] && !flushed;
        end

    always @(posedge clk)
        if (phase == 2'd3) begin
            rel_mark    <= winner[3];
            rel_untimed <= winner[2];
            rel_tile    <= winner[7:4];
            rel_time    <= winner[36:9];
            rel_mask    <= winner[1:0];
        end

    always @(posedge clk)
        if (rst)
            flushed <= 1'b1;
        else if (released)
            flushed <= 1'b0;
        else if (flush_now)
            flushed <= 1'b1;

    // =========================================================================
    // Mover
    // =========================================================================

    reg           moving;

    always @(posedge clk)
        if (rst)
            moving <= 1'b0;
        else if (phase == 2'd0)
            moving <= released && !rel_mark;

    wire          issue_valid = (phase == 2'd0) ? (released || flush_now) : moving;
    wire [1:0]    issue_type  = (phase != 2'd0 || (released && !rel_mark)) ? TOK_HIT
                              : released ? TOK_MARK : TOK_FLUSH;
    wire [35:0]   issue_top   = {rel_mark, rel_untimed, rel_tile, rel_time, rel_mask};

    // Token pipeline, aligned with the tile read data
    reg  [1:0]    stage_valid;
    reg  [3:0]    stage_type  [0:1];

    always @(posedge clk)
        if (rst) begin
            stage_valid <= 2'd0;
            token_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[0], issue_valid};
            token_valid <= stage_valid[1];
        end

    always @(posedge clk) begin
        stage_type[0] <= {issue_type, phase};
        stage_type[1] <= stage_type[0];
    end

    // Read data OR over the sixteen tiles. A tile drives its read data only
    // for a popped entry or a prefetch. Prefetch tops arrive with word 0
    // only, in phase 2, and word 0 takes its top from the decision registers,
    // which still hold the released entry in that phase.
    reg  [107:0]  any;

    integer tile;

    always @(*) begin
        any = 108'd0;
        for (tile = 0; tile < 16; tile = tile + 1)
            any = any | read_data[108*tile +: 108];
    end

    always @(posedge clk) begin
        token_type <= stage_type[1][3:2];
        token_word <= stage_type[1][1:0];
        token_data <= {(phase == 2'd2) ? issue_top : any[107:72], any[71:0]};
    end

endmodule
