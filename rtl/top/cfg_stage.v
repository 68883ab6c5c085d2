// -----------------------------------------------------------------------------
// cfg_stage.v  Registered copy of the configuration bus
// -----------------------------------------------------------------------------
module cfg_stage (
    input             clk,
    input             rst,

    input             in_wr,
    input             in_rd,
    input      [23:0] in_addr,
    input      [31:0] in_wdata,

    output reg        out_wr,
    output reg        out_rd,
    output reg [23:0] out_addr,
    output reg [31:0] out_wdata
);

    // The strobes start low, because the tables behind them are loaded by
    // the bitstream and the first edge can come before rst.
    initial {out_wr, out_rd} = 2'b00;

    // One copy per group of units, so the decode starts next to them. The
    // keep attribute stops synthesis from merging the copies.
    (* keep *)
    always @(posedge clk) begin
        out_addr  <= in_addr;
        out_wdata <= in_wdata;
        if (rst) begin
            out_wr <= 1'b0;
            out_rd <= 1'b0;
        end else begin
            out_wr <= in_wr;
            out_rd <= in_rd;
        end
    end

endmodule
