// -----------------------------------------------------------------------------
// link_frame.v  Lane pairing, frame assembly and CRC check
// -----------------------------------------------------------------------------
module link_frame (
    input             clk,
    input             rst,
    input             aligned,
    input             clear,        // rst || !aligned, from its own register

    // One decoded symbol per cycle, tagged with the lane it came from
    input             lane0_valid,
    input             lane1_valid,
    input       [7:0] symbol_byte,
    input             symbol_control,
    input             symbol_error,
    input             symbol_start,
    input             symbol_mark,

    output            fifo_write,
    output     [35:0] fifo_word,
    output reg        fifo_commit,
    output reg        fifo_discard,
    input             fifo_full,

    output reg        event_frame,
    output reg        event_mark,
    output reg        event_crc,
    output reg        event_short,
    output reg        event_full
);

    // =========================================================================
    // Lane queues
    // =========================================================================
    // Entries are {mark, start, error, control, byte}. Start marks K27.7 and
    // K23.7, and mark tells K23.7 from K27.7.
    reg  [11:0] queue0 [0:3];
    reg  [11:0] queue1 [0:3];
    reg  [1:0] head0, tail0, head1, tail1;
    reg  [2:0] count0, count1;

    wire [11:0] front0 = queue0[head0];
    wire [11:0] front1 = queue1[head1];

    // The queue fronts are looked at through registers one cycle old, and no
    // decision is taken in the cycle after a pop or a flush, when they are
    // stale. A queue is popped by a pair, by a start on the other lane alone,
    // and when it is full while the other is empty. That choice is registered
    // with the fronts, so each pop is one LUT from ready.
    reg  [9:0] front0_q, front1_q;
    reg        start0, start1;
    reg        mark0, mark1;
    reg        both;
    reg        take0, take1;
    reg        ready;

    wire pair = ready && both && (start0 == start1);
    wire pop0 = ready && take0;
    wire pop1 = ready && take1;

    wire both_next = (count0 != 3'd0) && (count1 != 3'd0);

    always @(posedge clk) begin
        front0_q <= front0[9:0];
        front1_q <= front1[9:0];
        start0   <= front0[10];
        start1   <= front1[10];
        mark0    <= front0[11];
        mark1    <= front1[11];
        both     <= both_next;
        take0    <= (both_next && !(front0[10] && !front1[10])) || (count0 == 3'd4 && count1 == 3'd0);
        take1    <= (both_next && !(front1[10] && !front0[10])) || (count1 == 3'd4 && count0 == 3'd0);
    end

    always @(posedge clk) begin
        if (lane0_valid)
            queue0[tail0] <= {symbol_mark, symbol_start, symbol_error, symbol_control, symbol_byte};
        if (lane1_valid)
            queue1[tail1] <= {symbol_mark, symbol_start, symbol_error, symbol_control, symbol_byte};
    end

    // Both outcomes of a pop are formed first and kept as LUT outputs, so
    // the pop decision only selects between them in the last level.
    (* keep *) wire [2:0] count0_kept   = lane0_valid ? count_up(count0) : count0;
    (* keep *) wire [2:0] count0_popped = lane0_valid ? count0 : count_down(count0);
    (* keep *) wire [2:0] count1_kept   = lane1_valid ? count_up(count1) : count1;
    (* keep *) wire [2:0] count1_popped = lane1_valid ? count1 : count_down(count1);

    function [2:0] count_up;
        input [2:0] count;
        case (count)
            3'd0:    count_up = 3'd1;
            3'd1:    count_up = 3'd2;
            3'd2:    count_up = 3'd3;
            default: count_up = 3'd4;
        endcase
    endfunction

    function [2:0] count_down;
        input [2:0] count;
        case (count)
            3'd4:    count_down = 3'd3;
            3'd3:    count_down = 3'd2;
            3'd2:    count_down = 3'd1;
            default: count_down = 3'd0;
        endcase
    endfunction

    always @(posedge clk) begin
        if (clear) begin
            head0  <= 2'd0;
            tail0  <= 2'd0;
            count0 <= 3'd0;
            head1  <= 2'd0;
            tail1  <= 2'd0;
            count1 <= 3'd0;
        end else begin
            if (lane0_valid)
                tail0 <= tail0 + 2'd1;
            if (pop0)
                head0 <= head0 + 2'd1;
            count0 <= pop0 ? count0_popped : count0_kept;
            if (lane1_valid)
                tail1 <= tail1 + 2'd1;
            if (pop1)
                head1 <= head1 + 2'd1;
            count1 <= pop1 ? count1_popped : count1_kept;
        end
    end

    // =========================================================================
    // Pair register
    // =========================================================================
    // the pair is classified as it is taken
    reg       pair_valid;
    reg [7:0] pair0, pair1;
    reg       pair_start_frame;
    reg       pair_start_mark;
    reg       pair_opens;
    reg       pair_data;
    reg       second_half;

    wire opens_frame = start0 && !mark0 && !front0_q[9] && start1 && !mark1 && !front1_q[9];
    wire opens_mark  = start0 && mark0 && !front0_q[9] && start1 && mark1 && !front1_q[9];

    // not ready in the cycle after a pop or a flush, nor while the engine
    // takes a pair
    always @(posedge clk) begin
        if (clear) begin
            pair_valid <= 1'b0;
            pair_opens <= 1'b0;
            ready      <= 1'b0;
        end else begin
            pair_valid <= pair;
            pair_opens <= pair && (opens_frame || opens_mark);
            ready      <= !pop0 && !pop1 && !(pair_valid && pair_data);
        end
        if (pair) begin
            pair0            <= front0_q[7:0];
            pair1            <= front1_q[7:0];
            pair_start_frame <= opens_frame;
            pair_start_mark  <= opens_mark;
            pair_data        <= front0_q[9:8] == 2'b00 && front1_q[9:8] == 2'b00;
        end
    end

    // =========================================================================
    // Frame control
    // =========================================================================
    // Data pairs left in the frame; a hit frame has 33 after its start pair,
    // a time mark 4.
    reg  [5:0] pairs_left;
    reg        in_frame;
    reg        byte_valid;
    reg  [7:0] byte_value;
    reg        frame_start;
    reg        frame_mark;
    reg        frame_cut;

    always @(posedge clk) begin
        byte_valid  <= 1'b0;
        frame_start <= !clear && pair_opens;
        frame_cut   <= 1'b0;
        if (rst) begin
            pairs_left  <= 6'd0;
            in_frame    <= 1'b0;
            second_half <= 1'b0;
        end else if (!aligned) begin
            second_half <= 1'b0;
            pairs_left  <= 6'd0;
            in_frame    <= 1'b0;
            frame_cut   <= in_frame;
        end else begin
            second_half <= 1'b0;
            if (second_half) begin
                byte_valid <= 1'b1;
                byte_value <= pair1;
            end
            if (pair_valid && pair_data && in_frame) begin
                byte_valid  <= 1'b1;
                byte_value  <= pair0;
                second_half <= 1'b1;
                pairs_left  <= pairs_left - 6'd1;
                in_frame    <= (pairs_left != 6'd1);
            end else if (pair_valid && !pair_data) begin
                frame_cut   <= in_frame;
                frame_mark  <= pair_start_mark;
                pairs_left  <= pair_start_frame ? 6'd33 : pair_start_mark ? 6'd4 : 6'd0;
                in_frame    <= pair_start_frame || pair_start_mark;
            end
        end
    end

    // =========================================================================
    // Byte engine
    // =========================================================================
    // The position flags describe the byte at index and are worked out one
    // byte ahead.
    reg        is_mark;
    reg  [6:0] index;
    reg [15:0] crc;
    reg [23:0] gather;
    reg        overflow;
    reg        finish;
    reg        judge;
    reg        crc_zero;
    reg        clean_frame;
    reg        clean_mark;
    reg        at_data;
    reg        at_word;
    reg        at_first;
    reg        at_data_end;
    reg        at_last;

    wire [15:0] crc_next = crc_byte(crc, byte_value);

    // The word goes to the FIFO in the cycle of its last byte, straight from
    // the gather register. Bytes past the data enter the gather as zero, so
    // the last word of a time mark is written with the last CRC byte and
    // carries its two zero bytes without a multiplexer.
    wire [7:0] data_byte = at_data ? byte_value : 8'h00;
    wire       word_last = is_mark ? at_last : at_data_end;

    assign fifo_write = !rst && byte_valid && at_word && !fifo_full && !overflow;
    assign fifo_word  = {at_first, word_last, is_mark, 1'b0, gather, data_byte};

    // flags of the next byte, from equality tests on this byte's index
    wire next_data_end = is_mark ? (index == 7'd4) : (index == 7'd62);
    wire next_last     = is_mark ? (index == 7'd6) : (index == 7'd64);
    wire next_data     = at_data && !at_data_end;
    wire next_word     = (index[1:0] == 2'd2) && (next_data || is_mark);

    always @(posedge clk) begin
        fifo_commit  <= 1'b0;
        fifo_discard <= 1'b0;
        event_frame  <= 1'b0;
        event_mark   <= 1'b0;
        event_crc    <= 1'b0;
        event_short  <= 1'b0;
        event_full   <= 1'b0;
        finish       <= 1'b0;
        judge        <= 1'b0;

        if (rst) begin
            index <= 7'd0;
        end else begin
            // cut short, then a new frame
            if (frame_cut) begin
                fifo_discard <= 1'b1;
                event_short  <= 1'b1;
            end
            if (frame_start) begin
                is_mark     <= frame_mark;
                index       <= 7'd0;
                crc         <= 16'hFFFF;
                overflow    <= 1'b0;
                at_data     <= 1'b1;
                at_word     <= 1'b0;
                at_first    <= 1'b0;
                at_data_end <= 1'b0;
                at_last     <= 1'b0;
            end

            // one payload byte
            if (byte_valid) begin
                crc         <= crc_next;
                index       <= index + 7'd1;
                finish      <= at_last;
                at_data     <= next_data;
                at_word     <= next_word;
                at_first    <= index == 7'd2;
                at_data_end <= next_data_end;
                at_last     <= next_last;
                gather      <= {gather[15:0], data_byte};
                if (at_word && fifo_full)
                    overflow <= 1'b1;
            end

            // CRC over the whole frame leaves zero. The zero test and the
            // frame's flags are registered the cycle before the verdict, so
            // that the event and FIFO controls are one LUT each. No byte or
            // start arrives between the two cycles.
            judge       <= finish;
            crc_zero    <= crc == 16'h0000;
            clean_frame <= !overflow && !is_mark;
            clean_mark  <= !overflow && is_mark;
            if (judge) begin
                if (!crc_zero) begin
                    fifo_discard <= 1'b1;
                    event_crc    <= 1'b1;
                end else if (overflow) begin
                    fifo_discard <= 1'b1;
                    event_full   <= 1'b1;
                end else begin
                    fifo_commit <= 1'b1;
                    event_frame <= clean_frame;
                    event_mark  <= clean_mark;
                end
            end
        end
    end

    // =========================================================================
    // CRC-16/CCITT-FALSE, one byte
    // =========================================================================
    function [15:0] crc_byte;
        input [15:0] value;
        input  [7:0] data;
        integer i;
        reg [15:0] c;
        begin
            c = value ^ {data, 8'h00};
            for (i = 0; i < 8; i = i + 1)
                c = c[15] ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
            crc_byte = c;
        end
    endfunction

endmodule
