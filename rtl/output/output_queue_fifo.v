// -----------------------------------------------------------------------------
// output_queue_fifo.v  dp to bus record queue freed on accept
// -----------------------------------------------------------------------------

// A record leaves the queue only when the board has accepted it (commit).
// Fetch runs ahead of commit, so the published read pointer is the commit
// pointer and the dp side sees every unaccepted record as occupied.
module output_queue_fifo #(
    parameter DEPTH_LOG2 = 11,
    parameter LATE_DATA  = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [63:0]           wr_data,
    output reg  [DEPTH_LOG2:0]   wr_free,
    output reg  [DEPTH_LOG2:0]   wr_level,
    output reg                   wr_room,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output reg                   rd_valid,
    output reg  [63:0]           rd_data,
    input  wire                  rd_take,
    input  wire                  rd_commit
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // =========================================================================
    // Storage
    // =========================================================================

    // Block RAM even for the 16-record live queue, and the pointers never
    // let a read meet a write on one entry
    (* ram_style = "block", no_rw_check *)
    reg  [63:0]           memory [0:DEPTH-1];
    reg  [63:0]           memory_q;

    reg  [DEPTH_LOG2:0]   wr_bin;
    reg  [DEPTH_LOG2:0]   wr_gray;
    reg  [DEPTH_LOG2:0]   fetch_bin;
    reg  [DEPTH_LOG2:0]   commit_bin;
    reg  [DEPTH_LOG2:0]   commit_gray;

    // Writes are registered once before the RAM, and the Gray pointer is
    // published in the same cycle as the write. With LATE_DATA the writer
    // gives the data a cycle after wr_en from its own flops.
    reg                   store_en;
    reg  [DEPTH_LOG2-1:0] store_addr;
    reg  [63:0]           store_data;

    wire [63:0] store_word = LATE_DATA ? wr_data : store_data;

    always @(posedge wr_clk) begin
        store_en   <= wr_en && !wr_rst;
        store_addr <= wr_bin[DEPTH_LOG2-1:0];
        store_data <= wr_data;
        if (store_en)
            memory[store_addr] <= store_word;
    end

    // =========================================================================
    // Write side
    // =========================================================================

    (* async_reg = "true" *) reg [DEPTH_LOG2:0] commit_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] commit_gray_sync;

    wire [DEPTH_LOG2:0] wr_bin_next = wr_bin + {{DEPTH_LOG2{1'b0}}, 1'b1};
    reg  [DEPTH_LOG2:0] commit_seen;
    // The sums are formed for both values of wr_en, which only selects.
    wire [DEPTH_LOG2:0] level_hold  = wr_bin - commit_seen;
    wire [DEPTH_LOG2:0] level_write = wr_bin_next - commit_seen;
    wire [DEPTH_LOG2:0] level_next  = wr_en ? level_write : level_hold;
    wire [DEPTH_LOG2:0] free_hold   = DEPTH[DEPTH_LOG2:0] - level_hold;
    wire [DEPTH_LOG2:0] free_write  = DEPTH[DEPTH_LOG2:0] - level_write;

    always @(posedge wr_clk) begin
        commit_gray_meta <= commit_gray;
        commit_gray_sync <= commit_gray_meta;
        commit_seen      <= gray_to_bin(commit_gray_sync);
        if (wr_rst) begin
            wr_bin           <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray          <= {(DEPTH_LOG2+1){1'b0}};
            wr_free          <= {(DEPTH_LOG2+1){1'b0}};
            wr_level         <= {(DEPTH_LOG2+1){1'b0}};
            wr_room          <= 1'b0;
            commit_gray_meta <= {(DEPTH_LOG2+1){1'b0}};
            commit_gray_sync <= {(DEPTH_LOG2+1){1'b0}};
            commit_seen      <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (wr_en)
                wr_bin <= wr_bin_next;
            wr_gray <= wr_bin ^ (wr_bin >> 1);
            wr_level <= level_next;
            wr_free  <= wr_en ? free_write : free_hold;
            wr_room  <= wr_en ? free_write != {(DEPTH_LOG2+1){1'b0}}
                              : free_hold != {(DEPTH_LOG2+1){1'b0}};
        end
    end

    // =========================================================================
    // Read side
    // =========================================================================

    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_sync;

    reg  [DEPTH_LOG2:0] wr_seen;
    reg                 fetched;
    // A record is fetched only while the RAM output holds none, and moves
    // to the output register only while that is empty, so neither enable
    // waits on the sender. A record reaches the output two cycles after a
    // take, and a queue starts a record at most every sixth cycle, so the
    // cycles this adds are never seen.
    wire                can_fetch = (fetch_bin != wr_seen) && !fetched;
    wire                move      = fetched && !rd_valid;
    wire [DEPTH_LOG2:0] commit_next = commit_bin + {{DEPTH_LOG2{1'b0}}, 1'b1};

    always @(posedge rd_clk) begin
        wr_gray_meta <= wr_gray;
        wr_gray_sync <= wr_gray_meta;
        wr_seen      <= gray_to_bin(wr_gray_sync);
        if (can_fetch)
            memory_q <= memory[fetch_bin[DEPTH_LOG2-1:0]];
        if (move)
            rd_data <= memory_q;
        if (rd_rst) begin
            fetch_bin    <= {(DEPTH_LOG2+1){1'b0}};
            commit_bin   <= {(DEPTH_LOG2+1){1'b0}};
            commit_gray  <= {(DEPTH_LOG2+1){1'b0}};
            fetched      <= 1'b0;
            rd_valid     <= 1'b0;
            wr_gray_meta <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray_sync <= {(DEPTH_LOG2+1){1'b0}};
            wr_seen      <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (can_fetch)
                fetch_bin <= fetch_bin + {{DEPTH_LOG2{1'b0}}, 1'b1};
            if (rd_take)
                rd_valid <= 1'b0;
            else if (move)
                rd_valid <= 1'b1;
            if (can_fetch)
                fetched <= 1'b1;
            else if (move)
                fetched <= 1'b0;
            if (rd_commit) begin
                commit_bin  <= commit_next;
                commit_gray <= commit_next ^ (commit_next >> 1);
            end
        end
    end

    // =========================================================================
    // Gray decode
    // =========================================================================

    function [DEPTH_LOG2:0] gray_to_bin;
        input [DEPTH_LOG2:0] gray;
        integer i;
        begin
            gray_to_bin[DEPTH_LOG2] = gray[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
        end
    endfunction

endmodule
