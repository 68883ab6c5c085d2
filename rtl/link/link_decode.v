// -----------------------------------------------------------------------------
// link_decode.v  8b/10b decoder shared by the two lanes of a tile
// -----------------------------------------------------------------------------
module link_decode #(
    parameter [3:0] FAIL_SCORE = 4'd8
) (
    input            clk,
    input            rst,

    input            lane0_valid,
    input      [9:0] lane0_symbol,
    input            lane0_misplaced,
    input            lane1_valid,
    input      [9:0] lane1_symbol,
    input            lane1_misplaced,

    output reg [1:0] out_valid,
    output reg [7:0] out_byte,
    output reg       out_control,
    output reg       out_error,
    output reg       out_start,
    output reg       out_mark,
    output     [1:0] failed
);

    // =========================================================================
    // Lane arbitration
    // =========================================================================
    // Symbols of one lane are at least three cycles apart and each lane holds
    // its symbol until the next, so a lane 1 symbol that meets one of lane 0
    // is simply taken a cycle later.
    reg       spare_valid;
    reg       spare_misplaced;
    reg       s0_valid;
    reg       s0_lane;
    reg       s0_misplaced;
    reg       s0_flip;
    reg [9:0] s0_code;

    always @(posedge clk) begin
        if (rst) begin
            spare_valid <= 1'b0;
            s0_valid    <= 1'b0;
        end else begin
            spare_valid <= lane1_valid && lane0_valid;
            s0_valid    <= lane0_valid || lane1_valid || spare_valid;
        end
        spare_misplaced <= lane1_misplaced;
        s0_lane         <= !lane0_valid;
        s0_code         <= lane0_valid ? lane0_symbol : lane1_symbol;
        s0_flip         <= (lane0_valid ? lane0_symbol[9:4] : lane1_symbol[9:4]) == 6'b110000;
        s0_misplaced    <= lane0_valid ? lane0_misplaced :
                           spare_valid ? spare_misplaced : lane1_misplaced;
    end

    wire [9:0] code = s0_code;

    // =========================================================================
    // Sub-block tables
    // =========================================================================
    // Code bits are abcdei fghj with bit a in code[9].
    // A sub-block is either wrong at positive or wrong at negative running
    // disparity, and then it sets the disparity after it to its level, or it
    // is neutral and keeps the disparity. The 6b table packs {value, wrong
    // positive, wrong negative, level, invalid, K28, x negative, x positive,
    // x control}.
    localparam SIX_BITS = 13;

    reg  [2:0] four_value;
    reg        four_alternate;
    reg        four_primary;
    reg        four_wrong_positive;
    reg        four_wrong_negative;
    reg        four_level;
    reg        four_invalid;

    wire [3:0] four = code[3:0];

    // The tables leave out a default branch on purpose. Yosys then keeps
    // them as logic instead of a ROM, whose address register it would move
    // behind the table and so into the path from the lanes.
    /* verilator lint_off CASEINCOMPLETE */
    function [SIX_BITS-1:0] six_table;
        input [5:0] six;
        reg   [4:0] six_value;
        reg   [2:0] six_sign;   // wrong positive, wrong negative, level
        reg         six_invalid;
        reg         six_k28;
        begin
            six_value   = 5'd0;
            six_sign    = 3'b000;
            six_invalid = 1'b1;
            six_k28     = 1'b0;
            case (six)
                6'b100111: begin six_value = 5'd0;  six_sign = 3'b101; six_invalid = 1'b0; end
                6'b011000: begin six_value = 5'd0;  six_sign = 3'b010; six_invalid = 1'b0; end
                6'b011101: begin six_value = 5'd1;  six_sign = 3'b101; six_invalid = 1'b0; end
                6'b100010: begin six_value = 5'd1;  six_sign = 3'b010; six_invalid = 1'b0; end
                6'b101101: begin six_value = 5'd2;  six_sign = 3'b101; six_invalid = 1'b0; end
                6'b010010: begin six_value = 5'd2;  six_sign = 3'b010; six_invalid = 1'b0; end
                6'b110001: begin six_value = 5'd3;  six_invalid = 1'b0; end
                6'b110101: begin six_value = 5'd4;  six_sign = 3'b101; six_invalid = 1'b0; end
                6'b001010: begin six_value = 5'd4;  six_sign = 3'b010; six_invalid = 1'b0; end
                6'b101001: begin six_value = 5'd5;  six_invalid = 1'b0; end
                6'b011001: begin six_value = 5'd6;  six_invalid = 1'b0; end
                6'b111000: begin six_value = 5'd7;  six_sign = 3'b100; six_invalid = 1'b0; end
                6'b000111: begin six_value = 5'd7;  six_sign = 3'b011; six_invalid = 1'b0; end
                6'b111001: begin six_value = 5'd8;  six_sign = 3'b101; six_invalid = 1'b0; end
                6'b000110: begin six_value = 5'd8;  six_sign = 3'b010; six_invalid = 1'b0; end
                6'b100101: begin six_value = 5'd9;  six_invalid = 1'b0; end
                6'b010101: begin six_value = 5'd10; six_invalid = 1'b0; end
                6'b110100: begin six_value = 5'd11; six_invalid = 1'b0; end
                6'b001101: begin six_value = 5'd12; six_invalid = 1'b0; end
                6'b101100: begin six_value = 5'd13; six_invalid = 1'b0; end
                6'b011100: begin six_value = 5'd14; six_invalid = 1'b0; end
                6'b010111: begin six_value = 5'd15; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b101000: begin six_value = 5'd15; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b011011: begin six_value = 5'd16; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b100100: begin six_value = 5'd16; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b100011: begin six_value = 5'd17; six_invalid = 1'b0; end
                6'b010011: begin six_value = 5'd18; six_invalid = 1'b0; end
                6'b110010: begin six_value = 5'd19; six_invalid = 1'b0; end
                6'b001011: begin six_value = 5'd20; six_invalid = 1'b0; end
                6'b101010: begin six_value = 5'd21; six_invalid = 1'b0; end
                6'b011010: begin six_value = 5'd22; six_invalid = 1'b0; end
                6'b111010: begin six_value = 5'd23; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b000101: begin six_value = 5'd23; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b110011: begin six_value = 5'd24; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b001100: begin six_value = 5'd24; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b100110: begin six_value = 5'd25; six_invalid = 1'b0; end
                6'b010110: begin six_value = 5'd26; six_invalid = 1'b0; end
                6'b110110: begin six_value = 5'd27; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b001001: begin six_value = 5'd27; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b001110: begin six_value = 5'd28; six_invalid = 1'b0; end
                6'b101110: begin six_value = 5'd29; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b010001: begin six_value = 5'd29; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b011110: begin six_value = 5'd30; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b100001: begin six_value = 5'd30; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b101011: begin six_value = 5'd31; six_sign = 3'b101; six_invalid = 1'b0; end
                6'b010100: begin six_value = 5'd31; six_sign = 3'b010; six_invalid = 1'b0; end
                6'b001111: begin six_value = 5'd28; six_sign = 3'b101; six_invalid = 1'b0; six_k28 = 1'b1; end
                6'b110000: begin six_value = 5'd28; six_sign = 3'b010; six_invalid = 1'b0; six_k28 = 1'b1; end
            endcase
            six_table = {six_value, six_sign, six_invalid, six_k28,
                         six == 6'b100011 || six == 6'b010011 || six == 6'b001011,
                         six == 6'b110100 || six == 6'b101100 || six == 6'b011100,
                         six == 6'b111010 || six == 6'b000101 || six == 6'b110110 ||
                         six == 6'b001001 || six == 6'b101110 || six == 6'b010001 ||
                         six == 6'b011110 || six == 6'b100001};
        end
    endfunction

    // K28 after 110000 carries the complemented fghj of the data table. The
    // test is made a stage early, so the 4b table sees five inputs.
    wire [3:0] four_code = s0_flip ? ~four : four;

    always @(*) begin
        four_value     = 3'd0;
        four_alternate = 1'b0;
        four_primary   = 1'b0;
        case (four_code)
            4'b1011, 4'b0100: four_value = 3'd0;
            4'b1001:          four_value = 3'd1;
            4'b0101:          four_value = 3'd2;
            4'b1100, 4'b0011: four_value = 3'd3;
            4'b1101, 4'b0010: four_value = 3'd4;
            4'b1010:          four_value = 3'd5;
            4'b0110:          four_value = 3'd6;
            4'b1110, 4'b0001: begin four_value = 3'd7; four_primary = 1'b1; end
            4'b0111, 4'b1000: begin four_value = 3'd7; four_alternate = 1'b1; end
        endcase
        // 0011 needs positive and 1100 negative disparity, both keep it
        four_wrong_positive = 1'b0;
        four_wrong_negative = 1'b0;
        four_level          = 1'b0;
        four_invalid        = 1'b0;
        case (four)
            4'b1011, 4'b1101, 4'b1110, 4'b0111: begin four_wrong_positive = 1'b1; four_level = 1'b1; end
            4'b0100, 4'b0010, 4'b0001, 4'b1000: four_wrong_negative = 1'b1;
            4'b0011:                            begin four_wrong_negative = 1'b1; four_level = 1'b1; end
            4'b1100:                            four_wrong_positive = 1'b1;
            4'b0000, 4'b1111:                   four_invalid = 1'b1;
        endcase
    end
    /* verilator lint_on CASEINCOMPLETE */

    // =========================================================================
    // Part stage: 6b table split on its first two bits
    // =========================================================================
    // Every output of the 6b table is registered as its four cofactors over
    // code[9:8], one LUT each, and stage 1 selects among them. The whole
    // table in one stage was six LUT levels deep and missed the link clock.
    reg                    part_valid;
    reg                    part_lane;
    reg                    part_misplaced;
    reg  [1:0]             part_select;
    reg  [4*SIX_BITS-1:0]  part_six;
    reg  [2:0]             part_four_value;
    reg                    part_four_wrong_positive;
    reg                    part_four_wrong_negative;
    reg                    part_four_level;
    reg                    part_four_invalid;
    reg                    part_alternate;
    reg                    part_primary;

    integer part;
    always @(posedge clk) begin
        if (rst)
            part_valid <= 1'b0;
        else
            part_valid <= s0_valid;
        part_lane                <= s0_lane;
        part_misplaced           <= s0_misplaced;
        part_select              <= code[9:8];
        for (part = 0; part < 4; part = part + 1)
            part_six[SIX_BITS * part +: SIX_BITS] <= six_table({part[1:0], code[7:4]});
        part_four_value          <= four_value;
        part_four_wrong_positive <= four_wrong_positive;
        part_four_wrong_negative <= four_wrong_negative;
        part_four_level          <= four_level;
        part_four_invalid        <= four_invalid;
        part_alternate           <= four_alternate;
        part_primary             <= four_primary;
    end

    wire [SIX_BITS-1:0] six_bits = part_six[SIX_BITS * part_select +: SIX_BITS];

    // =========================================================================
    // Stage 1: sub-block lookup
    // =========================================================================
    reg       s1_valid;
    reg       s1_lane;
    reg       s1_misplaced;
    reg [4:0] s1_six_value;
    reg [2:0] s1_four_value;
    reg       s1_six_wrong_positive;
    reg       s1_six_wrong_negative;
    reg       s1_six_level;
    reg       s1_six_invalid;
    reg       s1_four_wrong_positive;
    reg       s1_four_wrong_negative;
    reg       s1_four_level;
    reg       s1_four_invalid;
    reg       s1_k28;
    reg       s1_alternate;
    reg       s1_primary;
    reg       s1_x_negative;    // 17, 18, 20 take the alternate 7 at negative disparity
    reg       s1_x_positive;    // 11, 13, 14 take it at positive disparity
    reg       s1_x_control;     // 23, 27, 29, 30 form K.x.7
    reg       s1_need_negative;
    reg       s1_need_positive;

    // Alternate 7 is data only after 17, 18, 20 (negative) or 11, 13, 14
    // (positive), and the primary 7 is illegal exactly there.
    wire six_k28        = six_bits[4];
    wire six_x_negative = six_bits[2];
    wire six_x_positive = six_bits[1];

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= part_valid;
        s1_lane          <= part_lane;
        s1_misplaced     <= part_misplaced;
        {s1_six_value, s1_six_wrong_positive, s1_six_wrong_negative, s1_six_level, s1_six_invalid,
         s1_k28, s1_x_negative, s1_x_positive, s1_x_control} <= six_bits;
        s1_four_value          <= part_four_value;
        s1_four_wrong_positive <= part_four_wrong_positive;
        s1_four_wrong_negative <= part_four_wrong_negative;
        s1_four_level          <= part_four_level;
        s1_four_invalid        <= part_four_invalid;
        s1_alternate           <= part_alternate;
        s1_primary             <= part_primary;
        s1_need_negative       <= !six_k28 && ((part_alternate && six_x_negative) ||
                                               (part_primary && six_x_positive));
        s1_need_positive       <= !six_k28 && ((part_alternate && six_x_positive) ||
                                               (part_primary && six_x_negative));
    end

    // =========================================================================
    // Stage 2: classify
    // =========================================================================
    // The symbol is judged for each running disparity at its start, and the
    // lane's disparity is looked up here, so stage 3 only selects. The
    // lookup sees the result of the lane's previous symbol only because the
    // symbols of one lane reach stage 3 at least two cycles apart.
    reg [1:0] s2_lane_valid;
    reg       s2_misplaced;
    reg [7:0] s2_byte;
    reg       s2_control;
    reg       s2_bad;
    reg       s2_wrong_positive, s2_wrong_negative;
    reg       s2_end_set, s2_end_level;
    reg       s2_certain, s2_running, s2_after_error;
    reg       s2_keeps_known;   // known after the symbol unless the disparity check fails

    wire six_set  = s1_six_wrong_positive || s1_six_wrong_negative;
    wire four_set = s1_four_wrong_positive || s1_four_wrong_negative;

    // disparity before the 4b block, for each disparity at the start
    wire middle_positive = !six_set || s1_six_level;
    wire middle_negative = s1_six_level;

    wire four_error_positive = s1_four_wrong_positive || s1_need_negative;
    wire four_error_negative = s1_four_wrong_negative || s1_need_positive;

    wire bad = s1_six_invalid || s1_four_invalid || (s1_k28 && s1_primary) ||
               (!s1_k28 && s1_alternate && !s1_x_control && !s1_x_negative && !s1_x_positive);

    reg  [1:0] disparity;   // 1 positive
    reg  [1:0] known;
    reg  [1:0] wrong;

    always @(posedge clk) begin
        if (rst)
            s2_lane_valid <= 2'b00;
        else
            s2_lane_valid <= {s1_valid && s1_lane, s1_valid && !s1_lane};
        s2_misplaced      <= s1_misplaced;
        s2_byte           <= {s1_four_value, s1_six_value};
        s2_control        <= s1_k28 || (s1_alternate && s1_x_control);
        s2_bad            <= bad;
        s2_wrong_positive <= s1_six_wrong_positive ||
                             (middle_positive ? four_error_positive : four_error_negative);
        s2_wrong_negative <= s1_six_wrong_negative ||
                             (middle_negative ? four_error_positive : four_error_negative);
        s2_end_set        <= six_set || four_set;
        s2_end_level      <= four_set ? s1_four_level : s1_six_level;
        s2_certain        <= known[s1_lane];
        s2_running        <= disparity[s1_lane];
        s2_after_error    <= wrong[s1_lane];
        s2_keeps_known    <= !bad && (known[s1_lane] || six_set || four_set);
    end

    // =========================================================================
    // Stage 3: running disparity per lane
    // =========================================================================
    // After a code error the running disparity of the lane is unknown. The
    // next symbols are then only required to be legal at either disparity,
    // and the first one that sets the disparity makes it known again. The
    // disparity rule of a wrong 1100 or 0011 would otherwise fail the next
    // legal symbol as well. A corrupted symbol can also form a comma with
    // the start of the next one, so a misplaced comma right after a code
    // error is not counted again.
    wire wrong_here = s2_certain ? (s2_running ? s2_wrong_positive : s2_wrong_negative) :
                                   (s2_wrong_positive && s2_wrong_negative);
    wire code_wrong = s2_bad || wrong_here;
    wire ending     = s2_end_set ? s2_end_level : s2_running;

    integer lane;
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 2'b00;
            disparity <= 2'b00;
            known     <= 2'b00;
            wrong     <= 2'b00;
        end else begin
            out_valid <= s2_lane_valid;
            for (lane = 0; lane < 2; lane = lane + 1)
                if (s2_lane_valid[lane]) begin
                    disparity[lane] <= ending;
                    known[lane]     <= !wrong_here && s2_keeps_known;
                    wrong[lane]     <= code_wrong;
                end
        end
        out_byte    <= s2_byte;
        out_control <= s2_control;
        out_error   <= code_wrong || (s2_misplaced && !s2_after_error);

        // start symbols K27.7 and K23.7 for the lane pairing
        out_start   <= s2_control && (s2_byte == 8'hFB || s2_byte == 8'hF7);
        out_mark    <= s2_byte == 8'hF7;
    end

    // =========================================================================
    // Error score per lane
    // =========================================================================
    // The score rises by one per code error and falls by one per 16 clean
    // symbols. A lane fails when it reaches FAIL_SCORE. The score is a cycle
    // behind the symbol, so failed comes straight from it to keep the lane's
    // timing of a failure.
    reg [3:0] score [0:1];
    reg [3:0] clean [0:1];

    integer k;
    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (rst) begin
                score[k] <= 4'd0;
                clean[k] <= 4'd0;
            end else begin
                if (out_valid[k]) begin
                    if (out_error) begin
                        clean[k] <= 4'd0;
                        if (score[k] != 4'd15)
                            score[k] <= score[k] + 4'd1;
                    end else begin
                        clean[k] <= clean[k] + 4'd1;
                        if (clean[k] == 4'd15 && score[k] != 4'd0)
                            score[k] <= score[k] - 4'd1;
                    end
                end
            end
        end
    end

    assign failed = {score[1] >= FAIL_SCORE, score[0] >= FAIL_SCORE};

endmodule
