// -----------------------------------------------------------------------------
// link_lane.v  Lane sampler, eye tracking, word alignment, decode
// -----------------------------------------------------------------------------
module link_lane #(
    parameter [6:0] DELAY_START = 7'd64,
    parameter [6:0] DELAY_LOW   = 7'd14,
    parameter [6:0] DELAY_HIGH  = 7'd114,
    parameter [4:0] WALK_TAPS   = 5'd25,
    parameter [2:0] VOTE_LIMIT  = 3'd4,
    parameter [3:0] MOVE_HOLD   = 4'd3
) (
    input            pad,
    input            eclk,
    input            clk,
    input            rst,

    // restart is a registered level that also covers rst
    input            restart,
    input            search,

    output reg       symbol_valid,
    output reg [9:0] symbol,
    output           symbol_misplaced,

    output reg       locked,
    output reg       slip_extra,
    output reg       slip_fewer
);

    // =========================================================================
    // Delay line and sampler
    // =========================================================================
    reg  delay_loadn;
    reg  delay_move;
    reg  delay_direction;
    wire pad_delayed;
    wire q0, q1, q2, q3;
    /* verilator lint_off UNUSEDSIGNAL */
    wire delay_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (DELAY_START)
    ) delay_cell (
        .A         (pad),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (pad_delayed),
        .CFLAG     (delay_limit)
    );

    IDDRX2F sampler (
        .D       (pad_delayed),
        .SCLK    (clk),
        .ECLK    (eclk),
        .RST     (rst),
        .ALIGNWD (1'b0),
        .Q0      (q0),
        .Q1      (q1),
        .Q2      (q2),
        .Q3      (q3)
    );

    // =========================================================================
    // Stage A: sample register
    // =========================================================================
    // Bit 0 is the oldest sample of the cycle.
    reg [3:0] samples;
    reg       sample_last;

    always @(posedge clk) begin
        samples     <= {q3, q2, q1, q0};
        sample_last <= samples[3];
    end

    // The phase votes of both roles are formed here from the new samples,
    // and stage B only picks one by role. The sample registers sit at the
    // pad and stage B further in, and the votes after that route missed the
    // link clock.
    function signed [2:0] vote;
        input transition;
        input late;
        vote = !transition ? 3'sd0 : late ? 3'sd1 : -3'sd1;
    endfunction

    wire [5:0] window = {q3, q2, q1, q0, samples[3:2]};   // window[0] is sample -2

    reg signed [2:0] votes_even;    // role 0
    reg signed [2:0] votes_odd;     // role 1

    always @(posedge clk) begin
        votes_even <= vote(window[0] ^ window[2], window[1] == window[2]) +
                      vote(window[2] ^ window[4], window[3] == window[4]);
        votes_odd  <= vote(window[1] ^ window[3], window[2] == window[3]) +
                      vote(window[3] ^ window[5], window[4] == window[5]);
    end

    // =========================================================================
    // Stage B: roles, phase votes, data bits
    // =========================================================================
    // role 0 takes samples 0 and 2 as data, role 1 takes samples 1 and 3.
    reg       role;
    reg       swap_earlier;
    reg       swap_later;
    reg [1:0] bit_count;
    reg [2:0] bits;
    reg signed [2:0] votes;     // up votes minus down votes

    always @(posedge clk) begin
        if (restart) begin
            role       <= 1'b0;
            bit_count  <= 2'd0;
            votes      <= 3'sd0;
            slip_extra <= 1'b0;
            slip_fewer <= 1'b0;
        end else begin
            slip_extra <= 1'b0;
            slip_fewer <= 1'b0;
            if (swap_earlier) begin
                role       <= !role;
                votes      <= 3'sd0;
                if (!role) begin
                    bit_count  <= 2'd3;
                    bits       <= {sample_last, samples[1], samples[3]};
                    slip_extra <= 1'b1;
                end else begin
                    bit_count <= 2'd2;
                    bits      <= {1'b0, samples[0], samples[2]};
                end
            end else if (swap_later) begin
                role       <= !role;
                votes      <= 3'sd0;
                if (role) begin
                    bit_count  <= 2'd1;
                    bits       <= {2'b00, samples[2]};
                    slip_fewer <= 1'b1;
                end else begin
                    bit_count <= 2'd2;
                    bits      <= {1'b0, samples[1], samples[3]};
                end
            end else begin
                bit_count  <= 2'd2;
                bits       <= role ? {1'b0, samples[1], samples[3]} : {1'b0, samples[0], samples[2]};
                votes      <= role ? votes_odd : votes_even;
            end
        end
    end

    // =========================================================================
    // Stage C: loop filter and delay control
    // =========================================================================
    // The edge sample that equals the next data sample saw the transition
    // early, so the signal is delayed further (up), and the other way down.
    // DIRECTION 0 adds delay. At either end of the range the delay walks back
    // half a sample while the roles swap halfway, so the sampling point moves
    // by at most a quarter bit and no bit is lost.
    localparam [1:0] TRACK = 2'd0, WALK_FIRST = 2'd1, WALK_SECOND = 2'd2;

    reg signed [3:0] filter;
    reg              tracking;
    reg        [3:0] hold;
    reg        [1:0] move_state;
    reg        [1:0] walk_state;
    reg        [4:0] walk_left;
    reg              walk_up;
    reg              walk_earlier;
    reg        [2:0] load_count;
    reg        [6:0] tap;

    reg              decide_up;
    reg              decide_down;
    reg              room_up;      // one cycle old, the tap cannot move twice in that time
    reg              room_down;

    // tracking is one cycle old, which only delays the first votes after a
    // move. The filter is cleared by the decision register, a cycle after
    // the limit, and the decision is held off in that cycle so it cannot
    // fire twice. The filter then briefly holds up to 5.
    wire signed [3:0] filter_next = filter + {votes[2], votes};
    // The limits are tested per vote value against the old filter, so no
    // adder sits in front of the decision.
    wire              limit_up    = (votes == 3'sd2 && filter >=  $signed({1'b0, VOTE_LIMIT - 3'd2})) ||
                                    (votes == 3'sd1 && filter >=  $signed({1'b0, VOTE_LIMIT - 3'd1}));
    wire              limit_down  = (votes == -3'sd2 && filter <= -$signed({1'b0, VOTE_LIMIT - 3'd2})) ||
                                    (votes == -3'sd1 && filter <= -$signed({1'b0, VOTE_LIMIT - 3'd1}));
    // walk steps are decided a cycle ahead and never twice in a row
    reg  walk_step;
    reg  walk_turn;

    wire tap_track_up   = decide_up && room_up;
    wire tap_track_down = decide_down && room_down;
    wire tap_change     = walk_step || tap_track_up || tap_track_down;
    wire tap_down       = walk_step ? !walk_up : !tap_track_up;

    // hold and walk_left matter only while the loop tracks and while it
    // walks. Each is loaded in every cycle of the other states, so neither
    // waits for the decision that starts a move or a walk.
    wire hold_load = (move_state != 2'd0) || (walk_state != TRACK);
    wire walk_load = (walk_state == TRACK) || (walk_turn && walk_state == WALK_FIRST);

    // kept as LUT outputs, so the walk state is one LUT behind them
    (* keep *) wire walk_start   = (decide_up || decide_down) && !tap_track_up && !tap_track_down;
    (* keep *) wire walk_turning = walk_turn && !walk_step;

    always @(posedge clk) begin
        if (restart) begin
            filter          <= 4'sd0;
            tracking        <= 1'b0;
            walk_step       <= 1'b0;
            walk_turn       <= 1'b0;
            room_up         <= 1'b1;
            room_down       <= 1'b1;
            decide_up       <= 1'b0;
            decide_down     <= 1'b0;
            hold            <= MOVE_HOLD;
            move_state      <= 2'd0;
            walk_state      <= TRACK;
            walk_left       <= 5'd0;
            walk_up         <= 1'b0;
            walk_earlier    <= 1'b0;
            swap_earlier    <= 1'b0;
            swap_later      <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            delay_loadn     <= 1'b0;
            load_count      <= 3'd7;
            tap             <= DELAY_START;
        end else begin
            swap_earlier <= 1'b0;
            swap_later   <= 1'b0;

            // reload after restart
            if (load_count != 3'd0)
                load_count <= load_count - 3'd1;
            delay_loadn <= (load_count == 3'd0);

            // move pulse: direction first, then MOVE for one cycle
            case (move_state)
                2'd1:    begin delay_move <= 1'b1; move_state <= 2'd2; end
                2'd2:    begin delay_move <= 1'b0; move_state <= 2'd3; end
                2'd3:    move_state <= 2'd0;
                default: ;
            endcase

            // vote filter, one decision registered ahead of the move
            walk_step   <= (walk_state != TRACK) && (move_state == 2'd0) && (walk_left != 5'd0) &&
                           !walk_step && !walk_turn;
            walk_turn   <= (walk_state != TRACK) && (move_state == 2'd0) && (walk_left == 5'd0) &&
                           !walk_step && !walk_turn;
            room_up     <= tap < DELAY_HIGH;
            room_down   <= tap > DELAY_LOW;
            tracking    <= (hold == 4'd0) && (walk_state == TRACK) && (move_state == 2'd0) &&
                           (load_count == 3'd0) && !decide_up && !decide_down;
            decide_up   <= tracking && !decide_up && !decide_down && limit_up;
            decide_down <= tracking && !decide_up && !decide_down && limit_down;
            if (!tracking || decide_up || decide_down)
                filter <= 4'sd0;
            else
                filter <= filter_next;
            if (hold_load)
                hold <= MOVE_HOLD;
            else if (hold != 4'd0)
                hold <= hold - 4'd1;

            // one tap per move, in the direction given to the delay line
            if (tap_change)
                tap <= tap + (tap_down ? 7'h7F : 7'h01);

            // tracking step or start of a walk
            if (decide_up || decide_down) begin
                if (decide_up && room_up) begin
                    delay_direction <= 1'b0;
                    move_state      <= 2'd1;
                end else if (decide_down && room_down) begin
                    delay_direction <= 1'b1;
                    move_state      <= 2'd1;
                end else begin
                    walk_up      <= decide_down;
                    walk_earlier <= decide_up;
                end
            end

            // walk half a sample, swap roles, walk again
            if (walk_step) begin
                delay_direction <= !walk_up;
                move_state      <= 2'd1;
            end else if (walk_turn && walk_state == WALK_FIRST) begin
                swap_earlier <= walk_earlier;
                swap_later   <= !walk_earlier;
            end

            if (walk_turning)
                walk_state <= (walk_state == WALK_FIRST) ? WALK_SECOND : TRACK;
            else if (walk_start)
                walk_state <= WALK_FIRST;

            if (walk_step)
                walk_left <= walk_left - 5'd1;
            else if (walk_load)
                walk_left <= WALK_TAPS;
        end
    end

    // =========================================================================
    // Stage D: bit shift register
    // =========================================================================
    reg [11:0] shift;
    reg  [1:0] shift_count;

    always @(posedge clk) begin
        case (bit_count)
            2'd1:    shift <= {shift[10:0], bits[0]};
            2'd2:    shift <= {shift[9:0],  bits[1:0]};
            2'd3:    shift <= {shift[8:0],  bits[2:0]};
            default: shift <= shift;
        endcase
        if (restart)
            shift_count <= 2'd0;
        else
            shift_count <= bit_count;
    end

    // =========================================================================
    // Stage E: comma search
    // =========================================================================
    localparam [9:0] COMMA_NEGATIVE = 10'b0011111010;

    reg [11:0] shift_e;
    reg  [1:0] count_e;
    reg  [2:0] comma_e;

    // A comma is looked for only where its last bit is new in this cycle.
    // The two commas are complements, so each window is compared in chunks
    // for all zeros or all ones against one of them. keep holds the chunk
    // flags as LUT outputs, which gives three levels where Yosys and ABC
    // otherwise build four.
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : search_window
            wire [9:0] difference = shift[9+k:k] ^ COMMA_NEGATIVE;
            (* keep *) wire zero_low  = (difference[3:0] == 4'h0);
            (* keep *) wire ones_low  = (difference[3:0] == 4'hF);
            (* keep *) wire zero_mid  = (difference[7:4] == 4'h0);
            (* keep *) wire ones_mid  = (difference[7:4] == 4'hF);
            (* keep *) wire zero_high = (difference[9:8] == 2'b00) && (shift_count > k);
            (* keep *) wire ones_high = (difference[9:8] == 2'b11) && (shift_count > k);

            always @(posedge clk)
                comma_e[k] <= (zero_low && zero_mid && zero_high) || (ones_low && ones_mid && ones_high);
        end
    endgenerate

    always @(posedge clk) begin
        shift_e <= shift;
        if (restart)
            count_e <= 2'd0;
        else
            count_e <= shift_count;
    end

    // =========================================================================
    // Stage F: word alignment
    // =========================================================================
    // held is one-hot over the bits of the current symbol already received.
    // Adding the new bits is then a rotation, and the symbol ends k bits
    // before the newest bit when held + count_e is 10 + k. No adder or
    // compare sits between the count and the flags.
    reg  [9:0] held;

    wire count_one   = (count_e == 2'd1);
    wire count_two   = (count_e == 2'd2);
    wire count_three = (count_e == 2'd3);

    wire end_0    = (count_one && held[9]) || (count_two && held[8]) || (count_three && held[7]);
    wire end_1    = (count_two && held[9]) || (count_three && held[8]);
    wire end_2    = count_three && held[9];
    wire complete = end_0 || end_1 || end_2;

    wire [9:0] held_next = (count_e == 2'd0) ? held :
                           count_one         ? {held[8:0], held[9]} :
                           count_two         ? {held[7:0], held[9:8]} :
                                               {held[6:0], held[9:7]};

    reg        emit_found;
    reg        emit_complete;
    reg  [1:0] pick;
    reg [11:0] shift_f;
    reg        symbol_misplaced_f;

    // kept as one LUT, so the lock decision stays three levels deep
    (* keep *) wire lock_now = search && (comma_e != 3'b000);

    always @(posedge clk) begin
        shift_f <= shift_e;
        if (restart) begin
            locked             <= 1'b0;
            held               <= 10'd1;
            emit_found         <= 1'b0;
            emit_complete      <= 1'b0;
            symbol_misplaced_f <= 1'b0;
        end else if (!locked) begin
            emit_found         <= lock_now;
            emit_complete      <= 1'b0;
            symbol_misplaced_f <= 1'b0;
            pick               <= comma_e[2] ? 2'd2 : comma_e[1] ? 2'd1 : 2'd0;
            // held is used only while locked, so it follows the commas in
            // every unlocked cycle and lock_now stays off its enable
            held               <= comma_e[2] ? 10'd4 : comma_e[1] ? 10'd2 : 10'd1;
            if (lock_now)
                locked <= 1'b1;
        end else begin
            emit_found    <= 1'b0;
            emit_complete <= complete;
            pick          <= end_2 ? 2'd2 : end_1 ? 2'd1 : 2'd0;
            held          <= held_next;
            // a comma off the symbol boundary counts as a code error
            symbol_misplaced_f <= (comma_e[0] && !end_0) || (comma_e[1] && !end_1) ||
                                  (comma_e[2] && !end_2);
        end
    end

    // =========================================================================
    // Stage G: symbol
    // =========================================================================
    // A comma off the boundary counts against the next symbol, so every
    // misplaced flag since the last symbol goes out with it. The symbol is
    // held until the next one, which the shared decoder relies on.
    reg  misplaced_g;
    reg  misplaced_since;

    wire emit = emit_found || emit_complete;

    always @(posedge clk) begin
        if (restart) begin
            symbol_valid    <= 1'b0;
            misplaced_g     <= 1'b0;
            misplaced_since <= 1'b0;
        end else begin
            symbol_valid    <= emit;
            misplaced_g     <= symbol_misplaced_f;
            misplaced_since <= (misplaced_since || misplaced_g) && !symbol_valid;
        end
        if (emit)
            symbol <= (pick == 2'd2) ? shift_f[11:2] : (pick == 2'd1) ? shift_f[10:1] : shift_f[9:0];
    end

    assign symbol_misplaced = misplaced_g || misplaced_since;

endmodule
