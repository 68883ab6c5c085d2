// -----------------------------------------------------------------------------
// output_hyperram.v  HyperRAM burst controller and its I/O cells
// -----------------------------------------------------------------------------

module output_hyperram #(
    parameter LATENCY    = 6,
    parameter RECOVERY   = 4,
    parameter TIMEOUT    = 63,
    parameter TRAIN_ADDR = 20'hFFFFE
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          ck_clk,
    input  wire          rd_clk,
    input  wire          rd_rst,

    // commands from dp
    input  wire          cmd_valid,
    input  wire [65:0]   cmd_data,
    input  wire [5:0]    cmd_level,
    output wire          cmd_take,

    // responses to dp
    input  wire [5:0]    rsp_free,
    output reg           rsp_wr,
    output reg  [65:0]   rsp_data,

    // read clock phase
    output reg           phase_step,
    output wire          phase_late,

    // status
    output reg           read_timeout,
    output reg           stray_data,
    output reg           trained,
    output reg           train_failed,

    // device pins
    output wire          hr_ck,
    output wire          hr_ck_n,
    output wire          hr_cs_n,
    output wire          hr_reset_n,
    inout  wire          hr_rwds,
    inout  wire [7:0]    hr_dq
);

    localparam [1:0] CMD_DATA  = 2'd0;
    localparam [1:0] CMD_WRITE = 2'd1;
    localparam [1:0] CMD_READ  = 2'd2;

    localparam [1:0] RSP_SPILL_DATA   = 2'd0;
    localparam [1:0] RSP_SPILL_DONE   = 2'd1;
    localparam [1:0] RSP_CAPTURE_DONE = 2'd2;
    localparam [1:0] RSP_CAPTURE_DATA = 2'd3;

    // Cycle of the first write word, counted from the cycle in which CS#
    // falls. CA takes cycles 1 to 3, and the fixed 2x latency is counted from
    // the second CA cycle.
    localparam [7:0] DATA_START = 8'd2 + 2 * LATENCY;

    // The read window opens two cycles after the last CA cycle, once a
    // device that drives RWDS low in the latency has ended its latency flag,
    // and well ahead of the one-cycle preamble before the first data.
    localparam [7:0] WINDOW_START = 8'd5;

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_COMMAND = 3'd1;
    localparam [2:0] S_WRITE   = 3'd2;
    localparam [2:0] S_READ    = 3'd3;
    localparam [2:0] S_CLOSE   = 3'd4;
    localparam [2:0] S_DONE    = 3'd5;

    // =========================================================================
    // Read phase training
    // =========================================================================

    // After every reset two known records are written, then read at each of
    // the 48 hr_rd phases. The phase moves to the middle of the longest run
    // of clean reads before the first command is served.
    //
    // Phases p and p + 24 put the two capture flops on the same two points of
    // the data period, so the eye repeats every 24 phases. A phase counts as
    // clean only when both reads were clean. Without that fold a data edge
    // seen at one of the two phases only, through jitter, leaves a run of up
    // to 47 whose middle is the other one, right on a data edge.
    localparam [2:0] T_WRITE = 3'd0;
    localparam [2:0] T_READ  = 3'd1;
    localparam [2:0] T_STEP  = 3'd2;
    localparam [2:0] T_SCAN  = 3'd3;
    localparam [2:0] T_MOVE  = 3'd4;
    localparam [2:0] T_DONE  = 3'd5;

    localparam [63:0] PATTERN_0 = 64'hA1B2_C3D4_E5F6_0718;
    localparam [63:0] PATTERN_1 = 64'h2939_4A5B_6C7D_8E9F;

    reg  [2:0]   train_state;
    reg  [5:0]   train_phase;
    reg  [47:0]  train_pass;
    reg  [23:0]  eye;
    reg          train_match;
    reg  [5:0]   scan_index;
    reg  [5:0]   run_length;
    reg  [5:0]   best_length;
    reg  [5:0]   best_end;
    reg  [5:0]   move_left;
    reg  [4:0]   step_wait;

    assign phase_late = 1'b1;

    wire [5:0] scan_slot = scan_index >= 6'd24 ? scan_index - 6'd24 : scan_index;


    // =========================================================================
    // Transaction state
    // =========================================================================

    reg  [2:0]   state;
    reg  [7:0]   cycle;
    reg  [7:0]   wait_count;
    reg          is_read;
    reg          is_capture;
    reg  [19:0]  address;
    reg  [4:0]   records_left;
    reg  [1:0]   word_index;
    reg  [63:0]  record;

    reg          cs_d0;
    reg          cs_d1;
    reg  [7:0]   dq_d0;
    reg  [7:0]   dq_d1;
    reg          dq_oe;
    reg          rwds_d;
    reg          rwds_oe;
    reg          read_window;

    wire [1:0]   cmd_kind = cmd_data[65:64];

    // Both room flags are a cycle old. They are read only in S_IDLE after the
    // recovery wait, when no take has happened for several cycles.
    reg burst_ready;
    reg rsp_room;
    reg idle_ready;

    wire train_start = !trained && state == S_IDLE && idle_ready
                       && (train_state == T_WRITE || train_state == T_READ);

    wire start_write = trained && idle_ready && cmd_valid && cmd_kind == CMD_WRITE
                       && burst_ready && rsp_room;
    wire start_read  = trained && idle_ready && cmd_valid && cmd_kind == CMD_READ
                       && rsp_room;
    wire drop_data   = trained && idle_ready && cmd_valid && cmd_kind == CMD_DATA;

    // =========================================================================
    // Read words from the capture domain
    // =========================================================================

    wire         word_valid;
    wire [15:0]  word_data;
    wire         word_take = word_valid;

    // =========================================================================
    // Write data fetch
    // =========================================================================

    reg  [63:0]  next_record;
    reg          next_ready;
    reg  [4:0]   fetch_left;

    wire fetch = trained && (state == S_COMMAND || state == S_WRITE) && !is_read
                 && !next_ready && fetch_left != 5'd0
                 && cmd_valid && cmd_kind == CMD_DATA;
    wire fetch_pattern = !trained && (state == S_COMMAND || state == S_WRITE) && !is_read
                         && !next_ready && fetch_left != 5'd0;

    assign cmd_take = start_write || start_read || drop_data || fetch;

    // Steps from the present phase to the middle of a run that ends at
    // last and is length long, modulo 24.
    // Both sides of the wrap are formed at once for timing, and the one
    // that stays inside 0 to 23 is taken.
    function [5:0] centre;
        input [5:0] last;
        input [5:0] length;
        reg   [5:0] half;
        begin
            half   = (length - 6'd1) >> 1;
            centre = last >= half ? last - half : last + 6'd24 - half;
        end
    endfunction

    function [47:0] ca_word;
        input        read;
        input [19:0] record_address;
        ca_word = {read, 1'b0, 1'b1, 10'd0, record_address[19:1],
                   13'd0, record_address[0], 2'b00};
    endfunction

    // The command is sent from is_read and address, which hold from the
    // start of the transaction, one 16-bit part per cycle
    wire [47:0] ca_now  = ca_word(is_read, address);
    wire [15:0] ca_part = cycle[1:0] == 2'd0 ? ca_now[47:32] :
                          cycle[1:0] == 2'd1 ? ca_now[31:16] : ca_now[15:0];

    // Training reads are checked a word at a time against the part of the
    // pattern that the word carries, a cycle after the word, before S_DONE
    // stores the result
    wire [63:0] pattern      = records_left == 5'd2 ? PATTERN_0 : PATTERN_1;
    wire [15:0] pattern_word = word_index == 2'd3 ? pattern[63:48] :
                               word_index == 2'd0 ? pattern[47:32] :
                               word_index == 2'd1 ? pattern[31:16] : pattern[15:0];

    reg         check_valid;
    reg  [15:0] check_diff;

    always @(posedge clk) begin
        check_valid <= !rst && state == S_READ && word_take;
        check_diff  <= word_data ^ pattern_word;
    end

    // =========================================================================
    // Sequencer
    // =========================================================================

    always @(posedge clk)
        if (rst) begin
            state        <= S_IDLE;
            cycle        <= 8'd0;
            wait_count   <= RECOVERY[7:0];
            is_read      <= 1'b0;
            is_capture   <= 1'b0;
            address      <= 20'd0;
            records_left <= 5'd0;
            word_index   <= 2'd0;
            record       <= 64'd0;
            next_record  <= 64'd0;
            next_ready   <= 1'b0;
            fetch_left   <= 5'd0;
            cs_d0        <= 1'b1;
            cs_d1        <= 1'b1;
            dq_d0        <= 8'd0;
            dq_d1        <= 8'd0;
            dq_oe        <= 1'b0;
            rwds_d       <= 1'b0;
            rwds_oe      <= 1'b0;
            read_window  <= 1'b0;
            rsp_wr       <= 1'b0;
            rsp_data     <= 66'd0;
            read_timeout <= 1'b0;
            stray_data   <= 1'b0;
            burst_ready  <= 1'b0;
            rsp_room     <= 1'b0;
            idle_ready   <= 1'b0;
            phase_step   <= 1'b0;
            trained      <= 1'b0;
            train_failed <= 1'b0;
            train_state  <= T_WRITE;
            train_phase  <= 6'd0;
            train_pass   <= 48'd0;
            eye          <= 24'd0;
            train_match  <= 1'b0;
            scan_index   <= 6'd0;
            run_length   <= 6'd0;
            best_length  <= 6'd0;
            best_end     <= 6'd0;
            move_left    <= 6'd0;
            step_wait    <= 5'd0;
        end else begin
            rsp_wr       <= 1'b0;
            read_timeout <= 1'b0;
            stray_data   <= drop_data;
            burst_ready  <= cmd_level >= 6'd16;
            rsp_room     <= rsp_free >= 6'd17;
            idle_ready   <= state == S_IDLE && wait_count <= 8'd1
                            && !start_write && !start_read && !train_start;
            if (wait_count != 8'd0)
                wait_count <= wait_count - 8'd1;
            if (fetch || fetch_pattern) begin
                next_record <= !trained ? (fetch_left == 5'd2 ? PATTERN_0 : PATTERN_1)
                                        : cmd_data[63:0];
                next_ready  <= 1'b1;
                fetch_left  <= fetch_left - 5'd1;
            end

            if (check_valid && check_diff != 16'd0)
                train_match <= 1'b0;

            // training steps between transactions
            phase_step <= 1'b0;
            if (!trained && state == S_IDLE)
                case (train_state)
                    T_STEP: begin
                        step_wait  <= step_wait + 5'd1;
                        phase_step <= step_wait == 5'd0;
                        if (step_wait == 5'd15) begin
                            step_wait <= 5'd0;
                            if (train_phase == 6'd47) begin
                                train_phase <= 6'd0;
                                train_state <= T_SCAN;
                                eye         <= train_pass[47:24] & train_pass[23:0];
                                scan_index  <= 6'd0;
                                run_length  <= 6'd0;
                                best_length <= 6'd0;
                                best_end    <= 6'd0;
                            end else begin
                                train_phase <= train_phase + 6'd1;
                                train_state <= T_READ;
                            end
                        end
                    end

                    // Two rounds over the folded results find a run that
                    // wraps. The results rotate, so bit 23 always holds the
                    // phase of scan_slot.
                    T_SCAN: begin
                        scan_index <= scan_index + 6'd1;
                        eye        <= {eye[22:0], eye[23]};
                        if (eye[23]) begin
                            if (run_length != 6'd24)
                                run_length <= run_length + 6'd1;
                            if (run_length + 6'd1 > best_length && run_length != 6'd24) begin
                                best_length <= run_length + 6'd1;
                                best_end    <= scan_slot;
                            end
                        end else begin
                            run_length <= 6'd0;
                        end
                        if (scan_index == 6'd47) begin
                            train_state <= T_MOVE;
                            step_wait   <= 5'd0;
                        end
                    end

                    T_MOVE: begin
                        if (best_length == 6'd0) begin
                            train_failed <= 1'b1;
                            trained      <= 1'b1;
                            train_state  <= T_DONE;
                        end else if (step_wait == 5'd0 && move_left == 6'd0) begin
                            // first cycle: place the centre of the run
                            move_left <= centre(best_end, best_length);
                            step_wait <= 5'd1;
                        end else if (move_left == 6'd0) begin
                            trained     <= 1'b1;
                            train_state <= T_DONE;
                        end else begin
                            step_wait  <= step_wait == 5'd16 ? 5'd1 : step_wait + 5'd1;
                            phase_step <= step_wait == 5'd1;
                            if (step_wait == 5'd16)
                                move_left <= move_left - 6'd1;
                        end
                    end

                    default: ;
                endcase

            case (state)

            // -----------------------------------------------------------------
            // Idle
            // -----------------------------------------------------------------
            S_IDLE: begin
                cs_d0   <= 1'b1;
                cs_d1   <= 1'b1;
                dq_oe   <= 1'b0;
                rwds_oe <= 1'b0;
                if (train_start) begin
                    state        <= S_COMMAND;
                    cycle        <= 8'd0;
                    is_read      <= train_state == T_READ;
                    is_capture   <= 1'b0;
                    address      <= TRAIN_ADDR;
                    records_left <= 5'd2;
                    fetch_left   <= train_state == T_READ ? 5'd0 : 5'd2;
                    word_index   <= 2'd3;
                    cs_d1        <= 1'b0;
                    train_match  <= 1'b1;
                end else if (start_write || start_read) begin
                    state        <= S_COMMAND;
                    cycle        <= 8'd0;
                    is_read      <= start_read;
                    is_capture   <= cmd_data[63];
                    address      <= cmd_data[19:0];
                    records_left <= cmd_data[36:32] + 5'd1;
                    fetch_left   <= start_read ? 5'd0 : cmd_data[36:32] + 5'd1;
                    word_index   <= 2'd3;
                    cs_d1        <= 1'b0;
                end
            end

            // -----------------------------------------------------------------
            // Command and address
            // -----------------------------------------------------------------
            S_COMMAND: begin
                cycle <= cycle + 8'd1;
                cs_d0 <= 1'b0;
                cs_d1 <= 1'b0;
                if (cycle <= 8'd2) begin
                    dq_oe          <= 1'b1;
                    {dq_d0, dq_d1} <= ca_part;
                end else begin
                    dq_oe <= 1'b0;
                    state      <= is_read ? S_READ : S_WRITE;
                    wait_count <= TIMEOUT[7:0];
                end
            end

            // -----------------------------------------------------------------
            // Write burst
            // -----------------------------------------------------------------
            S_WRITE: begin
                cycle <= cycle + 8'd1;
                if (cycle >= DATA_START - 8'd1) begin
                    dq_oe   <= 1'b1;
                    rwds_oe <= 1'b1;
                    rwds_d  <= 1'b0;
                    word_index <= word_index + 2'd1;
                    if (word_index == 2'd3) begin
                        {dq_d0, dq_d1} <= next_record[63:48];
                        record         <= {next_record[47:0], 16'd0};
                        next_ready     <= 1'b0;
                    end else begin
                        {dq_d0, dq_d1} <= record[63:48];
                        record         <= {record[47:0], 16'd0};
                    end
                    if (word_index == 2'd2) begin
                        records_left <= records_left - 5'd1;
                        if (records_left == 5'd1)
                            state <= S_CLOSE;
                    end
                end
            end

            // -----------------------------------------------------------------
            // Read burst
            // -----------------------------------------------------------------
            S_READ: begin
                cycle <= cycle + 8'd1;
                if (cycle == WINDOW_START)
                    read_window <= 1'b1;
                if (word_take) begin
                    wait_count <= TIMEOUT[7:0];
                    word_index <= word_index + 2'd1;
                    record     <= {record[47:0], word_data};
                    if (word_index == 2'd2) begin
                        rsp_wr       <= trained;
                        rsp_data     <= {is_capture ? RSP_CAPTURE_DATA : RSP_SPILL_DATA,
                                         record[47:0], word_data};
                        address      <= address + 20'd1;
                        records_left <= records_left - 5'd1;
                        if (records_left == 5'd1)
                            state <= S_CLOSE;
                    end
                end else if (wait_count == 8'd0) begin
                    // No data: close, and read the rest again. A training read
                    // is not repeated, it only fails.
                    read_timeout <= trained;
                    state        <= S_CLOSE;
                    if (!trained) begin
                        records_left <= 5'd0;
                        train_match  <= 1'b0;
                    end
                end
            end

            // -----------------------------------------------------------------
            // Close and report
            // -----------------------------------------------------------------
            S_CLOSE: begin
                cs_d0       <= 1'b1;
                cs_d1       <= 1'b1;
                dq_oe       <= 1'b0;
                rwds_oe     <= 1'b0;
                read_window <= 1'b0;
                wait_count  <= RECOVERY[7:0];
                state       <= S_DONE;
            end

            S_DONE: begin
                if (!is_read) begin
                    rsp_wr   <= trained;
                    // dp reads no data with a done response
                    rsp_data[65:64] <= is_capture ? RSP_CAPTURE_DONE : RSP_SPILL_DONE;
                    state    <= S_IDLE;
                    if (!trained)
                        train_state <= T_READ;
                end else if (records_left != 5'd0) begin
                    if (wait_count == 8'd0) begin
                        state      <= S_COMMAND;
                        cycle      <= 8'd0;
                        word_index <= 2'd3;
                        cs_d1      <= 1'b0;
                    end
                end else begin
                    state <= S_IDLE;
                    if (!trained) begin
                        train_pass              <= {train_pass[46:0], train_match};
                        train_state             <= T_STEP;
                        step_wait               <= 5'd0;
                    end
                end
            end

            default: state <= S_IDLE;

            endcase
        end

    // =========================================================================
    // Device clock, select and reset
    // =========================================================================

    // CK runs continuously from the 90 degree clock. The device ignores it
    // while CS# is high, and CS# moves half a cycle away from every CK edge.
    ODDRX1F ck_cell  (.SCLK(ck_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(hr_ck));
    ODDRX1F ckn_cell (.SCLK(ck_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(hr_ck_n));

    // CS# is the AND of a rising-edge and a falling-edge flop rather than an
    // ODDRX1F, because the I/O register is low from configuration until two
    // hr_clk edges have passed, while CK may already run. Every flop on the
    // way starts high, and the two output flops are set at once by rst. The
    // falling-edge flop rises half a cycle before the rising-edge flop, so
    // only one AND input moves at each CS# edge and the edges fall where the
    // ODDRX1F put them.
    reg cs_d1_last;
    reg cs_set;
    reg cs_rise;
    reg cs_fall;

    initial begin
        cs_d0      = 1'b1;
        cs_d1      = 1'b1;
        cs_d1_last = 1'b1;
        cs_set     = 1'b1;
        cs_rise    = 1'b1;
        cs_fall    = 1'b1;
    end

    always @(posedge clk)
        cs_d1_last <= cs_d1;

    always @(posedge clk or posedge rst)
        if (rst)
            cs_rise <= 1'b1;
        else
            cs_rise <= cs_d0;

    // The falling-edge flop is set by its own copy of rst, which is set at
    // once and released a cycle late, so that the half-cycle path into its
    // set input is a short local one and not the whole domain's reset net.
    always @(posedge clk or posedge rst)
        if (rst)
            cs_set <= 1'b1;
        else
            cs_set <= 1'b0;

    always @(negedge clk or posedge cs_set)
        if (cs_set)
            cs_fall <= 1'b1;
        else
            cs_fall <= cs_d1 || cs_d1_last;

    assign hr_cs_n = cs_rise && cs_fall;

    assign hr_reset_n = 1'b1;

    // =========================================================================
    // Data and strobe cells
    // =========================================================================

    // The output enables are delayed by one cycle to match the ODDRX1F stage.
    reg        dq_drive;
    reg        rwds_drive;

    always @(posedge clk)
        if (rst) begin
            dq_drive   <= 1'b0;
            rwds_drive <= 1'b0;
        end else begin
            dq_drive   <= dq_oe;
            rwds_drive <= rwds_oe;
        end

    wire [7:0] dq_out;
    wire [7:0] dq_rise;
    wire [7:0] dq_fall;
    wire       rwds_out;
    wire       rwds_rise;
    wire       rwds_fall;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : dq_cells
            ODDRX1F out_cell (.SCLK(clk), .RST(1'b0), .D0(dq_d0[i]), .D1(dq_d1[i]),
                              .Q(dq_out[i]));
            assign hr_dq[i] = dq_drive ? dq_out[i] : 1'bz;
            output_ddr_in in_cell (.D(hr_dq[i]), .SCLK(rd_clk), .Q0(dq_rise[i]), .Q1(dq_fall[i]));
        end
    endgenerate

    ODDRX1F rwds_out_cell (.SCLK(clk), .RST(1'b0), .D0(rwds_d), .D1(rwds_d), .Q(rwds_out));
    assign hr_rwds = rwds_drive ? rwds_out : 1'bz;
    output_ddr_in rwds_in_cell (.D(hr_rwds), .SCLK(rd_clk), .Q0(rwds_rise), .Q1(rwds_fall));

    // =========================================================================
    // Read capture in the hr_rd domain
    // =========================================================================

    // The device sends the high byte while RWDS is high. Whichever sample
    // phase hr_rd has, a word is a high-then-low RWDS pair, either within one
    // cycle or across two.
    //
    // No word is taken before a low RWDS sample has been seen inside the
    // window. The device may hold RWDS high through the latency and drop it
    // for a preamble just before the data, so the end of that level must not
    // be taken for a word.
    (* async_reg = "true" *) reg window_meta;
    (* async_reg = "true" *) reg window_sync;
    reg        armed;
    reg        prev_rwds_fall;
    reg  [7:0] prev_dq_fall;
    reg        rd_word_valid;
    reg [15:0] rd_word;

    always @(posedge rd_clk) begin
        window_meta    <= read_window;
        window_sync    <= window_meta;
        prev_rwds_fall <= rwds_fall;
        prev_dq_fall   <= dq_fall;
        if (rd_rst) begin
            armed         <= 1'b0;
            rd_word_valid <= 1'b0;
            rd_word       <= 16'd0;
        end else begin
            armed         <= window_sync && (armed || !rwds_rise || !rwds_fall);
            rd_word_valid <= 1'b0;
            if (window_sync && armed && rwds_rise && !rwds_fall) begin
                rd_word_valid <= 1'b1;
                rd_word       <= {dq_rise, dq_fall};
            end else if (window_sync && armed && prev_rwds_fall && !rwds_rise) begin
                rd_word_valid <= 1'b1;
                rd_word       <= {prev_dq_fall, dq_rise};
            end
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (16),
        .DEPTH_LOG2 (3),
        .BLOCK_RAM  (0),
        .EAGER      (1)
    ) read_words (
        .wr_clk     (rd_clk),
        .wr_rst     (rd_rst),
        .wr_en      (rd_word_valid),
        .wr_data    (rd_word),
        .wr_commit  (1'b0),
        .wr_discard (1'b0),
        .wr_full    (),
        .wr_free    (),
        .wr_level   (),
        .wr_room    (),
        .rd_clk     (clk),
        .rd_rst     (rst),
        .rd_freeze  (1'b0),
        .rd_valid   (word_valid),
        .rd_data    (word_data),
        .rd_take    (word_take),
        .rd_commit  (1'b0),
        .rd_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
