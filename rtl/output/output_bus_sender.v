// -----------------------------------------------------------------------------
// output_bus_sender.v  Live and backlog records onto the 16-bit bus
// -----------------------------------------------------------------------------

module output_bus_sender #(
    parameter VERDICT = 5
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          live_rst,
    input  wire          live_valid,
    input  wire [63:0]   live_data,
    output wire          live_take,
    output wire          live_commit,

    input  wire          back_rst,
    input  wire          back_valid,
    input  wire [63:0]   back_data,
    output wire          back_take,
    output wire          back_commit,

    input  wire          ready_pin,
    input  wire          reject_pin,

    output reg  [15:0]   word_data,
    output reg           word_valid,
    output reg           word_first,

    output reg           rejected
);

    // =========================================================================
    // Board inputs
    // =========================================================================

    reg ready_q;
    reg reject_q;

    always @(posedge clk)
        if (rst) begin
            ready_q  <= 1'b0;
            reject_q <= 1'b0;
        end else begin
            ready_q  <= ready_pin;
            reject_q <= reject_pin;
        end

    // =========================================================================
    // Per-queue verdict state
    // =========================================================================

    // A record waits VERDICT cycles after its first word for the board's
    // reject, and the next record of the same queue starts only after that.
    reg          live_busy;
    reg  [2:0]   live_wait;
    reg          live_replay;
    reg  [63:0]  live_hold;
    reg          back_busy;
    reg  [2:0]   back_wait;
    reg          back_replay;
    reg  [63:0]  back_hold;

    // The verdict cycle is flagged a cycle ahead, which keeps it off the
    // record start path
    reg  live_verdict;
    reg  back_verdict;

    assign live_commit = live_verdict && !reject_q;
    assign back_commit = back_verdict && !reject_q;

    wire live_again = live_replay || (live_verdict && reject_q);
    wire back_again = back_replay || (back_verdict && reject_q);

    wire live_ready = (!live_busy || live_verdict) && (live_again || live_valid);
    wire back_ready = (!back_busy || back_verdict) && (back_again || back_valid);

    // =========================================================================
    // Record start
    // =========================================================================

    reg  [1:0]   word;
    reg          sending;
    reg  [47:0]  rest;

    wire slot_free  = !sending || word == 2'd3;
    // A queue in reset still shows its old word for one cycle, and a record
    // started then would be forgotten by the sender's own reset.
    wire start_live = slot_free && ready_q && live_ready && !live_rst;
    wire start_back = slot_free && ready_q && back_ready && !live_ready && !back_rst;

    assign live_take = start_live && !live_again;
    assign back_take = start_back && !back_again;

    wire [63:0] live_record = live_again ? live_hold : live_data;
    wire [63:0] back_record = (back_again ? back_hold : back_data) | 64'h4;

    // The valid pin must stay low from configuration, before the first edge
    // of the bus reset
    initial {rejected, word_valid} = 2'b00;

    always @(posedge clk) begin
        rejected  <= (live_verdict || back_verdict) && reject_q;
        if (rst) begin
            sending    <= 1'b0;
            word       <= 2'd0;
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_data  <= 16'd0;
            rest       <= 48'd0;
        end else if (start_live || start_back) begin
            sending    <= 1'b1;
            word       <= 2'd0;
            word_valid <= 1'b1;
            word_first <= 1'b1;
            word_data  <= start_live ? live_record[63:48] : back_record[63:48];
            rest       <= start_live ? live_record[47:0] : back_record[47:0];
        end else if (sending && word != 2'd3) begin
            word       <= word + 2'd1;
            word_valid <= 1'b1;
            word_first <= 1'b0;
            word_data  <= rest[47:32];
            rest       <= {rest[31:0], 16'd0};
        end else begin
            sending    <= 1'b0;
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_data  <= 16'd0;
        end
    end

    // =========================================================================
    // Queue state
    // =========================================================================

    always @(posedge clk)
        if (rst || live_rst) begin
            live_busy    <= 1'b0;
            live_wait    <= 3'd0;
            live_replay  <= 1'b0;
            live_verdict <= 1'b0;
        end else if (start_live) begin
            live_verdict <= 1'b0;
            live_busy   <= 1'b1;
            live_wait   <= VERDICT[2:0];
            live_replay <= 1'b0;
            live_hold   <= live_record;
        end else begin
            live_verdict <= live_busy && live_wait == 3'd1;
            if (live_busy && live_wait != 3'd0)
                live_wait <= live_wait - 3'd1;
            if (live_verdict) begin
                live_busy   <= 1'b0;
                live_replay <= reject_q;
            end
        end

    always @(posedge clk)
        if (rst || back_rst) begin
            back_busy    <= 1'b0;
            back_wait    <= 3'd0;
            back_replay  <= 1'b0;
            back_verdict <= 1'b0;
        end else if (start_back) begin
            back_verdict <= 1'b0;
            back_busy   <= 1'b1;
            back_wait   <= VERDICT[2:0];
            back_replay <= 1'b0;
            back_hold   <= back_again ? back_hold : back_data;
        end else begin
            back_verdict <= back_busy && back_wait == 3'd1;
            if (back_busy && back_wait != 3'd0)
                back_wait <= back_wait - 3'd1;
            if (back_verdict) begin
                back_busy   <= 1'b0;
                back_replay <= reject_q;
            end
        end

endmodule
