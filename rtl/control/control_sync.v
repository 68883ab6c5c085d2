// -----------------------------------------------------------------------------
// control_sync.v  Two-flop synchronizer for quasi-static levels
// -----------------------------------------------------------------------------
module control_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] in,
    output [WIDTH-1:0] out
);

    // Start values keep a four-state simulation free of unknowns before the
    // first input change
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg [WIDTH-1:0] meta  = {WIDTH{1'b0}};
    (* async_reg = "true" *) reg [WIDTH-1:0] level = {WIDTH{1'b0}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        meta  <= in;
        level <= meta;
    end

    assign out = level;

endmodule
