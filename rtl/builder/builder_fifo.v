// -----------------------------------------------------------------------------
// builder_fifo.v  Small synchronous FIFO with registered output
// -----------------------------------------------------------------------------

module builder_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4,
    parameter BLOCK = 0
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               push,
    input  wire [WIDTH-1:0]   push_data,
    output reg  [DEPTH_LOG2:0] level,

    output reg                out_valid,
    output reg  [WIDTH-1:0]   out_data,
    input  wire               out_ready
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg  [DEPTH_LOG2:0]   write_index;
    reg  [DEPTH_LOG2:0]   read_index;

    wire                  load = write_index != read_index && (!out_valid || out_ready);
    wire                  leave = out_valid && out_ready;

    // A wide FIFO goes into block RAM, whose read register is the output
    generate
        if (BLOCK) begin : block_store
            (* ram_style = "block", no_rw_check *) reg  [WIDTH-1:0]  store [0:DEPTH-1];

            always @(posedge clk)
                if (push)
                    store[write_index[DEPTH_LOG2-1:0]] <= push_data;

            always @(posedge clk)
                if (load)
                    out_data <= store[read_index[DEPTH_LOG2-1:0]];
        end else begin : lut_store
            reg  [WIDTH-1:0]  store [0:DEPTH-1];

            always @(posedge clk)
                if (push)
                    store[write_index[DEPTH_LOG2-1:0]] <= push_data;

            always @(posedge clk)
                if (load)
                    out_data <= store[read_index[DEPTH_LOG2-1:0]];
        end
    endgenerate

    // Level counts the output register too
    always @(posedge clk)
        if (rst) begin
            write_index <= 0;
            read_index  <= 0;
            out_valid   <= 1'b0;
            level       <= 0;
        end else begin
            if (push)
                write_index <= write_index + 1'b1;
            if (load)
                read_index <= read_index + 1'b1;
            if (load)
                out_valid <= 1'b1;
            else if (leave)
                out_valid <= 1'b0;
            level <= level + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, leave};
        end

endmodule
