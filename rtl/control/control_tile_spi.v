// -----------------------------------------------------------------------------
// control_tile_spi.v  Sixteen tile SPI ports on four shift engines
// -----------------------------------------------------------------------------
module control_tile_spi (
    input             clk,
    input             rst,

    input      [15:0] start,
    input      [31:0] tx_data,
    output     [15:0] busy,
    output     [15:0] done,
    output     [15:0] overrun,

    // Received words, at most one per cycle
    output reg        rx_write,
    output reg [3:0]  rx_tile,
    output reg [31:0] rx_word,

    output     [15:0] spi_sck,
    output     [15:0] spi_cs_n,
    output     [15:0] spi_mosi,
    input      [15:0] spi_miso
);

    localparam [2:0] LEAD  = 3'd1,
                     FIRST = 3'd2,
                     BITS  = 3'd3,
                     TRAIL = 3'd4;

    // -------------------------------------------------------------------------
    // Bit phase and beat count
    // -------------------------------------------------------------------------
    // Phases 0 and 1 hold SCK low, 2 and 3 hold it high
    reg [1:0] phase;
    reg [4:0] beat;

    wire sck_rise = phase == 2'd1;
    wire bit_end  = phase == 2'd3;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 2'd0;
            beat  <= 5'd0;
        end else begin
            phase <= phase + 2'd1;
            if (bit_end)
                beat <= beat + 5'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------
    wire [47:0] state;
    wire [15:0] last;
    wire [15:0] miso_held;
    wire [15:0] mosi_load;
    wire [3:0]  mosi_value;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : tile
            control_spi_master port (
                .clk        (clk),
                .rst        (rst),
                .sck_rise   (sck_rise),
                .bit_end    (bit_end),
                .beat       (beat),
                .start      (start[t]),
                .busy       (busy[t]),
                .done       (done[t]),
                .overrun    (overrun[t]),
                .state      (state[t*3 +: 3]),
                .last       (last[t]),
                .miso_held  (miso_held[t]),
                .mosi_load  (mosi_load[t]),
                .mosi_value (mosi_value[t/4]),
                .spi_sck    (spi_sck[t]),
                .spi_cs_n   (spi_cs_n[t]),
                .spi_mosi   (spi_mosi[t]),
                .spi_miso   (spi_miso[t])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Shift engines
    // -------------------------------------------------------------------------
    // Engine e serves ports 4e to 4e+3, port 4e+p in the cycle of phase p.
    // Its shift words sit in one block RAM, read two cycles ahead of the
    // slot through a flop for timing, and written back at the end of it. The word takes the MISO bit of the
    // last bit boundary and gives the MOSI bit of the next one. Bit 31 of TX
    // goes straight to MOSI, so the RAM keeps 31 bits.
    wire [3:0]   word_done;
    wire [127:0] word_final;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : engine
            localparam [1:0] ENGINE = e;

            (* ram_style = "block", no_rw_check *)
            reg  [30:0] words [0:3];
            reg  [30:0] word_read;
            reg  [30:0] word;

            wire [3:0]  port  = {ENGINE, phase};
            wire [2:0]  mode  = state[port*3 +: 3];
            wire        held  = miso_held[port];
            wire [31:0] moved = {word[30:0], held};

            always @(posedge clk) begin
                if (mode == LEAD || mode == BITS)
                    words[phase] <= mode == LEAD ? tx_data[30:0] : moved[30:0];
                word_read <= words[phase + 2'd2];
                word      <= word_read;
            end

            assign mosi_load[e*4 +: 4] = 4'd1 << phase;
            assign mosi_value[e]       = mode == LEAD  ? tx_data[31] :
                                         mode == FIRST ? word[30] :
                                         mode == BITS  ? word[29] && !last[port] : 1'b0;
            assign word_done[e]        = mode == TRAIL;
            assign word_final[e*32 +: 32] = moved;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Received words
    // -------------------------------------------------------------------------
    // Two transfers cannot end in one cycle, because TX writes come from
    // separate host requests at least 30 cycles apart and every transfer
    // lasts exactly 34 bits
    always @(posedge clk) begin
        rx_write <= !rst && word_done != 4'd0;
        rx_tile  <= {word_done[3] || word_done[2], word_done[3] || word_done[1], phase};
        rx_word  <= (word_done[0] ? word_final[31:0]   : 32'd0)
                  | (word_done[1] ? word_final[63:32]  : 32'd0)
                  | (word_done[2] ? word_final[95:64]  : 32'd0)
                  | (word_done[3] ? word_final[127:96] : 32'd0);
    end

endmodule
