// -----------------------------------------------------------------------------
// estimate_fifo.v  Synchronous FIFO with show-ahead output
// -----------------------------------------------------------------------------

module estimate_fifo #(
    parameter WIDTH      = 26,
    parameter DEPTH_LOG2 = 11
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  in_valid,
    input  wire [WIDTH-1:0]      in_data,
    output wire                  in_ready,

    output wire                  out_valid,
    output wire [WIDTH-1:0]      out_data,
    input  wire                  out_ready,

    output wire [DEPTH_LOG2:0]   level
);

    localparam [DEPTH_LOG2:0] DEPTH = 1 << DEPTH_LOG2;

    // -- Storage ----------------------------------------------------------------

    // A word is never read in the cycle it is written
    (* no_rw_check *)
    reg [WIDTH-1:0]        memory [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0]   write_pointer;
    reg [DEPTH_LOG2-1:0]   read_pointer;
    reg [WIDTH-1:0]        read_data;

    // Occupancy flags are kept as registers so that the read decision sees
    // no pointer arithmetic.
    reg [DEPTH_LOG2:0]     stored;
    reg                    not_empty;

    // -- Input register ---------------------------------------------------------

    // A word is taken into a register and written a cycle later, so in_valid
    // reaches one flop only. in_ready is decided a cycle ahead as if a word
    // arrived whenever it was ready, so near full it can stay low for one
    // cycle while an entry is free.
    reg                    staged;
    reg [WIDTH-1:0]        staged_data;
    reg                    room;

    wire push = staged;
    wire issue;

    assign in_ready = !rst && room;
    assign level    = stored;

    // The next count plus room must stay below DEPTH. The count moves by at
    // most one, so the test is a choice of three constant compares on stored.
    localparam [DEPTH_LOG2:0] LIMIT_3 = DEPTH - 3;
    localparam [DEPTH_LOG2:0] LIMIT_2 = DEPTH - 2;
    localparam [DEPTH_LOG2:0] LIMIT_1 = DEPTH - 1;

    wire below_3 = stored <= LIMIT_3;
    wire below_2 = stored <= LIMIT_2;
    wire below_1 = stored <= LIMIT_1;
    reg  room_next;

    always @(*)
        case ({room, push, issue})
            3'b110:  room_next = below_3;
            3'b101:  room_next = below_1;
            3'b100,
            3'b111:  room_next = below_2;
            3'b010:  room_next = below_2;
            3'b001:  room_next = 1'b1;
            default: room_next = below_1;
        endcase

    always @(posedge clk) begin
        staged      <= in_valid && in_ready;
        staged_data <= in_data;
    end

    always @(posedge clk)
        if (push)
            memory[write_pointer] <= staged_data;

    always @(posedge clk)
        if (rst) begin
            write_pointer <= 0;
            stored        <= 0;
            not_empty     <= 1'b0;
            room          <= 1'b1;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            stored    <= stored + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, issue};
            not_empty <= push || (|stored[DEPTH_LOG2:1]) || (stored[0] && !issue);
            room      <= room_next;
        end

    // -- Prefetch stage ---------------------------------------------------------

    // The RAM output goes straight into a flop because the block RAM clock to
    // output time leaves no room for logic. Four output slots cover the
    // two-cycle read, and reads are issued against credits for free slots so
    // that the read decision does not wait for the consumer's ready.
    reg [WIDTH-1:0]    fetched;
    reg [4*WIDTH-1:0]  slots;
    reg [2:0]          slot_count;
    reg [2:0]          credits;
    reg                read_pending;
    reg                fetch_pending;

    wire       pop      = out_valid && out_ready;
    wire [2:0] position = slot_count - {2'b00, pop};

    assign issue     = not_empty && credits != 3'd0;
    assign out_valid = slot_count != 3'd0;
    assign out_data  = slots[WIDTH-1:0];

    always @(posedge clk)
        if (issue)
            read_data <= memory[read_pointer];

    always @(posedge clk)
        fetched <= read_data;

    always @(posedge clk)
        if (rst) begin
            read_pointer  <= 0;
            read_pending  <= 1'b0;
            fetch_pending <= 1'b0;
            slot_count    <= 3'd0;
            credits       <= 3'd4;
        end else begin
            if (issue)
                read_pointer <= read_pointer + 1'b1;
            read_pending  <= issue;
            fetch_pending <= read_pending;
            slot_count    <= slot_count + {2'b00, fetch_pending} - {2'b00, pop};
            credits       <= credits - {2'b00, issue} + {2'b00, pop};
        end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : output_slots
            always @(posedge clk)
                if (fetch_pending && position == slot)
                    slots[slot*WIDTH +: WIDTH] <= fetched;
                else if (pop && slot < 3)
                    slots[slot*WIDTH +: WIDTH] <= slots[((slot < 3) ? slot + 1 : slot)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
