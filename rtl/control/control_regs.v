// -----------------------------------------------------------------------------
// control_regs.v  Global registers and host request engine, reg_clk
// -----------------------------------------------------------------------------
module control_regs (
    input             clk,
    input             rst,

    // Host requests
    input      [7:0]  host_count,
    input             host_write,
    input      [23:0] host_addr,
    input      [31:0] host_wdata,
    /* verilator lint_off PROCASSINIT */
    output reg [7:0]  response_count = 8'd0,
    output reg [31:0] response_rdata = 32'd0,
    output reg        response_error = 1'b0,
    /* verilator lint_on PROCASSINIT */

    // Bridge to dp
    output reg        bridge_request,
    output reg        bridge_write,
    output reg [23:0] bridge_addr,
    output reg [31:0] bridge_wdata,
    input             bridge_ack,
    input             bridge_ready,
    input      [31:0] bridge_rdata,

    // Tile SPI
    output reg [15:0] spi_start,
    output     [31:0] spi_tx_data,
    input             spi_rx_write,
    input      [3:0]  spi_rx_tile,
    input      [31:0] spi_rx_word,
    input      [15:0] spi_busy,
    input      [15:0] spi_done,
    input      [15:0] spi_overrun,

    // Status and control
    input             ref_present,
    input             epoch_valid,
    input             dcsc_sel,
    input             link_pll_rst,
    input      [1:0]  link_pll_lock,
    output reg        force_local,
    output reg [7:0]  soft_reset
);

    localparam [31:0] IDENTIFICATION = 32'h4250_4554;
    localparam [31:0] VERSION        = 32'h0001_0000;

    // Worst-case engine time stays below the 33 host_sck periods between
    // two request ends, so a request is never overwritten before it is taken
    localparam [3:0] READY_WAIT     = 4'd8;
    localparam [3:0] BRIDGE_TIMEOUT = 4'd12;
    localparam [3:0] RESET_HOLD     = 4'd15;

    // ---------------------------------------------------------------------
    // Crossings into reg_clk
    // ---------------------------------------------------------------------
    wire [7:0] host_seen;
    wire       ack_seen;
    wire       ready_seen;
    wire [6:0] status_seen;

    control_sync #(.WIDTH(8)) host_sync (
        .clk (clk), .in (host_count), .out (host_seen)
    );

    control_sync #(.WIDTH(2)) bridge_sync (
        .clk (clk), .in ({bridge_ack, bridge_ready}), .out ({ack_seen, ready_seen})
    );

    control_sync #(.WIDTH(7)) status_sync (
        .clk (clk),
        .in  ({link_pll_lock, link_pll_rst, dcsc_sel, epoch_valid, ref_present, bridge_ready}),
        .out (status_seen)
    );

    // ---------------------------------------------------------------------
    // Request engine
    // ---------------------------------------------------------------------
    localparam [2:0] S_IDLE    = 3'd0,
                     S_DECODE  = 3'd1,
                     S_LOCAL   = 3'd2,
                     S_SETUP   = 3'd3,
                     S_REQUEST = 3'd4,
                     S_RESPOND = 3'd5;

    reg [2:0]  state;
    reg [7:0]  serving;
    reg        write;
    reg [23:0] address;
    reg [31:0] wdata;
    reg [3:0]  timer;

    wire [3:0] unit      = address[23:20];
    wire       host_turn;
    wire       rx_collision;
    wire       monitor   = (unit == 4'h0) && (address[19:8] == 12'h001);
    wire       to_bridge = monitor || (unit >= 4'h1 && unit <= 4'h6);

    reg [31:0] local_rdata;

    // Pulses to the register block
    reg        write_global;
    reg        write_tile;
    reg        bridge_done;
    reg        bridge_refused;
    reg        bridge_timeout;

    always @(posedge clk) begin
        write_global   <= 1'b0;
        write_tile     <= 1'b0;
        bridge_done    <= 1'b0;
        bridge_refused <= 1'b0;
        bridge_timeout <= 1'b0;

        if (rst) begin
            state          <= S_IDLE;
            serving        <= host_seen;
            bridge_request <= 1'b0;
            timer          <= 4'd0;
        end else begin
            case (state)
            S_IDLE:
                if (host_turn && !rx_collision) begin
                    serving <= host_seen;
                    write   <= host_write;
                    address <= host_addr;
                    wdata   <= host_wdata;
                    state   <= S_DECODE;
                end

            S_DECODE: begin
                timer <= 4'd0;
                state <= to_bridge ? S_SETUP : S_LOCAL;
            end

            S_LOCAL: begin
                write_global   <= write && unit == 4'h0;
                write_tile     <= write && unit == 4'h7;
                response_rdata <= write ? 32'd0 : local_rdata;
                response_error <= 1'b0;
                state          <= S_RESPOND;
            end

            // Payload is set at least a cycle before the request so it has
            // settled when dp samples it. A dp that is in reset, or still
            // dropping the last acknowledge, gets READY_WAIT cycles.
            S_SETUP: begin
                bridge_write <= write;
                bridge_addr  <= address;
                bridge_wdata <= wdata;
                timer        <= timer + 4'd1;
                if (ready_seen && !ack_seen) begin
                    timer <= 4'd0;
                    state <= S_REQUEST;
                end else if (timer == READY_WAIT) begin
                    bridge_refused <= 1'b1;
                    response_rdata <= 32'd0;
                    response_error <= 1'b1;
                    timer          <= 4'd0;
                    state          <= S_RESPOND;
                end
            end

            S_REQUEST: begin
                bridge_request <= 1'b1;
                timer          <= timer + 4'd1;
                if (ack_seen) begin
                    bridge_request <= 1'b0;
                    bridge_done    <= 1'b1;
                    response_rdata <= write ? 32'd0 : bridge_rdata;
                    response_error <= 1'b0;
                    timer          <= 4'd0;
                    state          <= S_RESPOND;
                end else if (!ready_seen || timer == BRIDGE_TIMEOUT) begin
                    bridge_request <= 1'b0;
                    bridge_refused <= !ready_seen;
                    bridge_timeout <= ready_seen;
                    response_rdata <= 32'd0;
                    response_error <= 1'b1;
                    timer          <= 4'd0;
                    state          <= S_RESPOND;
                end
            end

            S_RESPOND:
                state <= S_IDLE;

            default:
                state <= S_IDLE;
            endcase
        end
    end

    // Kept out of the reset, so a reg reset never marks a pending read done
    always @(posedge clk) begin
        if (!rst && state == S_RESPOND)
            response_count <= serving;
    end

    // ---------------------------------------------------------------------
    // Global registers
    // ---------------------------------------------------------------------
    reg [31:0] scratch;
    reg [1:0]  last_status;
    reg [3:0]  reset_timer;

    always @(posedge clk) begin
        if (rst) begin
            force_local <= 1'b0;
            scratch     <= 32'd0;
            soft_reset  <= 8'd0;
            reset_timer <= 4'd0;
            last_status <= 2'd0;
        end else begin
            if (write_global && address[19:0] == 20'h00002)
                force_local <= wdata[0];
            if (write_global && address[19:0] == 20'h00003)
                scratch <= wdata;

            // Soft resets are held long enough for every domain to sample them
            if (write_global && address[19:0] == 20'h00004 && wdata[7:0] != 8'd0) begin
                soft_reset  <= soft_reset | wdata[7:0];
                reset_timer <= RESET_HOLD;
            end else if (reset_timer != 4'd0) begin
                reset_timer <= reset_timer - 4'd1;
            end else begin
                soft_reset <= 8'd0;
            end

            if (bridge_refused || bridge_timeout)
                last_status <= {bridge_timeout, bridge_refused};
            else if (bridge_done)
                last_status <= 2'd0;
        end
    end

    // ---------------------------------------------------------------------
    // Counter and RX bank
    // ---------------------------------------------------------------------
    // One block RAM holds the 32-bit counters at their register offsets
    // (6 and 8 to 13) and the RX word of tile t at 16 + t. The counters are
    // advanced by one read-modify-write at a time. A request raises at most
    // two counts, and both are folded in within ten cycles of its response,
    // before the next response can raise them again. A word not yet written
    // since the reset reads as zero.
    localparam [3:0] COUNT_ERRORS   = 4'h6,
                     COUNT_REQUESTS = 4'hD;

    (* ram_style = "block", no_rw_check *)
    reg [31:0] bank [0:31];
    reg [31:0] bank_q;
    reg [31:0] bank_live;
    reg [15:0] count_pending;
    reg [15:0] count_event;

    localparam [1:0] F_IDLE  = 2'd0,
                     F_READ  = 2'd1,
                     F_ADD   = 2'd2,
                     F_WRITE = 2'd3;

    reg [1:0]  fold_state;
    reg [3:0]  fold_index;
    reg [31:0] fold_sum;
    reg [3:0]  fold_first;

    wire write_done = bridge_done && write;

    always @(*) begin
        count_event = 16'd0;
        count_event[COUNT_ERRORS]   = bridge_refused || bridge_timeout;
        count_event[8]              = write_done && address[23:20] == 4'h1
                                      && address[15:11] == 5'd0;
        count_event[9]              = write_done && address[23:20] == 4'h1
                                      && address[15:4] == 12'h080;
        count_event[10]             = write_done && address[23:7] == 17'h06002;
        count_event[11]             = write_done && address[23:14] == 10'h104;
        count_event[12]             = write_done && address[23:12] == 12'h420;
        count_event[COUNT_REQUESTS] = state == S_RESPOND;

        fold_first = 4'd0;
        if (count_pending[COUNT_ERRORS])
            fold_first = COUNT_ERRORS;
        else if (count_pending[8])
            fold_first = 4'd8;
        else if (count_pending[9])
            fold_first = 4'd9;
        else if (count_pending[10])
            fold_first = 4'd10;
        else if (count_pending[11])
            fold_first = 4'd11;
        else if (count_pending[12])
            fold_first = 4'd12;
        else if (count_pending[COUNT_REQUESTS])
            fold_first = COUNT_REQUESTS;
    end

    // The host read takes the RAM in the cycle in which the engine takes the
    // request, straight from the held payload, and the fold never reads or
    // writes in that cycle, so no read that is used meets a write. A
    // received word always writes at once and the fold waits for it. A
    // received word that lands on the requested word holds the request
    // back a cycle.
    wire [3:0] tile         = address[7:4];
    wire [4:0] host_word    = host_addr[23:20] == 4'h7 ? {1'b1, host_addr[7:4]}
                                                       : {1'b0, host_addr[3:0]};
    wire [4:0] bank_addr    = host_turn ? host_word : {1'b0, fold_index};
    wire       fold_write   = fold_state == F_WRITE && !host_turn && !spi_rx_write;

    assign host_turn    = state == S_IDLE && host_seen != serving;
    assign rx_collision = spi_rx_write && {1'b1, spi_rx_tile} == host_word;

    // After a slow bridge access the next read can be taken while a count of
    // its word is still pending or in the fold's add or write cycle. That
    // count is not yet in the RAM word, so it is added in the decode cycle.
    // It is registered every cycle, as bank_q is, so both come from the take.
    wire fold_holds     = (fold_state == F_ADD || fold_state == F_WRITE)
                          && {1'b0, fold_index} == host_word;
    wire count_waits    = !host_word[4] && count_pending[host_word[3:0]];
    reg  [1:0] read_unfolded;

    always @(posedge clk)
        read_unfolded <= {1'b0, fold_holds} + {1'b0, count_waits};

    always @(posedge clk) begin
        if (spi_rx_write)
            bank[{1'b1, spi_rx_tile}] <= spi_rx_word;
        else if (fold_write)
            bank[{1'b0, fold_index}] <= fold_sum + 32'd1;
        bank_q <= bank[bank_addr];
    end

    always @(posedge clk) begin
        if (fold_state == F_ADD)
            fold_sum <= bank_live[{1'b0, fold_index}] ? bank_q : 32'd0;

        if (rst) begin
            count_pending <= 16'd0;
            bank_live     <= 32'd0;
            fold_state    <= F_IDLE;
            fold_index    <= 4'd0;
        end else begin
            count_pending <= count_pending | count_event;
            if (spi_rx_write)
                bank_live[{1'b1, spi_rx_tile}] <= 1'b1;
            case (fold_state)
            F_IDLE:
                if (count_pending != 16'd0) begin
                    fold_index <= fold_first;
                    fold_state <= F_READ;
                end
            F_READ:
                if (!host_turn) begin
                    count_pending[fold_index] <= count_event[fold_index];
                    fold_state                <= F_ADD;
                end
            F_ADD:
                fold_state <= F_WRITE;
            default:
                if (fold_write) begin
                    bank_live[{1'b0, fold_index}] <= 1'b1;
                    fold_state                    <= F_IDLE;
                end
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Tile SPI writes
    // ---------------------------------------------------------------------
    assign spi_tx_data = wdata;

    always @(posedge clk) begin
        if (rst)
            spi_start <= 16'd0;
        else if (write_tile && address[19:8] == 12'h000 && address[3:0] == 4'h0)
            spi_start <= 16'd1 << tile;
        else
            spi_start <= 16'd0;
    end

    // ---------------------------------------------------------------------
    // Read multiplexer
    // ---------------------------------------------------------------------
    reg [31:0] global_rdata;
    reg [31:0] tile_rdata;

    wire [31:0] status_word = {25'd0, status_seen};
    reg  [31:0] bank_word;

    // Read data from the RAM, registered in S_DECODE
    always @(posedge clk)
        bank_word <= (bank_live[{unit == 4'h7, unit == 4'h7 ? tile : address[3:0]}]
                      ? bank_q : 32'd0) + {30'd0, read_unfolded};

    always @(*) begin
        case (address[19:0])
        20'h00000: global_rdata = IDENTIFICATION;
        20'h00001: global_rdata = VERSION;
        20'h00002: global_rdata = {31'd0, force_local};
        20'h00003: global_rdata = scratch;
        20'h00004: global_rdata = {24'd0, soft_reset};
        20'h00005: global_rdata = status_word;
        20'h00007: global_rdata = {30'd0, last_status};
        20'h00006, 20'h00008, 20'h00009, 20'h0000A, 20'h0000B, 20'h0000C, 20'h0000D:
                   global_rdata = bank_word;
        default:   global_rdata = 32'd0;
        endcase

        if (address[19:0] == 20'h00100)
            tile_rdata = {16'd0, spi_busy};
        else if (address[19:8] != 12'h000)
            tile_rdata = 32'd0;
        else case (address[3:0])
            4'h1:    tile_rdata = bank_word;
            4'h2:    tile_rdata = {29'd0, spi_overrun[tile], spi_done[tile], spi_busy[tile]};
            default: tile_rdata = 32'd0;
        endcase

        case (unit)
        4'h0:    local_rdata = global_rdata;
        4'h7:    local_rdata = tile_rdata;
        default: local_rdata = 32'd0;
        endcase
    end

endmodule
