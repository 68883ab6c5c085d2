// -----------------------------------------------------------------------------
// async_fifo.v  Gray-pointer FIFO between two clock domains
// -----------------------------------------------------------------------------

module async_fifo #(
    parameter WIDTH       = 36,
    parameter DEPTH_LOG2  = 9,
    parameter BLOCK_RAM   = 1,
    parameter LATE_DATA   = 0,
    parameter FRAMES      = 0,
    parameter READ_COMMIT = 0,
    parameter EAGER       = 0,
    parameter TAKE_REFILL = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  wr_commit,
    input  wire                  wr_discard,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                   wr_full,
    output reg  [DEPTH_LOG2:0]   wr_free,
    output reg  [DEPTH_LOG2:0]   wr_level,
    output reg                   wr_room,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_freeze,
    output reg                   rd_valid,
    output reg  [WIDTH-1:0]      rd_data,
    input  wire                  rd_take,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  rd_commit,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [DEPTH_LOG2:0]   rd_level
);

    localparam                DEPTH      = 1 << DEPTH_LOG2;
    localparam [DEPTH_LOG2:0] ZERO       = {(DEPTH_LOG2+1){1'b0}};
    localparam [DEPTH_LOG2:0] ONE        = {{DEPTH_LOG2{1'b0}}, 1'b1};
    localparam [DEPTH_LOG2:0] CAPACITY   = DEPTH[DEPTH_LOG2:0];
    // Frame mode counts writes up to four cycles back, so three entries
    // are kept spare for the writes it has not yet counted.
    localparam [DEPTH_LOG2:0] FULL_AT    = CAPACITY - 3;
    localparam                PAIRS      = DEPTH_LOG2 / 2 + 1;
    localparam [PAIRS-1:0]    ZERO_PAIRS = {PAIRS{1'b0}};

    // =========================================================================
    // Storage
    // =========================================================================

    reg                   store_en;
    reg  [DEPTH_LOG2-1:0] store_addr;
    reg  [WIDTH-1:0]      store_data;
    reg  [WIDTH-1:0]      memory_q;

    wire [WIDTH-1:0]      store_word = LATE_DATA ? wr_data : store_data;
    reg  [DEPTH_LOG2:0]   write_gray;
    reg  [DEPTH_LOG2:0]   read_gray;
    wire                  fetch;
    reg  [DEPTH_LOG2:0]   fetch_pointer;

    generate
        if (BLOCK_RAM) begin : block
            // The pointers never let a read meet a write on one entry
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk)
                if (store_en)
                    memory[store_addr] <= store_word;

            always @(posedge rd_clk)
                if (fetch)
                    memory_q <= memory[fetch_pointer[DEPTH_LOG2-1:0]];
        end else begin : distributed
            (* ram_style = "distributed" *)
            reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk)
                if (store_en)
                    memory[store_addr] <= store_word;

            always @(posedge rd_clk)
                if (fetch)
                    memory_q <= memory[fetch_pointer[DEPTH_LOG2-1:0]];
        end
    endgenerate

`ifdef ASYNC_FIFO_SKEW
    // =========================================================================
    // Routing skew model, simulation only
    // =========================================================================

    // Every pointer bit reaches the other side after a random delay below
    // the shorter clock period, drawn again at each change, so a sample can
    // mix the last two pointer values bit by bit.
    localparam DELAY_BITS = 32 * (DEPTH_LOG2 + 1);

    time write_edge = 0, read_edge = 0;
    time write_period = 1, read_period = 1;

    always @(posedge wr_clk) begin
        write_period = $time - write_edge;
        write_edge   = $time;
    end

    always @(posedge rd_clk) begin
        read_period = $time - read_edge;
        read_edge   = $time;
    end

    function [DELAY_BITS-1:0] draw_delays;
        input integer limit;
        integer index;
        begin
            for (index = 0; index <= DEPTH_LOG2; index = index + 1)
                draw_delays[32*index +: 32] = limit > 1 ? $urandom % limit : 0;
        end
    endfunction

    reg  [DEPTH_LOG2:0]  write_gray_last = 0, write_gray_old = 0;
    reg  [DEPTH_LOG2:0]  read_gray_last = 0, read_gray_old = 0;
    time                 write_gray_changed = 0, read_gray_changed = 0;
    reg  [DELAY_BITS-1:0] write_gray_delays = 0, read_gray_delays = 0;

    always @(write_gray) begin
        write_gray_old     = write_gray_last;
        write_gray_last    = write_gray;
        write_gray_changed = $time;
        write_gray_delays  = draw_delays(write_period < read_period ? write_period : read_period);
    end

    always @(read_gray) begin
        read_gray_old     = read_gray_last;
        read_gray_last    = read_gray;
        read_gray_changed = $time;
        read_gray_delays  = draw_delays(write_period < read_period ? write_period : read_period);
    end

    function [DEPTH_LOG2:0] arriving;
        input [DEPTH_LOG2:0]   current;
        input [DEPTH_LOG2:0]   previous;
        input time             age;
        input [DELAY_BITS-1:0] delays;
        integer index;
        begin
            for (index = 0; index <= DEPTH_LOG2; index = index + 1)
                arriving[index] = age >= delays[32*index +: 32] ? current[index] : previous[index];
        end
    endfunction
`endif

    // =========================================================================
    // Write side
    // =========================================================================

    reg  [DEPTH_LOG2:0] read_seen;

    (* async_reg = "true" *) reg [DEPTH_LOG2:0] read_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] read_gray_sync;

    // The read pointer is decoded in two stages, first each group of four
    // bits alone and then the parities of the groups above into every bit,
    // so each bit takes one LUT per stage. Seeing reads a cycle later only
    // makes full come early.
    reg  [DEPTH_LOG2:0] read_groups;

    always @(posedge wr_clk)
        if (wr_rst) begin
            read_gray_meta <= ZERO;
            read_gray_sync <= ZERO;
            read_groups    <= ZERO;
            read_seen      <= ZERO;
        end else begin
`ifdef ASYNC_FIFO_SKEW
            read_gray_meta <= arriving(read_gray, read_gray_old, $time - read_gray_changed,
                                       read_gray_delays);
`else
            read_gray_meta <= read_gray;
`endif
            read_gray_sync <= read_gray_meta;
            read_groups    <= group_decode(read_gray_sync);
            read_seen      <= group_join(read_groups);
        end

    generate
        if (FRAMES) begin : frame_writes
            reg                 commit_q;
            reg                 discard_q;
            reg  [DEPTH_LOG2:0] write_pointer;
            reg  [DEPTH_LOG2:0] commit_pointer;
            reg  [DEPTH_LOG2:0] occupancy;

            wire [DEPTH_LOG2:0] write_next = write_pointer + {{DEPTH_LOG2{1'b0}}, store_en};

            always @(posedge wr_clk) begin
                store_en   <= wr_en && !wr_full && !wr_rst;
                store_data <= wr_data;
            end

            always @(*)
                store_addr = write_pointer[DEPTH_LOG2-1:0];

            always @(posedge wr_clk)
                if (wr_rst) begin
                    commit_q       <= 1'b0;
                    discard_q      <= 1'b0;
                    write_pointer  <= ZERO;
                    commit_pointer <= ZERO;
                    occupancy      <= ZERO;
                    wr_full        <= 1'b1;
                end else begin
                    commit_q  <= wr_commit;
                    discard_q <= wr_discard;
                    if (discard_q)
                        write_pointer <= commit_pointer;
                    else
                        write_pointer <= write_next;
                    if (commit_q && !discard_q)
                        commit_pointer <= write_next;
                    occupancy <= write_pointer - read_seen;
                    wr_full   <= occupancy >= FULL_AT;
                end

            // A commit can move the pointer by a whole frame, and a Gray code
            // only crosses safely one step at a time. The published pointer
            // therefore walks up to the commit pointer one entry per cycle,
            // while its next value differs from the commit pointer of the
            // cycle before. That test is made from flags of the last cycle
            // (pointer plus one and plus two against the commit pointer, and
            // a commit that moved it), so step feeds back through one LUT.
            reg                 pending;    // words written since the last commit or discard
            reg                 grown;
            reg                 step;
            reg                 step_last;
            reg                 apart_one;
            reg                 apart_two;
            reg  [DEPTH_LOG2:0] publish_ahead;
            reg  [DEPTH_LOG2:0] publish_beyond;
            reg  [DEPTH_LOG2:0] ahead_gray;

            // one LUT per pair of bits, then the OR, where ABC otherwise
            // chains the compare five levels deep
            (* keep *) wire [PAIRS-1:0] ahead_pairs  = pairs_apart(publish_ahead, commit_pointer);
            (* keep *) wire [PAIRS-1:0] beyond_pairs = pairs_apart(publish_beyond, commit_pointer);

            always @(posedge wr_clk)
                if (wr_rst) begin
                    pending        <= 1'b0;
                    grown          <= 1'b0;
                    step           <= 1'b0;
                    step_last      <= 1'b0;
                    apart_one      <= 1'b1;
                    apart_two      <= 1'b1;
                    publish_ahead  <= ONE;
                    publish_beyond <= ONE + ONE;
                    ahead_gray     <= to_gray(ONE);
                    write_gray     <= ZERO;
                end else begin
                    pending   <= !commit_q && !discard_q && (pending || store_en);
                    grown     <= commit_q && !discard_q && (pending || store_en);
                    step      <= grown || (step && (step_last ? apart_two : apart_one));
                    step_last <= step;
                    apart_one <= ahead_pairs != ZERO_PAIRS;
                    apart_two <= beyond_pairs != ZERO_PAIRS;
                    if (step) begin
                        publish_ahead  <= publish_beyond;
                        publish_beyond <= publish_beyond + ONE;
                        ahead_gray     <= to_gray(publish_beyond);
                        write_gray     <= ahead_gray;
                    end
                end

            always @(*) begin
                wr_level = occupancy;
                wr_free  = wr_full ? ZERO : CAPACITY - occupancy;
                wr_room  = !wr_full;
            end
        end else begin : stream_writes
            // write_ahead is kept one above write_count, so both outcomes of
            // wr_en come from registers through one subtraction each. The
            // free count is the distance to the read pointer with its top
            // bit inverted, which needs no adder.
            reg  [DEPTH_LOG2:0] write_count;
            reg  [DEPTH_LOG2:0] write_ahead;

            wire [DEPTH_LOG2:0] read_limit  = read_seen ^ CAPACITY;
            wire [DEPTH_LOG2:0] level_hold  = write_count - read_seen;
            wire [DEPTH_LOG2:0] level_write = write_ahead - read_seen;
            wire [DEPTH_LOG2:0] free_hold   = read_limit - write_count;
            wire [DEPTH_LOG2:0] free_write  = read_limit - write_ahead;

            always @(posedge wr_clk) begin
                store_en   <= wr_en && !wr_rst;
                store_addr <= write_count[DEPTH_LOG2-1:0];
                store_data <= wr_data;
            end

            always @(posedge wr_clk)
                if (wr_rst) begin
                    write_count <= ZERO;
                    write_ahead <= ONE;
                    write_gray  <= ZERO;
                    wr_free     <= ZERO;
                    wr_level    <= ZERO;
                    wr_room     <= 1'b0;
                end else begin
                    if (wr_en) begin
                        write_count <= write_ahead;
                        write_ahead <= write_ahead + ONE;
                    end
                    write_gray <= to_gray(write_count);
                    wr_level   <= wr_en ? level_write : level_hold;
                    wr_free    <= wr_en ? free_write : free_hold;
                    wr_room    <= wr_en ? write_ahead != read_limit : write_count != read_limit;
                end

            always @(*)
                wr_full = !wr_room;
        end
    endgenerate

    // =========================================================================
    // Read side
    // =========================================================================

    (* async_reg = "true" *) reg [DEPTH_LOG2:0] write_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] write_gray_sync;
    reg  [DEPTH_LOG2:0] write_seen;
    reg                 fetched;

    wire out_free = !rd_valid || (TAKE_REFILL && rd_take);

    assign fetch    = (fetch_pointer != write_seen) && (!fetched || (EAGER && out_free));
    assign rd_level = write_seen - fetch_pointer + {{DEPTH_LOG2{1'b0}}, fetched};

    wire [DEPTH_LOG2:0] fetch_next = fetch_pointer + ONE;

    always @(posedge rd_clk)
        if (rd_rst) begin
            write_gray_meta <= ZERO;
            write_gray_sync <= ZERO;
            write_seen      <= ZERO;
        end else begin
`ifdef ASYNC_FIFO_SKEW
            write_gray_meta <= arriving(write_gray, write_gray_old, $time - write_gray_changed,
                                        write_gray_delays);
`else
            write_gray_meta <= write_gray;
`endif
            write_gray_sync <= write_gray_meta;
            if (!rd_freeze)
                write_seen  <= from_gray(write_gray_sync);
        end

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            fetch_pointer <= ZERO;
            fetched       <= 1'b0;
            rd_valid      <= 1'b0;
        end else begin
            if (fetch) begin
                fetch_pointer <= fetch_next;
                fetched       <= 1'b1;
            end else if (out_free) begin
                fetched       <= 1'b0;
            end
            if (out_free)
                rd_valid <= fetched;
            else if (rd_take)
                rd_valid <= 1'b0;
        end
        if (out_free && fetched)
            rd_data <= memory_q;
    end

    // The published read pointer follows the fetch, or with READ_COMMIT
    // the words freed by rd_commit, so a word taken but not yet committed
    // still counts as held on the write side.
    generate
        if (READ_COMMIT) begin : read_commits
            reg  [DEPTH_LOG2:0] commit_count;
            wire [DEPTH_LOG2:0] commit_next = commit_count + ONE;

            always @(posedge rd_clk)
                if (rd_rst) begin
                    commit_count <= ZERO;
                    read_gray    <= ZERO;
                end else if (rd_commit) begin
                    commit_count <= commit_next;
                    read_gray    <= to_gray(commit_next);
                end
        end else begin : read_fetches
            always @(posedge rd_clk)
                if (rd_rst)
                    read_gray <= ZERO;
                else if (fetch)
                    read_gray <= to_gray(fetch_next);
        end
    endgenerate

    // =========================================================================
    // Gray code
    // =========================================================================

    function [DEPTH_LOG2:0] to_gray;
        input [DEPTH_LOG2:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // each bit is its own reduction, so the XOR forms a tree, not a chain
    function [DEPTH_LOG2:0] from_gray;
        input [DEPTH_LOG2:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index <= DEPTH_LOG2; bit_index = bit_index + 1)
                from_gray[bit_index] = ^(gray >> bit_index);
        end
    endfunction

    // one flag per pair of bits that differ
    function [PAIRS-1:0] pairs_apart;
        input [DEPTH_LOG2:0] first;
        input [DEPTH_LOG2:0] second;
        integer pair_index;
        begin
            for (pair_index = 0; pair_index < PAIRS; pair_index = pair_index + 1)
                pairs_apart[pair_index] = 2 * pair_index < DEPTH_LOG2 ?
                                          first[2 * pair_index +: 2] != second[2 * pair_index +: 2] :
                                          first[2 * pair_index] != second[2 * pair_index];
        end
    endfunction

    // decode within groups of four bits
    function [DEPTH_LOG2:0] group_decode;
        input [DEPTH_LOG2:0] gray;
        integer bit_index, upper_index;
        begin
            for (bit_index = 0; bit_index <= DEPTH_LOG2; bit_index = bit_index + 1) begin
                group_decode[bit_index] = 1'b0;
                for (upper_index = bit_index; upper_index < (bit_index / 4) * 4 + 4; upper_index = upper_index + 1)
                    if (upper_index <= DEPTH_LOG2)
                        group_decode[bit_index] = group_decode[bit_index] ^ gray[upper_index];
            end
        end
    endfunction

    // the lowest bit of each group is its parity
    function [DEPTH_LOG2:0] group_join;
        input [DEPTH_LOG2:0] groups;
        integer bit_index, group_index;
        begin
            for (bit_index = 0; bit_index <= DEPTH_LOG2; bit_index = bit_index + 1) begin
                group_join[bit_index] = groups[bit_index];
                for (group_index = (bit_index / 4) * 4 + 4; group_index <= DEPTH_LOG2; group_index = group_index + 4)
                    group_join[bit_index] = group_join[bit_index] ^ groups[group_index];
            end
        end
    endfunction

endmodule
