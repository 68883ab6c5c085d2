// -----------------------------------------------------------------------------
// tile_rx.v  Tile link receiver, two lanes to the dp FIFO
// -----------------------------------------------------------------------------
module tile_rx #(
    parameter [3:0] TILE         = 4'd0,
    parameter       SETTLE_BITS  = 10,
    parameter       LOCK_BITS    = 16,
    parameter       CHECK_BITS   = 9
) (
    input  [1:0]  tile_lane_p,
    input         eclk,
    input         link_clk,
    input         link_rst,
    input         link_rst_relay,
    input         dp_clk,
    input         dp_rst,
    input         dp_rst_next,

    output        fifo_valid,
    output [35:0] fifo_data,
    input         fifo_ready,
    output        rx_aligned,

    input         events_take,
    output [35:0] events_counts,
    output        events_ready,

    input         cfg_wr,
    input         cfg_rd,
    input  [23:0] cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0] cfg_rdata
);

    // =========================================================================
    // Local link reset
    // =========================================================================
    // Every receiver takes its own registered copy of the bank's relayed
    // link reset (one register in the top level between the synchronizer
    // and the four receivers of the bank), so the route across the die is
    // cut in two and the local fan-out starts from a register. keep stops Yosys from
    // merging the copies of receivers that share a synchronizer, and it must
    // sit on the always block, because on the register alone the copies are
    // still merged. Every link side register therefore enters and leaves
    // reset two cycles after link_rst. The copy powers up asserted, because
    // the event counts have no reset and must not sample the unknown state of
    // the first cycles.
    reg link_rst_local;

    initial link_rst_local = 1'b1;

    (* keep *)
    always @(posedge link_clk)
        link_rst_local <= link_rst_relay;

    // =========================================================================
    // Reset bridge
    // =========================================================================
    // Each side of the FIFO stays in reset while the other side's reset is
    // seen. Resets are stretched so that the slower clock always samples them.
    reg  [3:0] link_stretch;
    reg  [2:0] dp_stretch;
    reg  [1:0] dp_reset_in_link;
    reg  [1:0] link_reset_in_dp;
    reg  [1:0] link_rst_in_dp;
    reg        read_busy;
    reg        write_rst;
    reg        flush_pending;
    reg        mid_frame;
    reg        link_reset_long;
    reg        read_rst_copy;
    reg  [1:0] read_reset_in_link;
    reg        fifo_clear;
    reg  [1:0] cleared_in_dp;
    wire       fifo_valid_raw;

    initial link_reset_long = 1'b1;

    reg  dp_stretching;

    initial dp_stretching = 1'b1;

    wire dp_reset_long   = dp_rst || dp_stretching;
    wire stretching_next = dp_rst || dp_stretch > 3'd1;

    // The stretched reset is a register. dp also takes link_rst itself,
    // because the synchronizer asserts it without a clock while the link PLL
    // relocks, and the stopped register copy would then let dp read stale
    // published words. The two cross apart and are ORed in dp, because an OR
    // in front of the synchronizer could glitch when one rises as the other
    // falls.
    always @(posedge link_clk) begin
        if (link_rst_local)
            link_stretch <= 4'd15;
        else if (link_stretch != 4'd0)
            link_stretch <= link_stretch - 4'd1;
        link_reset_long  <= link_rst_local || (link_stretch != 4'd0);
        dp_reset_in_link <= {dp_reset_in_link[0], read_busy};
    end

    always @(posedge dp_clk) begin
        if (dp_rst)
            dp_stretch <= 3'd7;
        else if (dp_stretch != 3'd0)
            dp_stretch <= dp_stretch - 3'd1;
        dp_stretching <= stretching_next;
        link_reset_in_dp <= {link_reset_in_dp[0], link_reset_long};
    end

    // The four receivers of a bank would share one copy, far from three of
    // them, so keep holds a copy per receiver
    (* keep *)
    always @(posedge dp_clk)
        link_rst_in_dp <= {link_rst_in_dp[0], link_rst};

    // A dp reset clears the read side at once. A link reset flushes it only
    // between frames: a frame that dp has started to read is finished, so the
    // correction unit never sees a frame cut in two. The frame assembly is
    // held in reset and its unfinished frame discarded at once, but the FIFO
    // write side keeps publishing the committed words one by one until the
    // read side is in reset. Only then are the write pointers cleared, and
    // the read side leaves reset after it has seen them cleared. A frame
    // whose publication the reset cut short is therefore always completed,
    // after the link clock returns if the link PLL was relocking.
    wire link_reset_seen = link_reset_in_dp[1] || link_rst_in_dp[1];
    wire flush_wanted    = link_reset_seen || flush_pending;

    // Apart from dp_rst, the read reset is a register loaded from the next
    // state of its terms, so the FIFO valid gate and the correction engine
    // behind it start from flops. It must equal dp_reset_long ||
    // (flush_wanted && !mid_frame) in every cycle, so every term below must
    // stay the exact next state of its own register. valid_hold is a copy
    // for the valid gate alone that also takes dp_rst_next, the value dp_rst
    // will have in the next cycle, so it equals read_rst in every cycle and
    // the gate needs no reset net from outside the receiver.
    reg  read_hold;
    reg  valid_hold;

    initial {read_hold, valid_hold} = 2'b11;

    wire read_rst = dp_rst || read_hold;

    wire mid_frame_next     = !read_rst && ((fifo_valid_raw && fifo_ready) ? !fifo_data[34] : mid_frame);
    wire flush_pending_next = (flush_wanted && (mid_frame || link_reset_seen)) ||
                              (read_rst && !cleared_in_dp[1]);
    wire flush_wanted_next  = link_reset_in_dp[0] || link_rst_in_dp[0] || flush_pending_next;

    always @(posedge dp_clk) begin
        read_busy     <= dp_reset_long || flush_wanted;
        read_rst_copy <= read_rst;
        cleared_in_dp <= {cleared_in_dp[0], fifo_clear};
        flush_pending <= flush_pending_next;
        mid_frame     <= mid_frame_next;
    end

    wire read_hold_next = stretching_next || (flush_wanted_next && !mid_frame_next);

    (* keep *)
    always @(posedge dp_clk) begin
        read_hold  <= read_hold_next;
        valid_hold <= read_hold_next || dp_rst_next;
    end

    // Both resets are registered, so the fan-out stays off the link clock's
    // critical path, and fall in the same cycle.
    wire write_hold = link_reset_long || dp_reset_in_link[1];

    always @(posedge link_clk) begin
        read_reset_in_link <= {read_reset_in_link[0], read_rst_copy};
        write_rst          <= write_hold;
        fifo_clear         <= write_hold && read_reset_in_link[1];
    end

    // =========================================================================
    // Lanes
    // =========================================================================
    // restart copies, one per lane and one for the decoder, so that no
    // reset net spans the whole receiver
    reg lane0_restart;
    reg lane1_restart;
    reg decode_restart;
    reg search;
    wire [1:0] lane_locked, lane_failed, lane_symbol_valid, lane_misplaced;
    wire [1:0] lane_slip_extra, lane_slip_fewer;
    wire [9:0] lane0_symbol, lane1_symbol;

    link_lane lane0 (
        .pad              (tile_lane_p[0]),
        .eclk             (eclk),
        .clk              (link_clk),
        .rst              (link_rst_local),
        .restart          (lane0_restart),
        .search           (search),
        .symbol_valid     (lane_symbol_valid[0]),
        .symbol           (lane0_symbol),
        .symbol_misplaced (lane_misplaced[0]),
        .locked           (lane_locked[0]),
        .slip_extra       (lane_slip_extra[0]),
        .slip_fewer       (lane_slip_fewer[0])
    );

    link_lane lane1 (
        .pad              (tile_lane_p[1]),
        .eclk             (eclk),
        .clk              (link_clk),
        .rst              (link_rst_local),
        .restart          (lane1_restart),
        .search           (search),
        .symbol_valid     (lane_symbol_valid[1]),
        .symbol           (lane1_symbol),
        .symbol_misplaced (lane_misplaced[1]),
        .locked           (lane_locked[1]),
        .slip_extra       (lane_slip_extra[1]),
        .slip_fewer       (lane_slip_fewer[1])
    );

    // =========================================================================
    // Decoder
    // =========================================================================
    wire [1:0] lane_valid;
    wire [7:0] lane_byte;
    wire       lane_control, lane_error, lane_start, lane_mark;

    link_decode decoder (
        .clk             (link_clk),
        .rst             (decode_restart),
        .lane0_valid     (lane_symbol_valid[0]),
        .lane0_symbol    (lane0_symbol),
        .lane0_misplaced (lane_misplaced[0]),
        .lane1_valid     (lane_symbol_valid[1]),
        .lane1_symbol    (lane1_symbol),
        .lane1_misplaced (lane_misplaced[1]),
        .out_valid       (lane_valid),
        .out_byte        (lane_byte),
        .out_control     (lane_control),
        .out_error       (lane_error),
        .out_start       (lane_start),
        .out_mark        (lane_mark),
        .failed          (lane_failed)
    );

    // =========================================================================
    // Training
    // =========================================================================
    // One-hot states, so every next-state term is a short sum of registers.
    // Lock, lane agreement and the retrain request are registered once more
    // ahead of the state, which delays those decisions by one cycle.
    reg                  in_load, in_settle, in_lock, in_check, in_aligned;
    reg  [LOCK_BITS-1:0] timer;
    reg                  lock_timeout;
    reg                  both_locked;
    reg                  retrain_toggle_meta, retrain_toggle_sync, retrain_toggle_seen;
    reg                  retrain_request;
    reg                  event_retrain;
    reg                  retrain_toggle;

    initial retrain_toggle = 1'b0;

    always @(posedge link_clk) begin
        retrain_toggle_meta <= retrain_toggle;
        retrain_toggle_sync <= retrain_toggle_meta;
        retrain_toggle_seen <= retrain_toggle_sync;
        retrain_request     <= retrain_toggle_sync ^ retrain_toggle_seen;
        both_locked         <= (lane_locked == 2'b11);
        lock_timeout        <= &timer;
    end

    // the timer restarts on entry to SETTLE, LOCK and CHECK
    wire timer_clear = link_rst_local || in_load ||
                       (in_settle && timer[SETTLE_BITS]) ||
                       (in_lock && both_locked);

    always @(posedge link_clk) begin
        if (timer_clear)
            timer <= {LOCK_BITS{1'b0}};
        else
            timer <= timer + 1'b1;
    end

    // next state
    wire lane_trouble = lane_failed[0] || lane_failed[1];
    wire leave_lock   = in_lock && !both_locked && lock_timeout;
    wire leave_check  = in_check && (lane_trouble || !both_locked);
    wire leave_align  = in_aligned && (lane_trouble || retrain_request);
    wire load_next    = link_rst_local || leave_lock || leave_check || leave_align;
    wire settle_next  = !link_rst_local && (in_load || (in_settle && !timer[SETTLE_BITS]));
    wire lock_next    = !link_rst_local && ((in_settle && timer[SETTLE_BITS]) ||
                                            (in_lock && !both_locked && !lock_timeout));
    wire check_next   = !link_rst_local && ((in_lock && both_locked) ||
                                            (in_check && !leave_check && !timer[CHECK_BITS]));
    wire aligned_next = !link_rst_local && ((in_check && !leave_check && timer[CHECK_BITS]) ||
                                            (in_aligned && !leave_align));

    // Each copy of restart equals in_load and reaches its LSR inputs with no
    // gate in between. search follows the state a cycle late, which is safe
    // because a lane unlocks only through restart and restart wins over it.
    always @(posedge link_clk) begin
        in_load       <= load_next;
        in_settle     <= settle_next;
        in_lock       <= lock_next;
        in_check      <= check_next;
        in_aligned    <= aligned_next;
        event_retrain <= !link_rst_local && leave_align;
        search        <= in_lock || in_check || in_aligned;
    end

    (* keep *)
    always @(posedge link_clk) begin
        lane0_restart  <= load_next;
        lane1_restart  <= load_next;
        decode_restart <= load_next;
    end

    // pipeline registers ahead of the frame logic, frame_clear equal to
    // write_rst || !aligned
    reg  aligned;
    reg  frame_clear;
    wire frames_open = in_aligned && !lane_trouble && !retrain_request;

    always @(posedge link_clk) begin
        if (link_rst_local)
            aligned <= 1'b0;
        else
            aligned <= frames_open;
        frame_clear <= write_hold || link_rst_local || !frames_open;
    end

    // =========================================================================
    // Frames
    // =========================================================================
    wire        fifo_write, fifo_commit, fifo_discard, fifo_full;
    wire [35:0] fifo_word;
    wire        event_frame, event_mark, event_crc, event_short, event_full;

    link_frame framer (
        .clk           (link_clk),
        .rst           (write_rst),
        .aligned       (aligned),
        .clear         (frame_clear),
        .lane0_valid    (lane_valid[0]),
        .lane1_valid    (lane_valid[1]),
        .symbol_byte    (lane_byte),
        .symbol_control (lane_control),
        .symbol_error   (lane_error),
        .symbol_start   (lane_start),
        .symbol_mark    (lane_mark),
        .fifo_write    (fifo_write),
        .fifo_word     (fifo_word),
        .fifo_commit   (fifo_commit),
        .fifo_discard  (fifo_discard),
        .fifo_full     (fifo_full),
        .event_frame   (event_frame),
        .event_mark    (event_mark),
        .event_crc     (event_crc),
        .event_short   (event_short),
        .event_full    (event_full)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (36),
        .DEPTH_LOG2 (9),
        .FRAMES     (1),
        .EAGER      (1)
    ) fifo (
        .wr_clk     (link_clk),
        .wr_rst     (fifo_clear),
        .wr_en      (fifo_write),
        .wr_data    (fifo_word),
        .wr_commit  (fifo_commit),
        .wr_discard (fifo_discard || write_rst),
        .wr_full    (fifo_full),
        .wr_free    (),
        .wr_level   (),
        .wr_room    (),
        .rd_clk     (dp_clk),
        .rd_rst     (read_rst),
        .rd_freeze  (1'b0),
        .rd_valid   (fifo_valid_raw),
        .rd_data    (fifo_data),
        .rd_take    (fifo_ready),
        .rd_commit  (1'b0),
        .rd_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =========================================================================
    // Event counts
    // =========================================================================
    reg  [1:0] code_error;
    always @(posedge link_clk) begin
        code_error[0] <= aligned && lane_valid[0] && lane_error;
        code_error[1] <= aligned && lane_valid[1] && lane_error;
    end

    link_event_count events (
        .link_clk      (link_clk),
        .link_reset    (link_reset_long),
        .event_frame   (event_frame),
        .event_mark    (event_mark),
        .event_crc     (event_crc),
        .event_code    (code_error),
        .event_short   (event_short),
        .event_full    (event_full),
        .event_retrain (event_retrain),
        .slip_extra    (lane_slip_extra),
        .slip_fewer    (lane_slip_fewer),
        .dp_clk        (dp_clk),
        .take          (events_take),
        .counts        (events_counts),
        .ready         (events_ready)
    );

    // =========================================================================
    // Status levels
    // =========================================================================
    reg [2:0] status_meta, status_sync;
    reg       aligned_dp;

    always @(posedge dp_clk) begin
        status_meta <= {lane_locked, aligned};
        status_sync <= status_meta;
        aligned_dp  <= status_sync[0] && !read_rst;
    end

    // both levels are forced low in every cycle of a dp reset
    assign rx_aligned = aligned_dp && !dp_rst;
    assign fifo_valid = fifo_valid_raw && !valid_hold;

    // =========================================================================
    // Status and control registers
    // =========================================================================
    // The counters of every tile are kept in link_counters.
    wire tile_low      = (cfg_addr[23:16] == {4'h6, TILE}) && (cfg_addr[15:1] == 15'd0);
    wire control_write = cfg_wr && tile_low && cfg_addr[0];
    wire status_read   = cfg_rd && tile_low && !cfg_addr[0] && !dp_rst;

    reg status_reading;
    always @(posedge dp_clk)
        status_reading <= status_read;

    assign cfg_rdata = status_reading ? {29'd0, status_sync[2:1], aligned_dp} : 32'd0;

    always @(posedge dp_clk) begin
        if (control_write && cfg_wdata[0])
            retrain_toggle <= !retrain_toggle;
    end

endmodule
