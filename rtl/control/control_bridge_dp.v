// -----------------------------------------------------------------------------
// control_bridge_dp.v  dp end of the register bridge, cfg master
// -----------------------------------------------------------------------------
module control_bridge_dp (
    input             clk,
    input             rst,

    // From reg_clk, payload held while request is high
    input             request,
    input             write,
    input      [23:0] addr,
    input      [31:0] wdata,
    output reg        ack,
    output reg        ready,
    output reg [31:0] rdata,

    output reg        cfg_wr,
    output reg        cfg_rd,
    output reg [23:0] cfg_addr,
    output reg [31:0] cfg_wdata,
    output reg        cfg_monitor,
    input      [31:0] cfg_rdata
);

    localparam [2:0] WAIT_IDLE = 3'd0,
                     IDLE      = 3'd1,
                     READ      = 3'd2,
                     TO_UNITS  = 3'd3,
                     RETURN    = 3'd4,
                     CAPTURE   = 3'd5,
                     ACK       = 3'd6;

    wire request_seen;

    control_sync request_sync (
        .clk (clk), .in (request), .out (request_seen)
    );

    // After a reset the bridge waits for the request to drop, so a request
    // that was open across the reset is never carried out a second time
    reg [2:0] state;

    always @(posedge clk) begin
        if (rst) begin
            state     <= WAIT_IDLE;
            ack       <= 1'b0;
            ready     <= 1'b0;
            rdata     <= 32'd0;
            cfg_wr    <= 1'b0;
            cfg_rd    <= 1'b0;
            cfg_addr  <= 24'd0;
            cfg_wdata   <= 32'd0;
            cfg_monitor <= 1'b0;
        end else begin
            cfg_wr <= 1'b0;
            cfg_rd <= 1'b0;

            case (state)
            WAIT_IDLE:
                if (!request_seen) begin
                    ready <= 1'b1;
                    state <= IDLE;
                end

            IDLE:
                if (request_seen) begin
                    cfg_addr  <= addr;
                    cfg_wdata <= wdata;
                    // Monitor words 0x000100 to 0x000107, decoded here so
                    // the monitor read port sees one flop
                    cfg_monitor <= addr[23:3] == 21'h000020;
                    cfg_wr    <= write;
                    cfg_rd    <= !write;
                    state     <= write ? ACK : READ;
                end

            // The bus is registered once on the way to the units and once
            // on the way back
            READ:
                state <= TO_UNITS;

            TO_UNITS:
                state <= RETURN;

            RETURN:
                state <= CAPTURE;

            CAPTURE: begin
                rdata <= cfg_rdata;
                state <= ACK;
            end

            ACK: begin
                ack <= 1'b1;
                if (ack && !request_seen) begin
                    ack   <= 1'b0;
                    state <= IDLE;
                end
            end

            default:
                state <= WAIT_IDLE;
            endcase
        end
    end

endmodule
