// -----------------------------------------------------------------------------
// output_async_fifo.v  Gray-pointer async FIFO with show-ahead output
// -----------------------------------------------------------------------------

module output_async_fifo #(
    parameter WIDTH      = 66,
    parameter DEPTH_LOG2 = 5,
    parameter BLOCK_RAM  = 1,
    parameter LATE_DATA  = 0,
    parameter EAGER      = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output reg  [DEPTH_LOG2:0]   wr_free,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output reg                   rd_valid,
    output reg  [WIDTH-1:0]      rd_data,
    input  wire                  rd_take,
    output wire [DEPTH_LOG2:0]   rd_level
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // =========================================================================
    // Storage
    // =========================================================================

    reg  [WIDTH-1:0]      memory_q;

    reg  [DEPTH_LOG2:0]   wr_bin;
    reg  [DEPTH_LOG2:0]   wr_gray;
    reg  [DEPTH_LOG2:0]   rd_bin;
    reg  [DEPTH_LOG2:0]   rd_gray;

    // Writes are registered once before the RAM, and the Gray pointer is
    // published in the same cycle as the write. With LATE_DATA the writer
    // gives the data a cycle after wr_en from its own flops.
    reg                   store_en;
    reg  [DEPTH_LOG2-1:0] store_addr;
    reg  [WIDTH-1:0]      store_data;

    always @(posedge wr_clk) begin
        store_en   <= wr_en && !wr_rst;
        store_addr <= wr_bin[DEPTH_LOG2-1:0];
        store_data <= wr_data;
    end

    wire [WIDTH-1:0] store_word = LATE_DATA ? wr_data : store_data;

    wire fetch_en;

    generate
        if (BLOCK_RAM) begin : block
            // The pointers never let a read meet a write on one entry
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk)
                if (store_en)
                    memory[store_addr] <= store_word;

            always @(posedge rd_clk)
                if (fetch_en)
                    memory_q <= memory[rd_bin[DEPTH_LOG2-1:0]];
        end else begin : distributed
            reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk)
                if (store_en)
                    memory[store_addr] <= store_word;

            always @(posedge rd_clk)
                if (fetch_en)
                    memory_q <= memory[rd_bin[DEPTH_LOG2-1:0]];
        end
    endgenerate

    // =========================================================================
    // Write side
    // =========================================================================

    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_sync;

    wire [DEPTH_LOG2:0] wr_bin_next = wr_bin + {{DEPTH_LOG2{1'b0}}, 1'b1};
    reg  [DEPTH_LOG2:0] rd_bin_seen;

    always @(posedge wr_clk) begin
        rd_gray_meta <= rd_gray;
        rd_gray_sync <= rd_gray_meta;
        rd_bin_seen  <= gray_to_bin(rd_gray_sync);
        if (wr_rst) begin
            wr_bin       <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray      <= {(DEPTH_LOG2+1){1'b0}};
            wr_free      <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray_meta <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray_sync <= {(DEPTH_LOG2+1){1'b0}};
            rd_bin_seen  <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (wr_en)
                wr_bin <= wr_bin_next;
            wr_gray <= wr_bin ^ (wr_bin >> 1);
            wr_free <= DEPTH[DEPTH_LOG2:0] - (wr_bin - rd_bin_seen)
                       - {{DEPTH_LOG2{1'b0}}, wr_en};
        end
    end

    // =========================================================================
    // Read side
    // =========================================================================

    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_sync;

    reg  [DEPTH_LOG2:0] wr_bin_seen;
    reg                 fetched;
    wire                out_free  = !rd_valid || rd_take;
    // Unless EAGER, an entry is fetched only while the RAM output holds
    // none, so the RAM enable never waits on the reader. That gives one
    // entry per two cycles, which is enough for readers of whole records.
    wire                can_fetch = (rd_bin != wr_bin_seen)
                                    && !(fetched && !(EAGER && out_free));

    assign fetch_en = can_fetch;
    wire [DEPTH_LOG2:0] rd_bin_next = rd_bin + {{DEPTH_LOG2{1'b0}}, 1'b1};

    // entries behind the output register
    assign rd_level = wr_bin_seen - rd_bin + {{DEPTH_LOG2{1'b0}}, fetched};

    always @(posedge rd_clk) begin
        wr_gray_meta <= wr_gray;
        wr_gray_sync <= wr_gray_meta;
        wr_bin_seen  <= gray_to_bin(wr_gray_sync);
        if (rd_rst) begin
            rd_bin       <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray      <= {(DEPTH_LOG2+1){1'b0}};
            fetched      <= 1'b0;
            rd_valid     <= 1'b0;
            wr_gray_meta <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray_sync <= {(DEPTH_LOG2+1){1'b0}};
            wr_bin_seen  <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (can_fetch) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            end
            if (out_free) begin
                rd_valid <= fetched;
                if (fetched)
                    rd_data <= memory_q;
            end
            if (can_fetch)
                fetched <= 1'b1;
            else if (out_free)
                fetched <= 1'b0;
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
