// -----------------------------------------------------------------------------
// link_fifo.v  Frame FIFO, link to dp, commit on good CRC
// -----------------------------------------------------------------------------
module link_fifo #(
    parameter ADDR_BITS = 9
) (
    input             wr_clk,
    input             wr_rst,
    input             wr_en,
    input      [35:0] wr_data,
    input             wr_commit,
    input             wr_discard,
    output reg        wr_full,

    input             rd_clk,
    input             rd_rst,
    input             rd_freeze,
    output reg        rd_valid,
    output reg [35:0] rd_data,
    input             rd_ready
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg [35:0] memory [0:DEPTH-1];

    reg  [ADDR_BITS:0] read_pointer;
    reg  [ADDR_BITS:0] read_gray;
    reg  [ADDR_BITS:0] write_gray_meta;
    reg  [ADDR_BITS:0] write_gray_sync;
    reg  [ADDR_BITS:0] write_seen;
    reg  [35:0]        memory_q;
    reg                memory_valid;

    // =========================================================================
    // Write side
    // =========================================================================
    // The write pointer runs ahead of the published pointer while a frame is
    // written, and falls back to it when the frame is discarded.
    reg  [ADDR_BITS:0] write_pointer;
    reg  [ADDR_BITS:0] write_published;
    reg  [ADDR_BITS:0] write_gray;
    reg  [ADDR_BITS:0] read_gray_meta;
    reg  [ADDR_BITS:0] read_gray_sync;
    reg  [ADDR_BITS:0] read_seen;
    reg  [ADDR_BITS:0] occupancy;

    always @(posedge wr_clk) begin
        if (wr_en && !wr_full)
            memory[write_pointer[ADDR_BITS-1:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            write_pointer   <= {(ADDR_BITS+1){1'b0}};
            write_published <= {(ADDR_BITS+1){1'b0}};
            write_gray      <= {(ADDR_BITS+1){1'b0}};
            read_gray_meta  <= {(ADDR_BITS+1){1'b0}};
            read_gray_sync  <= {(ADDR_BITS+1){1'b0}};
            read_seen       <= {(ADDR_BITS+1){1'b0}};
            occupancy       <= {(ADDR_BITS+1){1'b0}};
            wr_full         <= 1'b0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_seen      <= gray_to_binary(read_gray_sync);

            if (wr_discard) begin
                write_pointer <= write_published;
            end else if (wr_commit) begin
                write_published <= write_pointer;
                write_gray      <= write_pointer ^ (write_pointer >> 1);
            end else if (wr_en && !wr_full) begin
                write_pointer <= write_pointer + 1'b1;
            end

            // Full is worked out from a registered occupancy, so it lags the
            // write pointer by two cycles. Words come at most every eight
            // cycles, and the limit keeps two words spare.
            occupancy <= write_pointer - read_seen;
            wr_full   <= (occupancy >= DEPTH - 3);
        end
    end

    // =========================================================================
    // Read side
    // =========================================================================
    // both pointers are compared in Gray code
    wire available = (read_gray != write_seen);
    wire move      = memory_valid && (!rd_valid || rd_ready);
    wire fetch     = available && (!memory_valid || move);

    always @(posedge rd_clk) begin
        if (fetch)
            memory_q <= memory[read_pointer[ADDR_BITS-1:0]];
    end

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            read_pointer    <= {(ADDR_BITS+1){1'b0}};
            read_gray       <= {(ADDR_BITS+1){1'b0}};
            write_gray_meta <= {(ADDR_BITS+1){1'b0}};
            write_gray_sync <= {(ADDR_BITS+1){1'b0}};
            write_seen      <= {(ADDR_BITS+1){1'b0}};
            memory_valid    <= 1'b0;
            rd_valid        <= 1'b0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            if (!rd_freeze)
                write_seen  <= write_gray_sync;

            if (fetch) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
                memory_valid <= 1'b1;
            end else if (move) begin
                memory_valid <= 1'b0;
            end

            if (move)
                rd_valid <= 1'b1;
            else if (rd_ready)
                rd_valid <= 1'b0;
        end
        if (move)
            rd_data <= memory_q;
    end

    // =========================================================================
    // Gray decode
    // =========================================================================
    // each bit is its own reduction, so the XOR forms a tree, not a chain
    function [ADDR_BITS:0] gray_to_binary;
        input [ADDR_BITS:0] gray;
        integer i;
        begin
            for (i = 0; i <= ADDR_BITS; i = i + 1)
                gray_to_binary[i] = ^(gray >> i);
        end
    endfunction

endmodule
