// -----------------------------------------------------------------------------
// builder_tile_queue.v  Merge FIFO, head queue and state of one tile
// -----------------------------------------------------------------------------

module builder_tile_queue #(
    parameter [3:0] TILE = 4'd0
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           room_rst_next,

    input  wire           aligned,
    input  wire           timeout,
    input  wire           epoch_return,
    output reg            silence_hold,

    input  wire           hit_wr,
    input  wire [107:0]   hit_wdata,
    output reg            hit_room,

    input  wire           pop,
    input  wire           pop_leaf,
    input  wire           release_load,
    input  wire [27:0]    release_time,
    output wire [33:0]    leaf,
    output wire [28:0]    head_key,
    output wire [28:0]    next_key,
    output reg            active,
    output reg  [107:0]   read_data,

    output reg            lost_inc,
    output reg            drop_inc,
    output reg            rejoin_inc
);

    // =========================================================================
    // Write side
    // =========================================================================

    // Entries take fixed four-row slots, a time mark uses row 0 only. The
    // slot index moves on after the last word, so it addresses every word of
    // the entry, and the commit index follows it a cycle later.
    reg  [1:0]    in_word;
    reg  [7:0]    alloc_index;

    wire          in_end = hit_wr && (in_word == 2'd3 || (in_word == 2'd0 && hit_wdata[107]));

    always @(posedge clk)
        if (rst) begin
            in_word     <= 2'd0;
            alloc_index <= 8'd0;
        end else if (hit_wr) begin
            in_word <= in_end ? 2'd0 : in_word + 2'd1;
            if (in_end)
                alloc_index <= alloc_index + 8'd1;
        end

    wire [8:0]    wr_addr = {alloc_index[6:0], in_word};

    // A slot is never read while it is written, so no collision logic is built
    (* no_rw_check *) reg  [71:0]   body_mem [0:511];
    (* no_rw_check *) reg  [35:0]   top_mem  [0:511];

    always @(posedge clk)
        if (hit_wr && !rst) begin
            body_mem[wr_addr] <= hit_wdata[71:0];
            top_mem[wr_addr]  <= hit_wdata[107:72];
        end

    // Commit
    reg  [7:0]    commit_index;

    always @(posedge clk)
        commit_index <= rst ? 8'd0 : alloc_index;

    // =========================================================================
    // Read side
    // =========================================================================

    // Local copy of the merge phase, which would otherwise cross the die. It
    // counts from the tile number, so synthesis keeps four copies. The row
    // and the first-row flag are registered copies of the phase.
    reg  [1:0]    phase_count;
    reg  [1:0]    row;
    reg           first_row;
    wire [1:0]    phase = phase_count - TILE[1:0];

    always @(posedge clk) begin
        phase_count <= rst ? TILE[1:0] : phase_count + 2'd1;
        first_row   <= rst || phase == 2'd3;
    end

    // The block RAM addresses take a row copy of their own, because the EBR
    // of a tile can be placed far from its control logic. Each copy has an
    // always block of its own under keep, or Yosys merges them.
    reg  [1:0]    row_address;

    (* keep *)
    always @(posedge clk)
        row <= rst ? 2'd0 : phase + 2'd1;

    (* keep *)
    always @(posedge clk)
        row_address <= rst ? 2'd0 : phase + 2'd1;

    reg           idle;
    reg  [7:0]    fetch_index;
    reg  [7:0]    pop_index;
    reg  [7:0]    move_index;
    reg           top_busy;

    reg           head_valid;
    reg           next_valid;
    reg  [31:0]   head_word;
    reg  [31:0]   next_word;
    reg           fetch_1;
    reg           fetch_2;
    reg           fetch_3;
    reg           stage_valid;
    reg  [31:0]   stage_word;

    wire          head_mark = head_word[31];
    wire [27:0]   head_time = head_word[29:2];

    // Body rows go out in phases 0 to 3 after a pop. The top row of the moved
    // entry is already held in the head queue, so the top memory reads rows 1
    // to 3 only and serves the head prefetch in phase 0.
    wire [2:0]    queue_fill = {2'd0, head_valid} + {2'd0, next_valid} + {2'd0, stage_valid}
                             + {2'd0, fetch_1} + {2'd0, fetch_2} + {2'd0, fetch_3};

    // The fetch conditions are registered in phase 3, when the queue fill
    // and the fetch index already hold their phase 0 values. The commit
    // index of phase 0 is the slot index of phase 3.
    reg           fetch_open;
    reg           fill_low;
    reg           fill_full;

    always @(posedge clk) begin
        fetch_open <= !rst && phase == 2'd3 && fetch_index != alloc_index;
        fill_low   <= queue_fill < 3'd3;
        fill_full  <= queue_fill == 3'd3;
    end

    wire          fetch = fetch_open && (fill_low || (fill_full && pop));

    wire [8:0]    body_addr = {first_row ? pop_index[6:0] : move_index[6:0], row_address};
    wire [8:0]    top_addr  = top_busy ? {move_index[6:0], row_address} : {fetch_index[6:0], 2'd0};

    // Read data is zero unless it holds a moved row or a prefetch, so the
    // merge selects a tile by an OR. Prefetches run in phase 0 only and
    // arrive with row 0 of a moved entry, whose top the merge replaces. The
    // flags clear the second read register, not the EBR, because the fetch
    // decision is too slow to reach the EBR reset pin.
    reg  [71:0]   body_rd;
    reg  [35:0]   top_rd;
    reg  [107:0]  read_near;
    reg           body_on;
    reg           top_on;
    reg           body_keep;
    reg           top_keep;

    always @(posedge clk) begin
        body_rd   <= body_mem[body_addr];
        top_rd    <= top_mem[top_addr];
        body_on   <= (first_row && pop) || top_busy;
        top_on    <= top_busy || fetch;
        body_keep <= body_on;
        top_keep  <= top_on;
    end

    // The first register has no control input, so it can stay beside the
    // EBR, whose clock-to-output delay is too long to cross the die. The
    // second crosses it. The EBR of a tile can be placed far from the rest
    // of the tile.
    always @(posedge clk) begin
        read_near          <= {top_rd, body_rd};
        read_data[71:0]    <= body_keep ? read_near[71:0] : 72'd0;
        read_data[107:72]  <= top_keep ? read_near[107:72] : 36'd0;
    end

    always @(posedge clk) begin
        if (first_row)
            move_index <= pop_index;
        if (rst || phase == 2'd3)
            top_busy <= 1'b0;
        else if (first_row)
            top_busy <= pop && !head_mark;
    end

    // Head queue
    // A prefetched top waits in the stage from the end of phase 3 and joins
    // the queue at the end of phase 0, so the leaves never change between
    // phase 3 and phase 0 except by the pop. It is taken from the second read
    // register, which leaves the first with one load beside its EBR.
    wire          drain_pop;
    wire          pop_now = pop || drain_pop;
    wire          push    = stage_valid && first_row && (!(head_valid && next_valid) || pop);
    wire [31:0]   push_word = stage_word;

    always @(posedge clk)
        if (rst) begin
            fetch_index <= 8'd0;
            pop_index   <= 8'd0;
            fetch_1     <= 1'b0;
            fetch_2     <= 1'b0;
            fetch_3     <= 1'b0;
            stage_valid <= 1'b0;
            head_valid  <= 1'b0;
            next_valid  <= 1'b0;
        end else begin
            fetch_1 <= fetch;
            fetch_2 <= fetch_1;
            fetch_3 <= fetch_2;
            if (fetch_3)
                stage_valid <= 1'b1;
            else if (push)
                stage_valid <= 1'b0;
            if (fetch)
                fetch_index <= fetch_index + 8'd1;
            if (pop_now)
                pop_index <= pop_index + 8'd1;
            if (pop_now && push)
                head_valid <= 1'b1;
            else if (pop_now) begin
                head_valid <= next_valid;
                next_valid <= 1'b0;
            end else if (push) begin
                if (head_valid)
                    next_valid <= 1'b1;
                else
                    head_valid <= 1'b1;
            end
        end

    // The next word mirrors the head while it is empty, so a pop keeps the
    // last popped time as the head time of an empty queue
    always @(posedge clk) begin
        if (fetch_3)
            stage_word <= {read_data[107:106], read_data[101:72]};
        if (pop_now || (push && !head_valid))
            head_word <= (pop_now && (next_valid || !push)) ? next_word : push_word;
        if (push)
            next_word <= push_word;
    end

    // A popped tile shows its next head at once, so stage 1 of the tree
    // compares the state after the pop
    assign head_key = {head_time, !head_valid};
    assign next_key = {next_word[29:2], !next_valid};

    wire [33:0]   head_leaf = {active, head_key, head_word[31:30], head_word[1:0]};
    wire [33:0]   next_leaf = {active, next_key, next_word[31:30], next_word[1:0]};

    assign leaf = pop_leaf ? next_leaf : head_leaf;

    // Free slots for the writer. Only completed entries are counted, so room
    // needs three free slots. The free index is registered, which can only
    // make the count of used slots one too high for a cycle. At most 128
    // slots are used, so the limit is tested on the top bits alone.
    // room_rst_next is the reset of the engine's group one cycle ahead, so
    // hit_room is low in every cycle of a reset and leaves the unit from a
    // flop, with no gate in front of the engine's tile choice.
    reg  [7:0]    free_index;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]    used = alloc_index - free_index;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        free_index <= top_busy ? move_index : pop_index;
        hit_room   <= !rst && !room_rst_next && !used[7] && used[6:1] != 6'h3F;
    end

    // =========================================================================
    // Activity, drain and rejoin
    // =========================================================================

    // Drain and rejoin take one step per round. The release point moves at
    // the end of phase 0, the head is compared and the step chosen in phase 1,
    // and the head pops in phase 2. A rejoining tile is active and shows an
    // empty queue at the mark time from phase 2, so the next round's tree
    // holds the other tiles at the mark.
    reg           release_valid;
    reg           drain_go;
    reg           later;
    reg           popped;

    always @(posedge clk)
        if (rst || epoch_return)
            release_valid <= 1'b0;
        else if (release_load)
            release_valid <= 1'b1;

    // The merge holds the time of its last release, which is the release
    // point from phase 0 on. The compare of phase 1 is made a cycle ahead on
    // it, so a tile whose head changes at the end of phase 0 skips the step
    // of that round.
    wire [27:0]   behind = release_time - head_time;

    always @(posedge clk) begin
        later  <= !(release_valid || release_load) || behind >= 28'h8000000;
        popped <= pop || (push && !head_valid);
    end

    // A tile that leaves at the end of phase 0 was still active in the
    // compare of phase 3, so the merge can release its head in this round.
    // Only a tile that was already idle at that compare is drained, to avoid
    // popping the same head twice.
    reg           idle_compared;

    always @(posedge clk)
        if (rst || row == 2'd3)
            idle_compared <= rst || idle;

    wire          drain_step  = row == 2'd1 && idle && idle_compared && head_valid && !popped &&
                                !epoch_return;

    // After an epoch return the tile rejoins only at a timed mark, because
    // its holdover entries can lie up to 2^27 periods from the timed ones.
    // The flag is cleared a cycle after the rejoin, from rejoin_inc, because
    // the step reached its reset input across the unit. It is read only in
    // row 1 while the tile is idle, so the late clear changes no decision,
    // and a return in that cycle still sets it.
    reg           need_timed;

    wire          rejoin_step = drain_step && head_mark && aligned && later && !(need_timed && head_word[30]);

    always @(posedge clk)
        if (rst)
            need_timed <= 1'b0;
        else if (epoch_return)
            need_timed <= 1'b1;
        else if (rejoin_inc)
            need_timed <= 1'b0;

    always @(posedge clk)
        drain_go <= !rst && drain_step;

    assign drain_pop = drain_go;

    // Silence hold, for the shared time-out sweep. A committed entry keeps
    // the FIFO from being empty for several cycles, so a change of the last
    // time always shows as a hold and needs no compare of its own.
    wire          fifo_empty = commit_index == pop_index;

    always @(posedge clk)
        silence_hold <= rst || idle || !fifo_empty;

    // The activity flag is kept twice, one copy beside the merge and one
    // beside the queue, because each has a large fan-out at its own end. The
    // local copy is stored inverted, so synthesis keeps both.
    // No tile leaves in phase 3, when the merge compares the leaves of the
    // next round
    wire          leave = !idle && (!aligned || timeout || epoch_return) && row != 2'd3;

    always @(posedge clk)
        if (rst) begin
            idle       <= 1'b1;
            active     <= 1'b0;
            lost_inc   <= 1'b0;
            drop_inc   <= 1'b0;
            rejoin_inc <= 1'b0;
        end else begin
            if (leave) begin
                idle   <= 1'b1;
                active <= 1'b0;
            end else if (rejoin_step) begin
                idle   <= 1'b0;
                active <= 1'b1;
            end
            drop_inc   <= leave;
            rejoin_inc <= rejoin_step;
            lost_inc   <= drain_step && !head_mark;
        end

endmodule
