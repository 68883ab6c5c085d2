// -----------------------------------------------------------------------------
// link_event_count.v  Link event counts handed to dp by snapshot
// -----------------------------------------------------------------------------
module link_event_count (
    input            link_clk,
    input            link_reset,
    input            event_frame,
    input            event_mark,
    input            event_crc,
    input      [1:0] event_code,
    input            event_short,
    input            event_full,
    input            event_retrain,
    input      [1:0] slip_extra,
    input      [1:0] slip_fewer,

    input             dp_clk,
    input             take,
    output     [35:0] counts,
    output reg        ready
);

    // =========================================================================
    // Link side counts and snapshot
    // =========================================================================
    // None of the handshake or count registers has a reset, so a reset on
    // either side never loses or invents a count. A snapshot copies every
    // count with this cycle's events and restarts them from zero. The widths
    // hold the most events that fit between two snapshots.
    reg  [1:0] frames,  frames_hold;
    reg  [4:0] marks,   marks_hold;
    reg  [4:0] crcs,    crcs_hold;
    reg  [7:0] codes,   codes_hold;
    reg  [5:0] cuts,    cuts_hold;
    reg  [4:0] fulls,   fulls_hold;
    reg        retrains, retrains_hold;
    reg  [3:0] slips,   slips_hold;

    reg        request;
    reg        request_meta, request_sync, request_seen;
    reg        acknowledge_meta, acknowledge_sync;
    reg        counting;

    initial begin
        {frames, marks, crcs, codes, cuts, fulls, retrains, slips} = 36'd0;
        {frames_hold, marks_hold, crcs_hold, codes_hold} = 20'd0;
        {cuts_hold, fulls_hold, retrains_hold, slips_hold} = 16'd0;
        {request, request_meta, request_sync, request_seen} = 4'd0;
        {acknowledge_meta, acknowledge_sync, counting} = 3'd0;
    end

    // Every event source is cleared by the link reset, so nothing is lost by
    // ignoring the sources while it lasts. This keeps the counts clean of the
    // unknown values of the first cycles after power-up in simulation.
    // The snapshot enable is registered in two kept copies, one for the hold
    // registers and one for the counts, because a decoded enable on 72 flops
    // missed the link clock. Both are decoded behind the second synchronizer
    // flop, so they always agree, and request_done changes in the edge in
    // which the hold registers load.
    reg snapshot_hold, snapshot_count;
    reg request_done;

    initial {snapshot_hold, snapshot_count, request_done} = 3'b000;

    (* keep *)
    always @(posedge link_clk)
        snapshot_hold <= request_sync ^ request_seen;

    (* keep *)
    always @(posedge link_clk)
        snapshot_count <= request_sync ^ request_seen;

    always @(posedge link_clk)
        request_done <= request_seen;

    // Every event is registered beside the counts before it is added, with
    // the same reset gating as before. The sources sit in
    // the framer and the lanes, and the counts are pulled toward the dp side,
    // so the route between them missed the link clock with the adder behind
    // it. An event of a snapshot cycle is counted in the next period.
    reg        frame_seen, mark_seen, crc_seen, short_seen, full_seen, retrain_seen;
    reg  [1:0] code_seen;
    reg  [1:0] extra_seen, fewer_seen;

    initial {frame_seen, mark_seen, crc_seen, short_seen, full_seen, retrain_seen} = 6'd0;
    initial {code_seen, extra_seen, fewer_seen} = 6'd0;

    always @(posedge link_clk) begin
        counting     <= !link_reset;
        frame_seen   <= counting && event_frame;
        mark_seen    <= counting && event_mark;
        crc_seen     <= counting && event_crc;
        short_seen   <= counting && event_short;
        full_seen    <= counting && event_full;
        retrain_seen <= counting && event_retrain;
        code_seen    <= counting ? event_code : 2'd0;
        extra_seen   <= link_reset ? 2'd0 : slip_extra;
        fewer_seen   <= link_reset ? 2'd0 : slip_fewer;
    end

    // The slip step is registered once more and counted a cycle after the
    // other events, which keeps the four-input sum off the path into the
    // count.
    reg  [3:0] slip_step;

    initial slip_step = 4'd0;

    always @(posedge link_clk)
        slip_step <= {3'd0, extra_seen[0]} + {3'd0, extra_seen[1]} -
                     {3'd0, fewer_seen[0]} - {3'd0, fewer_seen[1]};

    wire [1:0] code_step = {1'b0, code_seen[0]} + {1'b0, code_seen[1]};

    wire [1:0] frames_next   = frames   + {1'd0, frame_seen};
    wire [4:0] marks_next    = marks    + {4'd0, mark_seen};
    wire [4:0] crcs_next     = crcs     + {4'd0, crc_seen};
    wire [7:0] codes_next    = codes    + {6'd0, code_step};
    wire [5:0] cuts_next     = cuts     + {5'd0, short_seen};
    wire [4:0] fulls_next    = fulls    + {4'd0, full_seen};
    wire       retrains_next = retrains + retrain_seen;
    wire [3:0] slips_next    = slips    + slip_step;

    always @(posedge link_clk) begin
        request_meta <= request;
        request_sync <= request_meta;
        request_seen <= request_sync;
        if (snapshot_hold) begin
            {frames_hold, marks_hold, crcs_hold, codes_hold} <=
                {frames_next, marks_next, crcs_next, codes_next};
            {cuts_hold, fulls_hold, retrains_hold, slips_hold} <=
                {cuts_next, fulls_next, retrains_next, slips_next};
        end
        if (snapshot_count) begin
            {frames, marks, crcs, codes, cuts, fulls, retrains, slips} <= 36'd0;
        end else begin
            {frames, marks, crcs, codes, cuts, fulls, retrains, slips} <=
                {frames_next, marks_next, crcs_next, codes_next,
                 cuts_next, fulls_next, retrains_next, slips_next};
        end
    end

    // =========================================================================
    // dp side
    // =========================================================================
    // request_done doubles as the acknowledge, since it changes in the same
    // edge as the hold registers. The hold registers are copied into dp in
    // every cycle, so that they stay beside the receiver and only the copy
    // runs to the counter bank. The copy taken in the cycle ready rises
    // sampled the hold registers two dp cycles after they changed.
    reg [35:0] counts_dp;

    always @(posedge dp_clk) begin
        acknowledge_meta <= request_done;
        acknowledge_sync <= acknowledge_meta;
        if (take)
            request <= !request;
        ready <= (acknowledge_sync == request) && !take;
        counts_dp <= {slips_hold, retrains_hold, fulls_hold, cuts_hold,
                      codes_hold, crcs_hold, marks_hold, frames_hold};
    end

    assign counts = counts_dp;

endmodule
