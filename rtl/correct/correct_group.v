// -----------------------------------------------------------------------------
// correct_group.v  Timestamp and count correction shared by four tiles
// -----------------------------------------------------------------------------
module correct_group #(
    parameter FIRST_TILE = 0,
    parameter TABLE_DIR  = "data/tables"
) (
    input              dp_clk,
    input              dp_rst,

    input      [3:0]   fifo_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [143:0] fifo_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output     [3:0]   fifo_ready,
    input      [3:0]   rx_aligned,
    input              epoch_valid,
    input      [31:0]  ref_phase,
    input              sync_seen,
    input      [31:0]  sync_jump,
    input              sync_known,

    output     [3:0]   hit_wr,
    output     [431:0] hit_wdata,
    input      [3:0]   hit_room,

    input              cfg_wr,
    input              cfg_rd,
    input      [23:0]  cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]  cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output     [31:0]  cfg_rdata
);

    // The group must start on a tile row, so every tile shares one row.
    localparam [3:0] GROUP = FIRST_TILE[3:0];
    localparam [1:0] ROW   = GROUP[3:2];

    // Counter memory entries are {kind, tile}, offset memory entries
    // {register, tile}
    localparam [1:0] KIND_HITS   = 2'd0,
                     KIND_MARKS  = 2'd1,
                     KIND_LOST   = 2'd2,
                     KIND_STALLS = 2'd3;
    localparam [1:0] REG_OFFSET  = 2'd0,
                     REG_BASE    = 2'd1,
                     REG_HOLD    = 2'd2,
                     REG_PHASE   = 2'd3;

    integer i, j, k, m, n;

    // =========================================================================
    // Configuration decode
    // =========================================================================
    wire       cfg_group   = cfg_addr[23:20] == 4'h1 && cfg_addr[19:18] == GROUP[3:2];
    wire [1:0] cfg_tile    = cfg_addr[17:16];
    wire       tdc_write   = cfg_wr && cfg_group && cfg_addr[15:11] == 5'd0 && !dp_rst;
    wire       gain_space  = cfg_group && cfg_addr[15:4] == 12'h080;
    wire       gain_write  = cfg_wr && gain_space && !dp_rst;
    wire       gain_read   = cfg_rd && gain_space;
    wire       stat_space  = cfg_group && cfg_addr[15:4] == 12'h100;
    wire       status_read = cfg_rd && stat_space && cfg_addr[3:0] == 4'd0;
    wire       count_space = stat_space && cfg_addr[3:0] >= 4'd1 && cfg_addr[3:0] <= 4'd4;
    wire       count_read  = cfg_rd && count_space;
    wire       count_clear = cfg_wr && count_space && !dp_rst;
    wire [1:0] cfg_kind    = cfg_addr[1:0] - 2'd1;
    wire       offset_read = cfg_rd && stat_space && cfg_addr[3:0] >= 4'd5 && cfg_addr[3:0] <= 4'd7;

    // =========================================================================
    // Local time and epoch
    // =========================================================================
    // L counts 2 ns steps and moves by 4 per cycle, so only L / 4 is kept.
    // Offsets use L modulo 2^28.
    // L and the epoch edge run through a dp reset and start from their
    // initial values at configuration, because the holdover offsets kept
    // through the reset are measured against them.
    /* verilator lint_off PROCASSINIT */
    reg [25:0] local_time = 26'd0;
    reg        epoch_last = 1'b1;
    reg        configured = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // Yosys merged these registers of the four engines into one set, whose
    // nets then crossed the die, so keep holds a set per engine.
    (* keep *)
    always @(posedge dp_clk) begin
        local_time <= local_time + 26'd1;
        epoch_last <= epoch_valid;
        configured <= 1'b1;
    end

    wire epoch_fall = epoch_last && !epoch_valid;

    // =========================================================================
    // Per-tile flags
    // =========================================================================
    reg [3:0] sequence_valid;
    /* verilator lint_off PROCASSINIT */
    reg [3:0] offset_valid = 4'd0;
    reg [3:0] offset_held  = 4'd0;  // O written since configuration
    reg [27:0] offset_epoch = 28'd0;  // epoch tag of the mark that wrote O, 7 bits a tile
    reg [3:0] base_valid   = 4'd0;
    reg [3:0] base_pending = 4'd0;  // O0 owed since the last epoch loss
    reg [27:0] base_epoch  = 28'd0;  // epoch tag that O0 belongs to, 7 bits a tile
    reg [3:0] phase_valid  = 4'd0;  // P written in a valid epoch
    reg [31:0] fall_phase  = 32'd0;  // 16 D at the epoch loss
    reg [31:0] fall_sum    = 32'd0;  // S at the epoch loss
    reg [6:0]  fall_epoch  = 7'd0;   // epoch of O0 taken from P
    reg        settling    = 1'b0;   // captures owed since the epoch loss

    // Sync sums of the current epoch and the one before it
    reg [31:0] sum_now         = 32'd0;
    reg [31:0] sum_prev        = 32'd0;
    reg        sum_now_known   = 1'b1;
    reg        sum_prev_known  = 1'b0;
    reg [6:0]  epoch_now       = 7'd0;
    reg        epoch_now_known = 1'b0;
    reg        job_strobed     = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg [3:0] inflight;

    // =========================================================================
    // Offset sequencer states
    // =========================================================================
    localparam [4:0] SEQ_IDLE       = 5'd0,
                     SEQ_STEP       = 5'd1,
                     SEQ_READ_O     = 5'd2,
                     SEQ_ERROR      = 5'd3,
                     SEQ_NEW_O      = 5'd4,
                     SEQ_WRITE_O    = 5'd5,
                     SEQ_WRITE_BASE = 5'd6,
                     SEQ_READ_BASE  = 5'd7,
                     SEQ_DRIFT      = 5'd8,
                     SEQ_MULT_LOW   = 5'd9,
                     SEQ_MULT_HIGH  = 5'd10,
                     SEQ_ROUND      = 5'd11,
                     SEQ_WRITE_HOLD = 5'd12,
                     SEQ_ENTRY      = 5'd13,
                     SEQ_CAP_READ   = 5'd14,
                     SEQ_CAP_BASE   = 5'd15,
                     SEQ_CAP_HOLD   = 5'd16,
                     SEQ_WRITE_P    = 5'd17,
                     SEQ_CAP_ADD    = 5'd18;

    reg  [4:0]  sequencer;
    reg  [1:0]  job_tile;

    // =========================================================================
    // Frame selection and link FIFO reads
    // =========================================================================
    reg        sweeping;
    reg        in_frame;
    reg  [1:0] current;
    reg  [1:0] last_served;
    reg  [3:0] word_index;
    reg        frame_mark;
    reg  [3:0] ready_flags;
    reg  [2:0] pixel_count;
    reg  [1:0] header_count;
    wire       sequencer_free;
    wire       pixel_pop;
    wire       header_pop;

    /* verilator lint_off UNUSEDSIGNAL */
    reg  [33:0] current_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(*)
        case (current)
            2'd0:    current_data = fifo_data[33:0];
            2'd1:    current_data = fifo_data[69:36];
            2'd2:    current_data = fifo_data[105:72];
            default: current_data = fifo_data[141:108];
        endcase

    // take is kept as its own net, so it reaches only the last LUT of
    // ready_next and not the middle of the selection
    (* keep *)
    wire        take         = |(fifo_valid & ready_flags);
    wire        last_take    = take && (word_index == 4'd15 || (word_index == 4'd1 && frame_mark));

    assign fifo_ready = dp_rst ? 4'd0 : ready_flags;

    // Round robin from the tile after the last one served. Each tile is
    // chosen one-hot against the tiles ahead of it in that order, because a
    // rotate and priority encode mapped five LUT levels deep.
    wire [3:0] eligible = fifo_valid & hit_room & ~inflight;
    wire [3:0] chosen;

    genvar tile_a, tile_b;
    generate
        for (tile_a = 0; tile_a < 4; tile_a = tile_a + 1) begin : choice
            localparam [1:0] A = tile_a;
            wire [3:0] ahead;

            for (tile_b = 0; tile_b < 4; tile_b = tile_b + 1) begin : order
                localparam [1:0] B = tile_b;
                assign ahead[tile_b] = (B - last_served - 2'd1) < (A - last_served - 2'd1);
            end

            assign chosen[tile_a] = eligible[tile_a] && (eligible & ahead) == 4'd0;
        end
    endgenerate

    wire [1:0] pick   = {chosen[2] || chosen[3], chosen[1] || chosen[3]};
    wire       select = !in_frame && !sweeping && sequencer_free && eligible != 4'd0;

    wire       in_frame_next = select || (in_frame && !last_take);
    wire [1:0] current_next  = select ? pick : current;
    wire [3:0] word_next     = select ? 4'd0 : last_take ? 4'd0 : take ? word_index + 4'd1 : word_index;

    // Words 8 and 15 complete two pixels. The second one is pushed in the
    // following cycle, which is kept free of words after word 8.
    wire       pixel_push;
    wire       spare_load;
    wire       queue_pop;
    wire [2:0] pixel_count_next  = pixel_count + {2'b00, pixel_push} - {2'b00, queue_pop};
    wire       header_push;
    wire [1:0] header_count_next = header_count + {1'b0, header_push} - {1'b0, header_pop};

    // Room for the word after this one is counted without the pops of this
    // cycle, which keeps the bus decode and the selection out of the ready
    // path. The room is formed for both outcomes of take, and take picks
    // one at the end.
    wire [2:0] header_room = {1'b0, header_count} + {2'd0, header_push};
    wire [3:0] room_held   = {1'b0, pixel_count} + {3'd0, pixel_push} + {3'd0, spare_load} +
                             {3'd0, word_index >= 4'd2};
    wire [3:0] room_taken  = {1'b0, pixel_count} + {3'd0, pixel_push} +
                             {3'd0, word_index >= 4'd2 || spare_load} + 4'd1;
    wire       ready_held  = (word_index == 4'd1) ? header_room < 3'd2 :
                             (word_index >= 4'd2) ? room_held <= 4'd4 : 1'b1;
    wire       ready_taken = (word_index == 4'd0) ? header_room < 3'd2 :
                             word_index != 4'd15 && !(word_index == 4'd1 && frame_mark) &&
                             word_index != 4'd8 && room_taken <= 4'd4;
    wire [3:0] ready_next  = in_frame ? ((take ? ready_taken : ready_held) ? 4'd1 << current : 4'd0) :
                             select ? chosen : 4'd0;

    always @(posedge dp_clk) begin
        if (dp_rst) begin
            in_frame    <= 1'b0;
            current     <= 2'd0;
            last_served <= 2'd3;
            word_index  <= 4'd0;
            frame_mark  <= 1'b0;
            ready_flags <= 4'd0;
        end else begin
            in_frame    <= in_frame_next;
            current     <= current_next;
            word_index  <= word_next;
            ready_flags <= ready_next;
            if (select)
                last_served <= pick;
            if (take && word_index == 4'd0)
                frame_mark <= current_data[33];
        end
    end

    // =========================================================================
    // Word stage
    // =========================================================================
    reg        word_valid;
    reg  [3:0] word_number;
    reg  [1:0] word_tile;
    reg        word_mark;
    reg        word_epoch;
    reg [31:0] word_data;
    reg [27:0] word_prev;

    always @(posedge dp_clk) begin
        word_valid <= take && !dp_rst;
        if (take) begin
            word_number <= word_index;
            word_tile   <= current;
            word_mark   <= (word_index == 4'd0) ? current_data[33] : frame_mark;
            word_epoch  <= epoch_valid;
            word_data   <= current_data[31:0];
        end
        if (word_valid)
            word_prev <= word_data[27:0];
    end

    wire hit_first  = word_valid && !word_mark && word_number == 4'd0;
    wire hit_coarse = word_valid && !word_mark && word_number == 4'd1;
    wire mark_first = word_valid && word_mark && word_number == 4'd0;
    wire mark_start = word_valid && word_mark && word_number == 4'd1;

    // frame header fields
    wire       hit_untimed = word_data[15] || !word_epoch;
    reg        frame_untimed;
    reg  [6:0] frame_epoch;
    reg [11:0] mark_coarse_high;
    reg [25:0] mark_time;

    // L is stamped per tile in the first cycle in which a first word shows
    // at the head of its link FIFO, because a mark can wait there for the
    // other tiles and the stamp at the read would be late by that wait. The
    // stamp is copied in the cycle after the mark's first word is read,
    // because a selected tile whose FIFO a link reset emptied keeps its ready
    // flag, and its next first word is then read in the cycle in which its
    // stamp is written. No word is read while a mark job runs, so the copy
    // holds.
    reg  [3:0]  head_seen;
    reg  [25:0] head_time [0:3];
    integer     h;
    wire [3:0]  head_first = fifo_valid & {fifo_data[143], fifo_data[107], fifo_data[71], fifo_data[35]};

    always @(posedge dp_clk) begin
        head_seen <= head_first;
        for (h = 0; h < 4; h = h + 1)
            if (head_first[h] && !head_seen[h])
                head_time[h] <= local_time;
        if (mark_first)
            mark_time <= head_time[word_tile];
    end

    always @(posedge dp_clk) begin
        if (hit_first) begin
            frame_untimed <= hit_untimed;
            frame_epoch   <= word_data[14:8];
        end
        if (mark_first) begin
            frame_untimed    <= word_data[31] || !word_epoch;
            frame_epoch      <= word_data[30:24];
            mark_coarse_high <= word_data[11:0];
        end
    end

    // =========================================================================
    // Sequence numbers
    // =========================================================================
    reg  [15:0] sequence_last [0:3];

    always @(posedge dp_clk)
        if (hit_first)
            sequence_last[word_tile] <= word_data[31:16];

    // =========================================================================
    // Hit headers
    // =========================================================================
    // The holdover offset of the frame's tile is fetched from the offset
    // memory after the selection, in a cycle without a host read. The
    // sequencer stays idle from the selection to the end of a hit frame, so
    // the value equals the one at the first word, which decides its use.
    reg  [27:0] hit_hold;
    reg         hold_use;
    reg         hold_fetch;
    // A hit of an epoch that O has not seen yet takes no offset, because
    // its coarse count has restarted since O was formed
    wire        hold_apply  = hit_untimed && offset_valid[word_tile] && base_valid[word_tile] &&
                              !base_pending[word_tile] && word_data[14:8] == offset_epoch[7 * word_tile +: 7];
    wire        hold_read;
    wire [31:0] offset_value;

    always @(posedge dp_clk) begin
        if (dp_rst)
            hold_fetch <= 1'b0;
        else if (select)
            hold_fetch <= 1'b1;
        else if (hold_read)
            hold_fetch <= 1'b0;
        // A host read takes at least four cycles, so the fetch is done by
        // the first word at the latest. The decision is kept as a flag,
        // because a clear of the offset from it missed dp_clk in the full
        // layout.
        if (hit_first)
            hold_use <= hold_apply;
        if (hold_read)
            hit_hold <= offset_value[27:0];
    end

    wire [27:0] hit_time = {word_data[27] ^ frame_epoch[0], word_data[26:0]} - (hold_use ? hit_hold : 28'd0);

    // Entries are {tile, untimed, merge time}
    reg  [30:0] header_queue [0:1];
    reg         header_head, header_tail;
    wire [30:0] header_front = header_queue[header_head];

    assign header_push = hit_coarse;

    always @(posedge dp_clk) begin
        if (header_push)
            header_queue[header_tail] <= {word_tile, frame_untimed, hit_time};
        if (dp_rst) begin
            header_head  <= 1'b0;
            header_tail  <= 1'b0;
            header_count <= 2'd0;
        end else begin
            if (header_push)
                header_tail <= !header_tail;
            if (header_pop)
                header_head <= !header_head;
            header_count <= header_count_next;
        end
    end

    // =========================================================================
    // Pixel queue
    // =========================================================================
    // Payload word p (word index p + 2) completes pixel 8 (p / 7) + p mod 7,
    // and words 8 and 15 also complete the last pixel of their group of 8,
    // which is taken in the next cycle from word_prev. Both are decoded when
    // the word is taken.
    reg        spare_valid;
    reg  [2:0] pixel_position;
    reg        group_high;

    always @(posedge dp_clk) begin
        if (take) begin
            group_high     <= word_index >= 4'd9;
            pixel_position <= (word_index >= 4'd9) ? word_index[2:0] - 3'd1 : word_index[2:0] - 3'd2;
        end else if (spare_load) begin
            pixel_position <= 3'd7;
        end
    end

    // Position p takes bits 4p + 31 to 4p + 4 of {word_prev, word_data},
    // shifted in three steps
    wire [55:0] record_bits  = {word_prev, word_data[31:4]};
    wire [39:0] record_16    = pixel_position[2] ? record_bits[55:16] : record_bits[39:0];
    wire [31:0] record_8     = pixel_position[1] ? record_16[39:8] : record_16[31:0];
    wire [27:0] pixel_record = pixel_position[0] ? record_8[31:4] : record_8[27:0];

    wire record_push = word_valid && !word_mark && word_number >= 4'd2;

    assign spare_load = record_push && (word_number == 4'd8 || word_number == 4'd15);
    assign pixel_push = record_push || spare_valid;

    always @(posedge dp_clk)
        spare_valid <= spare_load && !dp_rst;

    // Entries are {tile, pixel, record}. The queue head is copied into a
    // register, so the table addresses leave flip-flops.
    reg  [33:0] pixel_queue [0:3];
    reg  [1:0]  pixel_head, pixel_tail;
    reg         front_valid;
    reg  [33:0] pixel_front;
    wire [1:0]  front_tile  = pixel_front[33:32];
    wire [3:0]  front_pixel = pixel_front[31:28];
    reg         front_first;
    reg         front_last;
    reg  [1:0]  frame_gap;

    // Pixel 0 of a frame waits two cycles behind pixel 15 of the frame
    // before, which leaves the entry memory free for word 0 and Y. Every
    // host access holds the queue for its cycle. That covers the table
    // accesses without their address decode.
    assign pixel_pop   = front_valid && !cfg_rd && !cfg_wr && !(front_first && frame_gap != 2'd0);
    assign queue_pop   = pixel_count != 3'd0 && (!front_valid || pixel_pop);

    always @(posedge dp_clk) begin
        if (pixel_push)
            pixel_queue[pixel_tail] <= {word_tile, group_high, pixel_position, pixel_record};
        if (queue_pop) begin
            pixel_front <= pixel_queue[pixel_head];
            front_first <= pixel_queue[pixel_head][31:28] == 4'd0;
            front_last  <= pixel_queue[pixel_head][31:28] == 4'd15;
        end
    end

    always @(posedge dp_clk) begin
        if (dp_rst) begin
            pixel_head  <= 2'd0;
            pixel_tail  <= 2'd0;
            pixel_count <= 3'd0;
            front_valid <= 1'b0;
            frame_gap   <= 2'd0;
        end else begin
            pixel_count <= pixel_count_next;
            front_valid <= queue_pop || (front_valid && !pixel_pop);
            if (pixel_push)
                pixel_tail <= pixel_tail + 2'd1;
            if (queue_pop)
                pixel_head <= pixel_head + 2'd1;
            if (pixel_pop && front_last)
                frame_gap <= 2'd2;
            else if (frame_gap != 2'd0)
                frame_gap <= frame_gap - 2'd1;
        end
    end

    // =========================================================================
    // Tables
    // =========================================================================
    wire [71:0] tdc_read;
    wire [71:0] gain_all;
    wire [5:0]  gain_address = cfg_rd ? {cfg_tile, cfg_addr[3:0]} : {front_tile, front_pixel};

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : tile_tables
            localparam TILE = FIRST_TILE + g;
            localparam integer DIGIT_LO_VALUE = 48 + TILE % 10;
            localparam integer DIGIT_HI_VALUE = 48 + TILE / 10;
            localparam [7:0] DIGIT_LO = DIGIT_LO_VALUE[7:0];
            localparam [7:0] DIGIT_HI = DIGIT_HI_VALUE[7:0];
            // The one-digit name gets a leading zero byte, which file names ignore.
            /* verilator lint_off WIDTHEXPAND */
            localparam TDC_FILE  = (TILE < 10) ? {TABLE_DIR, "/tdc_tile", DIGIT_LO, ".hex"}
                                               : {TABLE_DIR, "/tdc_tile", DIGIT_HI, DIGIT_LO, ".hex"};
            localparam GAIN_FILE = (TILE < 10) ? {TABLE_DIR, "/gain_tile", DIGIT_LO, ".hex"}
                                               : {TABLE_DIR, "/gain_tile", DIGIT_HI, DIGIT_LO, ".hex"};
            /* verilator lint_on WIDTHEXPAND */

            // The pipeline never reads in the cycle of a host write, so no
            // collision logic is built.
            (* no_rw_check *) reg [17:0] tdc_table [0:2047];
            reg [17:0] gain_table [0:15];
            reg [17:0] tdc_data;

            initial begin
                $readmemh(TDC_FILE, tdc_table);
                $readmemh(GAIN_FILE, gain_table);
            end

            always @(posedge dp_clk) begin
                if (tdc_write && cfg_tile == g)
                    tdc_table[cfg_addr[10:0]] <= cfg_wdata[17:0];
                // The EBR of the other tiles read zero, so stage 3 ORs them.
                // The reset leaves out pixel_pop, which is late, because an
                // output is only used in the cycle after a pop.
                if (front_tile != g)
                    tdc_data <= 18'd0;
                else if (pixel_pop)
                    tdc_data <= tdc_table[{front_pixel, pixel_front[18:12]}];
            end

            always @(posedge dp_clk)
                if (gain_write && cfg_tile == g)
                    gain_table[cfg_addr[3:0]] <= cfg_wdata[17:0];

            assign tdc_read[18 * g +: 18] = tdc_data;
            assign gain_all[18 * g +: 18] = gain_table[gain_address[3:0]];
        end
    endgenerate

    reg  [17:0] gain_value;

    always @(*)
        case (gain_address[5:4])
            2'd0:    gain_value = gain_all[17:0];
            2'd1:    gain_value = gain_all[35:18];
            2'd2:    gain_value = gain_all[53:36];
            default: gain_value = gain_all[71:54];
        endcase

    // =========================================================================
    // Pixel pipeline
    // =========================================================================
    // Stage 1: table reads
    reg        s1_valid;
    reg  [1:0] s1_tile;
    reg  [3:0] s1_pixel;
    reg  [8:0] s1_timing;
    reg [11:0] s1_count;
    reg [17:0] s1_gain;

    // The stage registers load in every cycle, because every later stage
    // checks its valid flag, and pixel_pop is late.
    always @(posedge dp_clk) begin
        s1_valid  <= pixel_pop && !dp_rst;
        s1_tile   <= front_tile;
        s1_pixel  <= front_pixel;
        s1_timing <= pixel_front[27:19];
        s1_count  <= pixel_front[27] ? pixel_front[11:0] : 12'd0;
        s1_gain   <= gain_value;
    end

    // Stage 2: register the four EBR outputs before the tile select,
    // because their clock-to-out is most of a cycle. The count product is
    // formed here as well, so its register can sit by the multiplier and
    // stage 3 only copies it towards the moment multipliers.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] product = s1_count * s1_gain;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        s2_valid;
    reg  [1:0] s2_tile;
    reg  [3:0] s2_pixel;
    reg  [8:0] s2_timing;
    reg [15:0] s2_product;
    reg [71:0] s2_tables;

    always @(posedge dp_clk) begin
        s2_valid   <= s1_valid && !dp_rst;
        s2_tile    <= s1_tile;
        s2_pixel   <= s1_pixel;
        s2_timing  <= s1_timing;
        s2_product <= product[29:14];
        s2_tables  <= tdc_read;
    end

    // Stage 3: sum
    wire [17:0] s2_table = s2_tables[17:0] | s2_tables[35:18] | s2_tables[53:36] | s2_tables[71:54];

    reg        s3_valid;
    reg  [3:0] s3_column;
    reg  [3:0] s3_row;
    reg  [3:0] s3_pixel;
    reg        s3_fired;
    reg [18:0] s3_sum;
    reg [15:0] s3_product;
    reg [15:0] s3_count_x;
    reg [15:0] s3_count_y;

    always @(posedge dp_clk) begin
        s3_valid   <= s2_valid && !dp_rst;
        s3_column  <= {s2_tile, s2_pixel[1:0]};
        s3_row     <= {ROW, s2_pixel[3:2]};
        s3_pixel   <= s2_pixel;
        s3_fired   <= s2_timing[8];
        s3_sum     <= {3'b000, s2_timing[5:0], s2_timing[7:6], 8'd0} + {1'b0, s2_table};
    end

    // E and each moment multiplier take their own kept copy of the count,
    // so every copy can be placed by its user. Without keep on all three
    // blocks Yosys merges the copies.
    (* keep *)
    always @(posedge dp_clk)
        s3_product <= s2_product;

    (* keep *)
    always @(posedge dp_clk)
        s3_count_x <= s2_product;

    (* keep *)
    always @(posedge dp_clk)
        s3_count_y <= s2_product;

    // Stage 4: clamp, weight and E
    // The count product never exceeds 65535 after the shift, so it needs no
    // clamp. c gx and c gy take one multiplier each, and an unfired pixel
    // has a zero count from stage 1 on, so its products are zero as well.
    wire [19:0] moment_x = s3_count_x * s3_column;
    wire [19:0] moment_y = s3_count_y * s3_row;

    reg        s4_valid;
    reg  [3:0] s4_pixel;
    reg        s4_fired;
    reg [17:0] s4_time;
    reg [19:0] s4_count_x;
    reg [19:0] s4_count_y;
    reg [19:0] sum_e;
    reg        frame_done;

    always @(posedge dp_clk) begin
        s4_valid   <= s3_valid && !dp_rst;
        s4_pixel   <= s3_pixel;
        s4_fired   <= s3_fired;
        s4_time    <= !s3_fired ? 18'd0 : s3_sum[18] ? 18'h3FFFF : s3_sum[17:0];
        s4_count_x <= moment_x;
        s4_count_y <= moment_y;
    end

    // E is summed a stage ahead of X and Y and cleared after word 0 is
    // written, one cycle before pixel 0 of the next frame reaches stage 3.
    always @(posedge dp_clk)
        if (dp_rst || frame_done)
            sum_e <= 20'd0;
        else if (s3_valid)
            sum_e <= sum_e + {4'd0, s3_product};

    // Stage 5: timestamps and moments
    reg [15:0] valid_mask;
    reg [23:0] sum_x;
    reg [23:0] sum_y;
    reg  [5:0] previous_low;
    reg  [2:0] first_high;
    reg        y_write;

    // Pixels arrive in order 0 to 15, so the mask shifts in from the top.
    // The sums are cleared in the Y cycle after their last use, at least
    // one cycle before pixel 0 of the next frame.
    always @(posedge dp_clk) begin
        frame_done <= s4_valid && s4_pixel == 4'd15 && !dp_rst;
        if (s4_valid) begin
            valid_mask   <= {s4_fired, valid_mask[15:1]};
            previous_low <= s4_time[5:0];
        end
        if (s4_valid && s4_pixel == 4'd0)
            first_high <= s4_time[17:15];

        if (dp_rst || y_write) begin
            sum_x <= 24'd0;
            sum_y <= 24'd0;
        end else if (s4_valid) begin
            sum_x <= sum_x + {4'd0, s4_count_x};
            sum_y <= sum_y + {4'd0, s4_count_y};
        end
    end

    // =========================================================================
    // Entry memory
    // =========================================================================
    // Every word of an entry is written into one 108-bit row of three EBR
    // and read back into out_word, so the EBR output drives a flop with no
    // select in between. Rows {buffer, word} hold the hits, with the pixels
    // of the next frame going to the other buffer, and row 8 a time mark.
    //
    // Words 2 and 3 take six timestamps in 18-bit lanes, two bytes each.
    // The timestamps of word 1 start at bit 83 and share a byte with their
    // neighbour, so each one is written together with the low six bits of
    // the pixel before, and bits 17:15 of pixel 0 wait for Y.
    localparam [3:0] MARK_ROW = 4'd8;

    reg  [3:0]   hit_write;
    reg  [2:0]   write_step;
    reg  [1:0]   mark_step;
    reg          fill_buffer;
    reg          write_buffer;
    reg  [1:0]   write_tile;
    reg          mark_ready;
    reg          mark_load;
    reg  [30:0]  mark_entry;
    reg  [107:0] out_word;

    wire [1:0]  head_tile   = header_front[30:29];
    // A mark takes a write cycle without a pixel, and its read, load and
    // output cycles follow those of a hit from step 4 on. The load is
    // decided a cycle ahead from the values that frame_done, write_step,
    // s4_valid and mark_ready will take, because it steers the write row.
    wire        mark_ready_next = sequencer == SEQ_WRITE_HOLD || (mark_ready && !mark_load);

    always @(posedge dp_clk)
        mark_load <= !dp_rst && mark_ready_next && !(s4_valid && s4_pixel == 4'd15) && !frame_done &&
                     write_step != 3'd1 && write_step != 3'd2 && !s3_valid;

    wire        entry_end   = write_step == 3'd5 || mark_step == 2'd2;
    wire [1:0]  end_tile    = write_step == 3'd5 ? write_tile : mark_entry[30:29];

    assign header_pop = frame_done;

    // write sources, in priority order
    wire         head_write  = frame_done || mark_load;
    reg          data_head;
    reg          data_low;
    wire         pixel_low   = s4_pixel < 4'd4;
    wire [1:0]   pixel_word  = pixel_low ? 2'd1 : (s4_pixel < 4'd10) ? 2'd2 : 2'd3;

    wire [30:0]  head_fields = frame_done ? header_front : mark_entry;
    wire [107:0] head_word   = {!frame_done, head_fields[28], GROUP[3:2], head_fields[30:29],
                                head_fields[27:0],
                                {74{frame_done}} & {valid_mask, sum_e, sum_x, 14'd0}};
    wire [107:0] low_word    = {sum_y, y_write ? first_high : s4_time[17:15], s4_time[14:6], previous_low,
                                s4_time[17:6], previous_low, s4_time[17:6], previous_low,
                                s4_time, 12'd0};
    wire [107:0] lane_word   = {6{s4_time}};

    reg  [11:0]  pixel_bytes;

    always @(*)
        case (s4_pixel)
            4'd0:           pixel_bytes = 12'b0001_0000_0000;
            4'd1:           pixel_bytes = 12'b0000_1100_0000;
            4'd2:           pixel_bytes = 12'b0000_0011_0000;
            4'd3:           pixel_bytes = 12'b0000_0000_1111;
            4'd4,  4'd10:   pixel_bytes = 12'b1100_0000_0000;
            4'd5,  4'd11:   pixel_bytes = 12'b0011_0000_0000;
            4'd6,  4'd12:   pixel_bytes = 12'b0000_1100_0000;
            4'd7,  4'd13:   pixel_bytes = 12'b0000_0011_0000;
            4'd8,  4'd14:   pixel_bytes = 12'b0000_0000_1100;
            default:        pixel_bytes = 12'b0000_0000_0011;
        endcase

    wire [3:0]   entry_row   = !head_write ? {1'b0, y_write ? write_buffer : fill_buffer,
                                             y_write ? 2'd1 : pixel_word} :
                               frame_done ? {1'b0, fill_buffer, 2'd0} : MARK_ROW;
    wire [11:0]  entry_bytes = head_write ? 12'hFFF : y_write ? 12'hE00 :
                               s4_valid ? pixel_bytes : 12'h000;
    // The data selects come from flops a cycle ahead and leave out
    // mark_load, because each drives 108 select inputs. Word 0 is the data
    // whenever no Y or pixel is written.
    wire [107:0] entry_data  = data_head ? head_word : data_low ? low_word : lane_word;

    always @(posedge dp_clk) begin
        y_write   <= frame_done && !dp_rst;
        data_head <= (s4_valid && s4_pixel == 4'd15) || !(frame_done || s3_valid);
        data_low  <= frame_done || s3_pixel < 4'd4;
    end

    wire [3:0]   read_row    = (mark_step == 2'd1) ? MARK_ROW : {1'b0, write_buffer, write_step[1:0] - 2'd1};

    (* ram_style = "block", no_rw_check *) reg [107:0] entry_memory [0:15];
    reg  [107:0] entry_read;

    always @(posedge dp_clk) begin
        for (i = 0; i < 12; i = i + 1)
            if (entry_bytes[i])
                entry_memory[entry_row][9 * i +: 9] <= entry_data[9 * i +: 9];
        entry_read <= entry_memory[read_row];
    end

    // =========================================================================
    // Entry writer
    // =========================================================================
    // A hit writes word 0 in the frame_done cycle (step 0) and Y in step 1,
    // reads its four rows in steps 1 to 4 and shows them on hit_wdata in
    // steps 3 to 6. A mark is read in the cycle after its write and shown
    // two cycles later.
    always @(posedge dp_clk) begin
        if (dp_rst) begin
            write_step  <= 3'd0;
            mark_step   <= 2'd0;
            fill_buffer <= 1'b0;
            hit_write   <= 4'd0;
        end else begin
            write_step  <= frame_done ? 3'd1 : (write_step == 3'd0 || write_step == 3'd5) ? 3'd0 :
                           write_step + 3'd1;
            mark_step   <= mark_load ? 2'd1 : (mark_step == 2'd1) ? 2'd2 : 2'd0;
            if (frame_done)
                fill_buffer <= !fill_buffer;
            hit_write   <= (write_step >= 3'd2) ? 4'd1 << write_tile :
                           (mark_step == 2'd2) ? 4'd1 << mark_entry[30:29] : 4'd0;
        end
        if (frame_done) begin
            write_tile   <= head_tile;
            write_buffer <= fill_buffer;
        end
        out_word <= entry_read;
    end

    assign hit_wr    = dp_rst ? 4'd0 : hit_write;
    assign hit_wdata = {4{out_word}};

    // A tile may be chosen again once the last word of its entry is loaded.
    // hit_room then leaves out at most a mark started in the same cycle,
    // which its margin allows.
    always @(posedge dp_clk) begin
        if (dp_rst) begin
            inflight <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1)
                if (select && chosen[k])
                    inflight[k] <= 1'b1;
                else if (entry_end && end_tile == k[1:0])
                    inflight[k] <= 1'b0;
        end
    end

    // =========================================================================
    // Counter memory
    // =========================================================================
    // One read-modify-write port folds the count events and the pending
    // stall counts into the counters. Its user and address are chosen a
    // cycle ahead. The configuration bus reads a copy that takes the same
    // writes, because an address select in front of the read-modify-write
    // loop costs a third of a cycle.
    localparam [1:0] USE_ROTATE = 2'd0,
                     USE_LOST   = 2'd1,
                     USE_ENTRY  = 2'd2,
                     USE_CLEAR  = 2'd3;

    reg  [31:0] count_memory [0:15];
    reg  [31:0] count_copy   [0:15];
    reg  [1:0]  count_use;
    reg  [3:0]  count_address;
    reg         count_zero;
    reg  [15:0] count_amount;
    reg  [3:0]  rotation;
    reg         sweep_late;

    // count events, at most one of each kind outstanding
    reg         lost_valid;
    reg  [1:0]  lost_tile;
    reg         entry_valid;
    reg  [3:0]  entry_address;
    reg         clear_valid;
    reg  [3:0]  clear_address;
    reg         gap_known;
    reg  [1:0]  gap_tile;
    reg  [15:0] gap_amount;
    reg  [5:0]  pending_stalls [0:3];
    wire [3:0]  stall_now = fifo_valid & ~hit_room & ~inflight;

    // both sums of the rotated stall count come from registers, and the
    // stall of this cycle picks one at the end
    wire [5:0]  stalls_held  = pending_stalls[rotation[1:0]];
    wire [5:0]  stalls_taken = stalls_held + 6'd1;

    wire [3:0]  lost_address = {KIND_LOST, lost_tile};
    wire [31:0] count_value  = count_memory[count_address];
    wire [31:0] count_sum    = (count_zero ? 32'd0 : count_value) + {16'd0, count_amount};
    wire [31:0] count_shown  = count_copy[{cfg_kind, cfg_tile}];

    always @(posedge dp_clk)
        if (!dp_rst) begin
            count_memory[count_address] <= count_sum;
            count_copy[count_address]   <= count_sum;
        end

    // next user; the one served now is skipped, because its flag clears
    // only at the end of this cycle
    wire next_clear  = clear_valid && count_use != USE_CLEAR;
    wire next_lost   = lost_valid && count_use != USE_LOST;
    wire next_entry  = entry_valid && count_use != USE_ENTRY;
    wire next_rotate = !next_clear && !next_lost && !next_entry;

    // the sweep covers all entries once, the rotation then the stall counters
    always @(posedge dp_clk) begin
        if (dp_rst) begin
            sweeping      <= 1'b1;
            sweep_late    <= 1'b1;
            rotation      <= 4'd0;
            count_use     <= USE_ROTATE;
            count_address <= 4'd0;
            count_zero    <= 1'b1;
            count_amount  <= 16'd0;
        end else begin
            sweep_late <= sweeping;
            if (next_clear) begin
                count_use     <= USE_CLEAR;
                count_address <= clear_address;
                count_zero    <= 1'b1;
                count_amount  <= 16'd0;
            end else if (next_lost) begin
                count_use     <= USE_LOST;
                count_address <= lost_address;
                count_zero    <= 1'b0;
                count_amount  <= gap_amount;
            end else if (next_entry) begin
                count_use     <= USE_ENTRY;
                count_address <= entry_address;
                count_zero    <= 1'b0;
                count_amount  <= 16'd1;
            end else begin
                count_use     <= USE_ROTATE;
                count_address <= rotation;
                count_zero    <= sweeping;
                count_amount  <= (rotation[3:2] == KIND_STALLS) ?
                                 {10'd0, stall_now[rotation[1:0]] ? stalls_taken : stalls_held} :
                                 16'd0;
                if (rotation == 4'd15)
                    sweeping <= 1'b0;
                rotation <= (rotation == 4'd15) ? {KIND_STALLS, 2'd0} : rotation + 4'd1;
            end
        end
    end

    // new events
    // the gap is registered before it becomes a count event

    always @(posedge dp_clk) begin
        gap_known <= hit_first && sequence_valid[word_tile] && !dp_rst;
        if (hit_first) begin
            gap_tile   <= word_tile;
            gap_amount <= word_data[31:16] + ~sequence_last[word_tile];
        end
    end

    wire        lost_new     = gap_known && gap_amount != 16'd0;
    wire        entry_new    = frame_done || mark_load;
    wire [3:0]  entry_new_address = frame_done ? {KIND_HITS, head_tile} : {KIND_MARKS, mark_entry[30:29]};
    wire        clear_now    = count_use == USE_CLEAR;

    always @(posedge dp_clk) begin
        if (dp_rst) begin
            lost_valid  <= 1'b0;
            entry_valid <= 1'b0;
            clear_valid <= 1'b0;
        end else begin
            if (count_clear) begin
                clear_valid   <= 1'b1;
                clear_address <= {cfg_kind, cfg_tile};
            end else if (clear_now) begin
                clear_valid <= 1'b0;
            end

            // a clear drops the event it finds waiting for its counter
            if (lost_new) begin
                lost_valid  <= 1'b1;
                lost_tile   <= gap_tile;
            end else if (count_use == USE_LOST || (clear_now && count_address == lost_address)) begin
                lost_valid <= 1'b0;
            end

            if (entry_new) begin
                entry_valid   <= 1'b1;
                entry_address <= entry_new_address;
            end else if (count_use == USE_ENTRY || (clear_now && count_address == entry_address)) begin
                entry_valid <= 1'b0;
            end
        end
    end

    // A stall count leaves its pending count when the rotation picks it,
    // and a clear drops it.
    always @(posedge dp_clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            if (dp_rst || (next_rotate && rotation == {KIND_STALLS, j[1:0]}) ||
                (next_clear && clear_address == {KIND_STALLS, j[1:0]}))
                pending_stalls[j] <= 6'd0;
            else
                pending_stalls[j] <= pending_stalls[j] + {5'd0, stall_now[j]};
        end
    end

    // =========================================================================
    // Offset memory
    // =========================================================================
    // O, O0 and the holdover offset of each tile, with one read port. A
    // host read of any address takes it first, and a sequencer read step
    // then waits a cycle. The hit header fetch uses it while the sequencer
    // is idle.
    reg  [31:0] offset_memory [0:15];
    integer     r;

    initial
        for (r = 0; r < 16; r = r + 1)
            offset_memory[r] = 32'd0;
    wire        sequencer_write;
    wire [3:0]  sequencer_address;
    wire [31:0] sequencer_data;
    wire        sequencer_idle = sequencer == SEQ_IDLE;
    reg         job_phased;

    wire [1:0]  sequencer_register = sequencer_idle ? REG_HOLD :
                                     sequencer == SEQ_READ_BASE ? REG_BASE :
                                     (sequencer == SEQ_STEP || (sequencer == SEQ_CAP_READ && job_phased)) ?
                                     REG_PHASE : REG_OFFSET;
    wire [3:0]  offset_port = cfg_rd ? {cfg_addr[1:0] - 2'd1, cfg_tile} : {sequencer_register, job_tile};

    assign offset_value = offset_memory[offset_port];
    assign hold_read    = hold_fetch && in_frame && !cfg_rd;

    always @(posedge dp_clk)
        if (sequencer_write)
            offset_memory[sequencer_address] <= sequencer_data;

    // =========================================================================
    // Offset sequencer
    // =========================================================================

    reg         job_mark;
    wire        offset_commit;
    // The mark's header fields stay in the word stage during its job,
    // because no word is read until the sequencer is idle again.
    wire        job_untimed = frame_untimed;
    wire [27:0] job_coarse  = {mark_coarse_high, word_data[31:16]};
    wire [6:0]  job_epoch   = frame_epoch;
    wire        job_parity  = frame_epoch[0];
    reg  [27:0] job_step;
    reg         job_known;
    reg         job_same_epoch;
    reg         job_base_same;
    reg  [31:0] job_phase;
    reg  [31:0] job_phase_old;
    reg  [31:0] job_phase_new;
    reg         job_phase_known;
    reg  [31:0] job_sum;
    reg  [31:0] job_term;
    reg         job_sum_known;
    reg         job_current;
    reg         job_phase_write;
    reg         job_learn;
    reg         job_base_first;
    reg  [31:0] capture_term;
    reg  [31:0] work_data;
    reg  [31:0] work_value;
    reg  [13:0] product_low;
    reg  [30:0] multiplier_product;

    // ---------------------------------------------------------------------
    // Sync sum
    // ---------------------------------------------------------------------
    // Every sync pulse moves d of every tile by the same jump, so S keeps P
    // of a tile constant from epoch to epoch. A mark of the old epoch read
    // after a pulse still takes the sum of its own epoch. A mark one epoch
    // ahead means a pulse was missed, which counts as one of unknown N.
    // The epoch compares and the pulse are registered, so a job that meets
    // a pulse from the cycle before its step 1 on is cancelled.
    /* verilator lint_off PROCASSINIT */
    reg mark_current    = 1'b0;
    reg mark_previous   = 1'b0;
    reg mark_ahead      = 1'b0;
    reg sum_pulse       = 1'b0;
    reg sum_pulse_last  = 1'b0;
    reg sum_pulse_known = 1'b0;
    reg sum_missed      = 1'b0;
    /* verilator lint_on PROCASSINIT */

    wire step_taken  = sequencer == SEQ_STEP && !cfg_rd && !dp_rst && configured;
    wire sum_restart = sum_pulse && !sum_now_known;
    wire sum_load;

    always @(posedge dp_clk) begin
        mark_current    <= !epoch_now_known || job_epoch == epoch_now;
        mark_previous   <= epoch_now_known && job_epoch == epoch_now - 7'd1;
        mark_ahead      <= epoch_now_known && job_epoch == epoch_now + 7'd1;
        sum_pulse       <= (sync_seen || (step_taken && mark_ahead && !sum_pulse && !sum_pulse_last)) &&
                           configured;
        sum_pulse_last  <= sum_pulse;
        sum_pulse_known <= sync_seen && sync_known && !sum_missed;

        // After a missed pulse the next count spans two epochs
        if (sync_seen)
            sum_missed <= 1'b0;
        else if (step_taken && mark_ahead && !sum_pulse && !sum_pulse_last)
            sum_missed <= 1'b1;

        // A pulse of unknown N with no P in the group starts the sum again
        if (sum_pulse) begin
            if (sum_now_known && !sum_pulse_known && phase_valid == 4'd0) begin
                sum_prev_known <= 1'b0;
            end else if (sum_now_known) begin
                sum_prev       <= sum_now;
                sum_prev_known <= 1'b1;
                sum_now        <= sum_now + sync_jump;
                sum_now_known  <= sum_pulse_known;
            end else begin
                sum_prev_known <= 1'b0;
                sum_now_known  <= 1'b1;
            end
        end else if (sum_load) begin
            sum_now       <= job_phase_new - job_phase_old;
            sum_now_known <= 1'b1;
        end

        if (step_taken && !epoch_now_known) begin
            epoch_now       <= job_epoch;
            epoch_now_known <= 1'b1;
        end else if (sum_pulse && epoch_now_known) begin
            epoch_now <= epoch_now + 7'd1;
        end

        // A pulse during a job stops its P write and its taking of S
        if (sequencer == SEQ_STEP)
            job_strobed <= sum_pulse || sum_pulse_last;
        else if (sum_pulse)
            job_strobed <= 1'b1;
    end

    wire [1:0] pending_tile  = base_pending[0] ? 2'd0 : base_pending[1] ? 2'd1 :
                               base_pending[2] ? 2'd2 : 2'd3;
    wire       capture_start = sequencer == SEQ_IDLE && !mark_start && !in_frame && !select &&
                               !sweeping && base_pending != 4'd0;

    assign sequencer_free = sequencer == SEQ_IDLE && !mark_start;

    // An epoch loss before O is written sends the job through a capture of
    // the old O first, after which the update starts again.
    // Flags of the job tile are kept in registers that follow the per-tile
    // flags, which keeps the tile select out of the write enable path.
    reg        job_offset;
    reg        job_base;
    reg        job_pending;
    wire [1:0] job_tile_next = (sequencer == SEQ_IDLE) ? (mark_start ? word_tile : pending_tile) : job_tile;

    wire capture_first = job_pending || (epoch_fall && job_offset);
    // O0 of another epoch is replaced, because the coarse count has restarted
    wire base_first    = !epoch_valid && (!job_base || !job_base_same);

    // An alignment loss after O was formed makes the job form it again.
    wire offset_stale  = job_known != job_offset;

    assign offset_commit     = sequencer == SEQ_WRITE_O && !capture_first && !offset_stale;
    assign sequencer_write   = offset_commit || sequencer == SEQ_WRITE_BASE || sequencer == SEQ_WRITE_HOLD ||
                               (sequencer == SEQ_WRITE_P && job_phase_write && !job_strobed) ||
                               ((sequencer == SEQ_CAP_BASE || sequencer == SEQ_CAP_HOLD) && !dp_rst);
    assign sequencer_address = {sequencer == SEQ_WRITE_O ? REG_OFFSET :
                                sequencer == SEQ_WRITE_P ? REG_PHASE :
                                (sequencer == SEQ_WRITE_HOLD || sequencer == SEQ_CAP_HOLD) ? REG_HOLD :
                                REG_BASE, job_tile};
    assign sequencer_data    = (sequencer == SEQ_WRITE_P) ? job_phase_new : work_data;

    // One multiplier takes the low 17 bits and then the signed high 15 bits
    // of the drift, from a register. The low 17 bits of the low product
    // cannot carry into bit 20 of the rounded sum, so only bits 30:17 are
    // kept, and 2^19 becomes 4 at bit 17. The product is registered in
    // every cycle beside the multiplier, so it holds the low product in the
    // step after the low operand and the high product in the round step.
    reg  signed [17:0] multiplier_in;
    wire        [31:0] drift = work_data - work_value;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] multiplier_out = multiplier_in * 18'sd13107;
    wire        [30:0] hold_product   = multiplier_product + {17'd0, product_low} + 31'd4;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge dp_clk)
        multiplier_product <= multiplier_out[30:0];

    wire hold_gate = job_offset && job_base && !job_pending;

    // A dp reset stops a job that has not written O yet. A job that has
    // written O runs on through the reset up to its offset write, because O,
    // O0 and the offset are kept and must stay in step. Its mark entry is
    // dropped when the offset write falls in the reset.
    wire job_committed = sequencer == SEQ_WRITE_P || sequencer == SEQ_WRITE_BASE || sequencer == SEQ_READ_BASE ||
                         sequencer == SEQ_DRIFT || sequencer == SEQ_MULT_LOW ||
                         sequencer == SEQ_MULT_HIGH || sequencer == SEQ_ROUND || offset_commit;

    always @(posedge dp_clk) begin
        if (dp_rst && !(job_committed && configured)) begin
            sequencer  <= SEQ_IDLE;
            mark_ready <= 1'b0;
        end else begin
            if (mark_load)
                mark_ready <= 1'b0;

            case (sequencer)
            SEQ_IDLE:
                if (mark_start) begin
                    job_tile    <= word_tile;
                    job_mark    <= 1'b1;
                    sequencer   <= SEQ_STEP;
                end else if (capture_start) begin
                    job_tile  <= pending_tile;
                    job_mark  <= 1'b0;
                    sequencer <= SEQ_CAP_READ;
                end else if (select) begin
                    // the hit header fetch addresses the offset memory with it
                    job_tile  <= pick;
                end

            // d = 5 mark_coarse - L, kept modulo 2^28, with the reference
            // phase and the tile's P of this step
            SEQ_STEP:
                if (!cfg_rd) begin
                    job_step        <= {job_coarse[25:0], 2'b00} + job_coarse - {mark_time, 2'b00};
                    job_same_epoch  <= offset_epoch[7 * job_tile +: 7] == job_epoch;
                    job_phase       <= ref_phase;
                    job_phase_old   <= offset_value;
                    job_phase_known <= phase_valid[job_tile];
                    job_sum         <= (mark_current && sum_now_known) ? sum_now :
                                       (mark_previous && sum_prev_known) ? sum_prev : 32'd0;
                    job_sum_known   <= mark_current ? sum_now_known : mark_previous && sum_prev_known;
                    job_current     <= mark_current;
                    sequencer       <= SEQ_READ_O;
                end

            // A capture before the update can change the epoch of O0
            SEQ_READ_O:
                if (!cfg_rd) begin
                    work_data     <= offset_value;
                    job_base_same <= base_epoch[7 * job_tile +: 7] == job_epoch;
                    job_term      <= job_phase + job_sum;
                    sequencer     <= SEQ_ERROR;
                end

            SEQ_ERROR: begin
                work_value <= {job_step, 4'd0} - work_data;
                sequencer  <= SEQ_NEW_O;
            end

            // A sync pulse restarts the tile's coarse count, so the first mark
            // of a new epoch loads O like the first after an alignment loss.
            SEQ_NEW_O: begin
                job_known <= job_offset;
                work_data <= (job_offset && job_same_epoch) ?
                             work_data + {{4{work_value[31]}}, work_value[31:4]} : {job_step, 4'd0};
                sequencer <= SEQ_WRITE_O;
            end

            // P of a valid epoch is written with O when S of the mark's
            // epoch is known. Without it, a tile with a P gives S instead.
            // A mark with the holdover bit counted on the tile's own clock,
            // so it gives neither.
            SEQ_WRITE_O: begin
                job_phase_new   <= work_data - job_term;
                job_phase_write <= epoch_valid && !job_untimed && job_sum_known;
                job_learn       <= epoch_valid && !job_untimed && !settling && job_current &&
                                   !job_sum_known && job_phase_known;
                job_base_first  <= base_first;
                sequencer       <= capture_first ? SEQ_CAP_READ :
                                   offset_stale ? SEQ_NEW_O : SEQ_WRITE_P;
            end

            SEQ_WRITE_P:
                sequencer <= job_base_first ? SEQ_WRITE_BASE : SEQ_READ_BASE;

            SEQ_WRITE_BASE:
                sequencer <= SEQ_READ_BASE;

            SEQ_READ_BASE:
                if (!cfg_rd) begin
                    work_value <= offset_value;
                    sequencer  <= SEQ_DRIFT;
                end

            SEQ_DRIFT: begin
                work_value    <= drift;
                multiplier_in <= {1'b0, drift[16:0]};
                sequencer     <= SEQ_MULT_LOW;
            end

            SEQ_MULT_LOW: begin
                multiplier_in <= {{3{work_value[31]}}, work_value[31:17]};
                sequencer     <= SEQ_MULT_HIGH;
            end

            SEQ_MULT_HIGH: begin
                product_low <= multiplier_product[30:17];
                sequencer   <= SEQ_ROUND;
            end

            SEQ_ROUND: begin
                work_data <= {4'd0, hold_product[30:3]};
                sequencer <= SEQ_WRITE_HOLD;
            end

            SEQ_WRITE_HOLD: begin
                mark_ready <= 1'b1;
                mark_entry <= {job_tile, job_untimed,
                               {job_coarse[27] ^ job_parity, job_coarse[26:0]} -
                               ((job_untimed && hold_gate) ? work_data[27:0] : 28'd0)};
                sequencer  <= SEQ_ENTRY;
            end

            SEQ_ENTRY:
                if (mark_load)
                    sequencer <= SEQ_IDLE;

            // O0 = P + 16 D + S at the loss, or O0 = O for a tile without P
            SEQ_CAP_READ:
                if (!cfg_rd) begin
                    work_data    <= offset_value;
                    capture_term <= fall_phase + fall_sum;
                    sequencer    <= SEQ_CAP_ADD;
                end

            SEQ_CAP_ADD: begin
                work_data <= work_data + (job_phased ? capture_term : 32'd0);
                sequencer <= SEQ_CAP_BASE;
            end

            SEQ_CAP_BASE: begin
                work_data <= 32'd0;
                sequencer <= SEQ_CAP_HOLD;
            end

            SEQ_CAP_HOLD:
                sequencer <= job_mark ? SEQ_READ_O : SEQ_IDLE;

            default:
                sequencer <= SEQ_IDLE;
            endcase
        end
    end

    // =========================================================================
    // Per-tile flag updates
    // =========================================================================
    // The sequencer has no initial value, because one would stop Yosys from
    // re-encoding it, so its strobes into the kept flags wait for the first
    // cycle after configuration.
    wire offset_load   = offset_commit && configured;
    wire base_capture  = sequencer == SEQ_CAP_HOLD && !dp_rst && configured;
    wire base_load     = sequencer == SEQ_WRITE_BASE && configured;
    wire phase_load    = sequencer == SEQ_WRITE_P && job_phase_write && !job_strobed && configured;
    assign sum_load    = sequencer == SEQ_WRITE_P && job_learn && !job_strobed && configured;

    reg [3:0] offset_valid_next;
    reg [3:0] base_valid_next;
    reg [3:0] base_pending_next;
    reg [3:0] offset_held_next;
    reg [3:0] phase_valid_next;

    // An epoch loss owes O0 from the last O written, also for a tile whose
    // link is retraining, because its first mark after realignment would
    // give O0 late by the whole retrain. O0 is never set without an O, so a
    // tile without any O since configuration takes O0 from its first mark.
    always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
            offset_valid_next[m]  = rx_aligned[m] && (offset_valid[m] || (offset_load && job_tile == m[1:0]));
            offset_held_next[m]   = offset_held[m] || (offset_load && job_tile == m[1:0]);
            base_valid_next[m]    = base_valid[m] || (base_capture && base_pending[m] && job_tile == m[1:0]) ||
                                    (base_load && job_tile == m[1:0]);
            base_pending_next[m]  = epoch_fall ? offset_held[m] :
                                    (base_capture && job_tile == m[1:0]) ? 1'b0 : base_pending[m];
            phase_valid_next[m]   = !sum_restart && (phase_valid[m] || (phase_load && job_tile == m[1:0]));
        end
    end

    // Offset flags are kept through a dp reset
    always @(posedge dp_clk) begin
        offset_valid <= offset_valid_next;
        offset_held  <= offset_held_next;
        base_valid   <= base_valid_next;
        base_pending <= base_pending_next;
        job_offset   <= offset_valid_next[job_tile_next];
        job_base     <= base_valid_next[job_tile_next];
        job_pending  <= base_pending_next[job_tile_next];
        // A capture keeps the P flag it read, also when a pulse clears P
        job_phased   <= ((sequencer == SEQ_CAP_READ && !cfg_rd) || sequencer == SEQ_CAP_ADD ||
                         sequencer == SEQ_CAP_BASE) ? job_phased : phase_valid_next[job_tile_next];
        phase_valid  <= phase_valid_next;
        if (offset_load)
            offset_epoch[7 * job_tile +: 7] <= job_epoch;
        if (base_load)
            base_epoch[7 * job_tile +: 7] <= job_epoch;
        else if (base_capture)
            base_epoch[7 * job_tile +: 7] <= job_phased ? fall_epoch : offset_epoch[7 * job_tile +: 7];
    end

    // =========================================================================
    // Reference phase and sync sum at the loss
    // =========================================================================
    // D, S and the current epoch at the loss follow while the epoch is
    // valid, and hold from the loss until every capture it owes is made.
    always @(posedge dp_clk) begin
        if (epoch_valid && !settling) begin
            fall_phase <= ref_phase;
            fall_sum   <= sum_now_known ? sum_now : sum_prev;
            fall_epoch <= sum_now_known ? epoch_now : epoch_now - 7'd1;
        end
        settling <= epoch_fall || (settling && base_pending_next != 4'd0);
    end

    always @(posedge dp_clk) begin
        if (dp_rst) begin
            sequence_valid <= 4'd0;
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                if (hit_first && word_tile == n[1:0])
                    sequence_valid[n] <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Configuration reads
    // =========================================================================
    reg [31:0] read_data;
    reg [17:0] read_gain;

    wire [3:0] hold_shown   = offset_valid & base_valid & ~base_pending;
    wire       hold_visible = hold_shown[cfg_tile];
    wire [4:0] status_bits  = {sequence_valid[cfg_tile], base_valid[cfg_tile] || base_pending[cfg_tile],
                               offset_valid[cfg_tile], epoch_valid, rx_aligned[cfg_tile]};

    // The read decodes are exclusive. Entries read as zero until the sweep
    // after a reset is done.
    wire show_count  = count_read && !sweep_late;
    wire show_offset = offset_read && !(cfg_addr[1:0] == 2'd3 && !hold_visible);

    // A gain read has a register of its own, because the gain tables'
    // address also comes from the pixel queue and makes the longer path.
    always @(posedge dp_clk)
        if (dp_rst) begin
            read_data <= 32'd0;
            read_gain <= 18'd0;
        end else begin
            read_data <= ({32{status_read}} & {27'd0, status_bits}) |
                         ({32{show_count}}  & count_shown) |
                         ({32{show_offset}} & offset_value);
            read_gain <= gain_read ? gain_value : 18'd0;
        end

    assign cfg_rdata = read_data | {14'd0, read_gain};

endmodule
