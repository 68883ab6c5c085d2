// -----------------------------------------------------------------------------
// stubs.v  Fabric stand-ins for the lane I/O cells
// -----------------------------------------------------------------------------
// Nextpnr places DELAYF and IDDRX2F only on pin-constrained PIOs, which an
// out-of-context run has none of. The stand-ins keep every control input in
// use, so the delay control logic stays in the netlist.
module ooc_delayf #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);
    assign Z     = A ^ (LOADN & MOVE & DIRECTION);
    assign CFLAG = 1'b0;
endmodule

module ooc_iddrx2f (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q0,
    output reg Q1,
    output reg Q2,
    output reg Q3
);
    always @(posedge SCLK)
        {Q3, Q2, Q1, Q0} <= {Q2, Q1, Q0, D ^ ECLK ^ RST ^ ALIGNWD};
endmodule
