// -----------------------------------------------------------------------------
// control_spi_master.v  Pins and transfer state of one tile SPI port
// -----------------------------------------------------------------------------
module control_spi_master (
    input             clk,
    input             rst,
    input             sck_rise,
    input             bit_end,
    input      [4:0]  beat,

    input             start,
    output            busy,
    output reg        done,
    output reg        overrun,

    // Shared shift engine
    output reg [2:0]  state,
    output            last,
    output reg        miso_held,
    input             mosi_load,
    input             mosi_value,

    output reg        spi_sck,
    output reg        spi_cs_n,
    output reg        spi_mosi,
    input             spi_miso
);

    localparam [2:0] IDLE  = 3'd0,
                     LEAD  = 3'd1,
                     FIRST = 3'd2,
                     BITS  = 3'd3,
                     TRAIL = 3'd4;

    reg [4:0] last_beat;
    reg       pending;
    reg       next_mosi;
    reg       miso_sample;

    assign busy = pending || state != IDLE;

    // The beat count is shared by every port and has moved 32 times when it
    // comes back to the value it had as the port left LEAD
    assign last = beat == last_beat;

    // MISO is taken one cycle after the rising SCK edge, well clear of the
    // tile's change on the falling edge, and held for the engine over the
    // next bit
    always @(posedge clk) begin
        miso_sample <= spi_miso;
        if (bit_end)
            miso_held <= miso_sample;
        if (bit_end && state == LEAD)
            last_beat <= beat;
    end

    // Flags and clock pins as plain next-state terms, so they need no enable
    // of their own and every port shares one set of flop controls
    wire take           = start && !busy;
    wire begin_transfer = bit_end && state == IDLE && pending;
    wire end_transfer   = bit_end && state == TRAIL;

    always @(posedge clk) begin
        if (rst) begin
            pending  <= 1'b0;
            done     <= 1'b0;
            overrun  <= 1'b0;
            spi_sck  <= 1'b0;
            spi_cs_n <= 1'b1;
        end else begin
            pending  <= take || (pending && !begin_transfer);
            done     <= end_transfer || (done && !take);
            overrun  <= (start && busy) || (overrun && !start);
            spi_sck  <= (sck_rise && (state == FIRST || state == BITS)) || (spi_sck && !bit_end);
            spi_cs_n <= end_transfer || (spi_cs_n && !begin_transfer);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state     <= IDLE;
            next_mosi <= 1'b0;
            spi_mosi  <= 1'b0;
        end else begin
            if (mosi_load)
                next_mosi <= mosi_value;

            // Bit boundary. The engine may give the value in this very cycle.
            if (bit_end) begin
                spi_mosi <= mosi_load ? mosi_value : next_mosi;
                case (state)
                IDLE:
                    if (pending)
                        state <= LEAD;
                LEAD:
                    state <= FIRST;
                FIRST:
                    state <= BITS;
                BITS:
                    if (last)
                        state <= TRAIL;
                default:
                    state <= IDLE;
                endcase
            end
        end
    end

endmodule
