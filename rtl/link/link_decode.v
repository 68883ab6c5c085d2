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
    // six_class: 0 balanced, 1 plus two, 2 minus two, 3 invalid.
    // The 6b table packs {value, class, K28, 000111, 111000, x negative,
    // x positive, x control}.
    localparam SIX_BITS = 13;

    reg  [2:0] four_value;
    reg  [1:0] four_class;
    reg        four_alternate;
    reg        four_primary;

    wire [3:0] four = code[3:0];

    // The tables leave out a default branch on purpose. Yosys then keeps
    // them as logic instead of a ROM, whose address register it would move
    // behind the table and so into the path from the lanes.
    /* verilator lint_off CASEINCOMPLETE */
    function [SIX_BITS-1:0] six_table;
        input [5:0] six;
        reg   [4:0] six_value;
        reg   [1:0] six_class;
        reg         six_k28;
        begin
            six_value = 5'd0;
            six_class = 2'd3;
            six_k28   = 1'b0;
            case (six)
                6'b100111: begin six_value = 5'd0;  six_class = 2'd1; end
                6'b011000: begin six_value = 5'd0;  six_class = 2'd2; end
                6'b011101: begin six_value = 5'd1;  six_class = 2'd1; end
                6'b100010: begin six_value = 5'd1;  six_class = 2'd2; end
                6'b101101: begin six_value = 5'd2;  six_class = 2'd1; end
                6'b010010: begin six_value = 5'd2;  six_class = 2'd2; end
                6'b110001: begin six_value = 5'd3;  six_class = 2'd0; end
                6'b110101: begin six_value = 5'd4;  six_class = 2'd1; end
                6'b001010: begin six_value = 5'd4;  six_class = 2'd2; end
                6'b101001: begin six_value = 5'd5;  six_class = 2'd0; end
                6'b011001: begin six_value = 5'd6;  six_class = 2'd0; end
                6'b111000: begin six_value = 5'd7;  six_class = 2'd0; end
                6'b000111: begin six_value = 5'd7;  six_class = 2'd0; end
                6'b111001: begin six_value = 5'd8;  six_class = 2'd1; end
                6'b000110: begin six_value = 5'd8;  six_class = 2'd2; end
                6'b100101: begin six_value = 5'd9;  six_class = 2'd0; end
                6'b010101: begin six_value = 5'd10; six_class = 2'd0; end
                6'b110100: begin six_value = 5'd11; six_class = 2'd0; end
                6'b001101: begin six_value = 5'd12; six_class = 2'd0; end
                6'b101100: begin six_value = 5'd13; six_class = 2'd0; end
                6'b011100: begin six_value = 5'd14; six_class = 2'd0; end
                6'b010111: begin six_value = 5'd15; six_class = 2'd1; end
                6'b101000: begin six_value = 5'd15; six_class = 2'd2; end
                6'b011011: begin six_value = 5'd16; six_class = 2'd1; end
                6'b100100: begin six_value = 5'd16; six_class = 2'd2; end
                6'b100011: begin six_value = 5'd17; six_class = 2'd0; end
                6'b010011: begin six_value = 5'd18; six_class = 2'd0; end
                6'b110010: begin six_value = 5'd19; six_class = 2'd0; end
                6'b001011: begin six_value = 5'd20; six_class = 2'd0; end
                6'b101010: begin six_value = 5'd21; six_class = 2'd0; end
                6'b011010: begin six_value = 5'd22; six_class = 2'd0; end
                6'b111010: begin six_value = 5'd23; six_class = 2'd1; end
                6'b000101: begin six_value = 5'd23; six_class = 2'd2; end
                6'b110011: begin six_value = 5'd24; six_class = 2'd1; end
                6'b001100: begin six_value = 5'd24; six_class = 2'd2; end
                6'b100110: begin six_value = 5'd25; six_class = 2'd0; end
                6'b010110: begin six_value = 5'd26; six_class = 2'd0; end
                6'b110110: begin six_value = 5'd27; six_class = 2'd1; end
                6'b001001: begin six_value = 5'd27; six_class = 2'd2; end
                6'b001110: begin six_value = 5'd28; six_class = 2'd0; end
                6'b101110: begin six_value = 5'd29; six_class = 2'd1; end
                6'b010001: begin six_value = 5'd29; six_class = 2'd2; end
                6'b011110: begin six_value = 5'd30; six_class = 2'd1; end
                6'b100001: begin six_value = 5'd30; six_class = 2'd2; end
                6'b101011: begin six_value = 5'd31; six_class = 2'd1; end
                6'b010100: begin six_value = 5'd31; six_class = 2'd2; end
                6'b001111: begin six_value = 5'd28; six_class = 2'd1; six_k28 = 1'b1; end
                6'b110000: begin six_value = 5'd28; six_class = 2'd2; six_k28 = 1'b1; end
            endcase
            six_table = {six_value, six_class, six_k28,
                         six == 6'b000111, six == 6'b111000,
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
        four_class     = 2'd0;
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
        case (four)
            4'b1011, 4'b1101, 4'b1110, 4'b0111: four_class = 2'd1;
            4'b0100, 4'b0010, 4'b0001, 4'b1000: four_class = 2'd2;
            4'b0000, 4'b1111:                   four_class = 2'd3;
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
    reg  [1:0]             part_four_class;
    reg                    part_four_high;
    reg                    part_four_low;
    reg                    part_alternate;
    reg                    part_primary;

    integer part;
    always @(posedge clk) begin
        if (rst)
            part_valid <= 1'b0;
        else
            part_valid <= s0_valid;
        part_lane       <= s0_lane;
        part_misplaced  <= s0_misplaced;
        part_select     <= code[9:8];
        for (part = 0; part < 4; part = part + 1)
            part_six[SIX_BITS * part +: SIX_BITS] <= six_table({part[1:0], code[7:4]});
        part_four_value <= four_value;
        part_four_class <= four_class;
        part_four_high  <= (four == 4'b0011);
        part_four_low   <= (four == 4'b1100);
        part_alternate  <= four_alternate;
        part_primary    <= four_primary;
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
    reg [1:0] s1_six_class;
    reg [1:0] s1_four_class;
    reg       s1_six_high;      // 000111, needs positive disparity
    reg       s1_six_low;       // 111000, needs negative disparity
    reg       s1_four_high;     // 0011
    reg       s1_four_low;      // 1100
    reg       s1_k28;
    reg       s1_alternate;
    reg       s1_primary;
    reg       s1_x_negative;    // 17, 18, 20 take the alternate 7 at negative disparity
    reg       s1_x_positive;    // 11, 13, 14 take it at positive disparity
    reg       s1_x_control;     // 23, 27, 29, 30 form K.x.7

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= part_valid;
        s1_lane       <= part_lane;
        s1_misplaced  <= part_misplaced;
        {s1_six_value, s1_six_class, s1_k28, s1_six_high, s1_six_low,
         s1_x_negative, s1_x_positive, s1_x_control} <= six_bits;
        s1_four_value <= part_four_value;
        s1_four_class <= part_four_class;
        s1_four_high  <= part_four_high;
        s1_four_low   <= part_four_low;
        s1_alternate  <= part_alternate;
        s1_primary    <= part_primary;
    end

    // =========================================================================
    // Stage 2: classify
    // =========================================================================
    // Each sub-block either forces the disparity after it or keeps it, and
    // is wrong at one running disparity. The 6b block is judged for both
    // disparities at the start of the symbol, and gives the disparity before
    // the 4b block for each (middle).
    reg       s2_valid;
    reg       s2_lane;
    reg       s2_misplaced;
    reg [7:0] s2_byte;
    reg       s2_control;
    reg       s2_bad;
    reg       s2_wrong_positive, s2_wrong_negative;
    reg       s2_end_set, s2_end_level;

    // Alternate 7 is data only after 17, 18, 20 (negative) or 11, 13, 14
    // (positive), and the primary 7 is illegal exactly there.
    wire need_negative = !s1_k28 && ((s1_alternate && s1_x_negative) || (s1_primary && s1_x_positive));
    wire need_positive = !s1_k28 && ((s1_alternate && s1_x_positive) || (s1_primary && s1_x_negative));

    wire six_error_positive  = (s1_six_class == 2'd1) || s1_six_low;
    wire six_error_negative  = (s1_six_class == 2'd2) || s1_six_high;
    wire middle_positive     = (s1_six_class == 2'd1) || s1_six_high ||
                               ((s1_six_class != 2'd2) && !s1_six_low);
    wire middle_negative     = (s1_six_class == 2'd1) || s1_six_high;
    wire four_error_positive = (s1_four_class == 2'd1) || s1_four_low || need_negative;
    wire four_error_negative = (s1_four_class == 2'd2) || s1_four_high || need_positive;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_lane      <= s1_lane;
        s2_misplaced <= s1_misplaced;
        s2_byte      <= {s1_four_value, s1_six_value};
        s2_control   <= s1_k28 || (s1_alternate && s1_x_control);
        s2_bad       <= (s1_six_class == 2'd3) || (s1_four_class == 2'd3) ||
                        (s1_k28 && s1_primary) ||
                        (!s1_k28 && s1_alternate && !s1_x_control && !s1_x_negative && !s1_x_positive);

        // symbol wrong at each starting disparity, formed here so that the
        // running disparity of stage 3 only selects
        s2_wrong_positive      <= six_error_positive ||
                                  (middle_positive ? four_error_positive : four_error_negative);
        s2_wrong_negative      <= six_error_negative ||
                                  (middle_negative ? four_error_positive : four_error_negative);

        // disparity after the whole symbol, when either sub-block sets it
        s2_end_set             <= (s1_six_class == 2'd1) || (s1_six_class == 2'd2) ||
                                  s1_six_high || s1_six_low ||
                                  (s1_four_class == 2'd1) || (s1_four_class == 2'd2) ||
                                  s1_four_high || s1_four_low;
        s2_end_level           <= ((s1_four_class == 2'd1) || (s1_four_class == 2'd2) ||
                                   s1_four_high || s1_four_low) ?
                                  ((s1_four_class == 2'd1) || s1_four_high) :
                                  ((s1_six_class == 2'd1) || s1_six_high);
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
    reg  [1:0] disparity;   // 1 positive
    reg  [1:0] known;
    reg  [1:0] wrong;

    wire wrong_positive = s2_wrong_positive;
    wire wrong_negative = s2_wrong_negative;

    wire running    = disparity[s2_lane];
    wire certain    = known[s2_lane];
    wire code_wrong = s2_bad || (certain ? (running ? wrong_positive : wrong_negative) :
                                           (wrong_positive && wrong_negative));
    wire ending     = s2_end_set ? s2_end_level : running;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 2'b00;
            disparity <= 2'b00;
            known     <= 2'b00;
            wrong     <= 2'b00;
        end else begin
            out_valid <= {s2_valid && s2_lane, s2_valid && !s2_lane};
            if (s2_valid) begin
                disparity[s2_lane] <= ending;
                known[s2_lane]     <= !code_wrong && (certain || s2_end_set);
                wrong[s2_lane]     <= code_wrong;
            end
        end
        out_byte    <= s2_byte;
        out_control <= s2_control;
        out_error   <= code_wrong || (s2_misplaced && !wrong[s2_lane]);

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
