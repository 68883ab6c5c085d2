// -----------------------------------------------------------------------------
// link_counters.v  Receiver counters of all tiles in one bank
// -----------------------------------------------------------------------------
module link_counters (
    input              clk,
    input              rst,

    output reg [15:0]  events_take,
    input      [575:0] events_counts,
    input      [15:0]  events_ready,

    input              cfg_wr,
    input              cfg_rd,
    input      [23:0]  cfg_addr,
    output     [31:0]  cfg_rdata
);

    // =========================================================================
    // Host access
    // =========================================================================
    // Offsets 0x10 to 0x17 of every tile range. The index is {tile, counter}.
    wire       counter_range = (cfg_addr[23:20] == 4'h6) && (cfg_addr[15:3] == 13'h0002);
    wire       host_read     = cfg_rd && counter_range && !rst;
    wire       host_write    = cfg_wr && counter_range && !rst;
    wire [6:0] host_index    = {cfg_addr[19:16], cfg_addr[2:0]};

    // Every host access holds the sweep for the cycle after it, and a clear
    // is written in that cycle, so the write port is free for it. The hold is
    // a register because the address decode in front of the sweep's enables
    // missed dp_clk. Each bank below keeps a copy of its own.
    reg        host_clear;
    reg  [6:0] clear_index;
    reg        advance;

    initial advance = 1'b1;

    always @(posedge clk) begin
        host_clear  <= host_write;
        clear_index <= host_index;
    end

    (* keep *)
    always @(posedge clk)
        advance <= !host_read && !host_write;

    // =========================================================================
    // Bank
    // =========================================================================
    // The sweep reads one copy and the host the other. Both are written alike.
    // A write is registered first and reaches the bank a cycle late, because
    // the bank's block RAM can sit far from the adder. A read that meets the
    // pending write of its own address takes the pending word instead.
    (* no_rw_check *)
    reg  [31:0] bank [0:127];
    reg  [31:0] sweep_q;
    reg  [31:0] host_q;
    reg         pending;
    reg  [6:0]  pending_index;
    reg  [31:0] pending_data;
    reg         sweep_forward;
    reg  [31:0] sweep_forward_data;
    reg         host_forward;
    reg  [31:0] host_forward_data;

    reg  [6:0]  slot;
    reg  [6:0]  index_a, index_b;
    reg         busy_a, busy_b;
    reg         kill_a, kill_b;
    reg         first_pass;
    reg  [7:0]  zeroed;
    reg  [31:0] base_b;
    reg  [7:0]  delta_b;
    reg         visit_ready;

    wire        write_sweep = advance && busy_b;
    wire [31:0] sum_b       = base_b + {{24{delta_b[7] && index_b[2:0] == 3'd7}}, delta_b};
    wire        write       = write_sweep || host_clear;
    wire [6:0]  write_index = host_clear ? clear_index : index_b;
    wire [31:0] write_data  = (host_clear || kill_b) ? 32'd0 : sum_b;

    always @(posedge clk) begin
        if (rst)
            pending <= 1'b0;
        else
            pending <= write;
        pending_index <= write_index;
        pending_data  <= write_data;
    end

    always @(posedge clk) begin
        if (pending)
            bank[pending_index] <= pending_data;
        if (advance)
            sweep_q <= bank[slot];
    end

    // Only a host clear can be pending for the slot that the sweep reads,
    // since the sweep's own write is three slots behind.
    always @(posedge clk)
        if (advance) begin
            sweep_forward      <= pending && pending_index == slot;
            sweep_forward_data <= pending_data;
        end

    // The host port output is held at zero between reads, and for words the
    // first pass has not yet rewritten, by the reset of the read register.
    wire host_valid = host_read && ({1'b0, host_index} < zeroed);

    always @(posedge clk) begin
        if (!host_valid)
            host_q <= 32'd0;
        else
            host_q <= bank[host_index];
        host_forward      <= host_valid && pending && pending_index == host_index;
        host_forward_data <= pending_data;
    end

    // =========================================================================
    // Sweep
    // =========================================================================
    // Stage a holds the op whose bank word is on the read port, stage b the
    // op that is written at the end of the cycle. The first pass after a
    // reset writes zero everywhere and throws the snapshots away.
    // The tile is selected in two levels, because the receivers sit at both
    // edges of the die. The first level keeps one register per bank and is
    // loaded with the op that enters stage a. A snapshot and its ready level
    // change only several cycles after the take, so reading them a cycle
    // early changes nothing.
    // The selects are written with constant part-selects, because Yosys
    // builds a shifter with a multiplier for a computed base.
    reg  [35:0] bank_counts [0:3];
    reg  [3:0]  bank_ready;

    genvar side;
    generate
        for (side = 0; side < 4; side = side + 1) begin : banks
            wire [143:0] counts = events_counts[144 * side +: 144];
            wire [3:0]   ready  = events_ready[4 * side +: 4];

            reg bank_advance;

            initial bank_advance = 1'b1;

            (* keep *)
            always @(posedge clk)
                bank_advance <= !host_read && !host_write;

            always @(posedge clk)
                if (bank_advance) begin
                    case (slot[4:3])
                        2'd0:    bank_counts[side] <= counts[35:0];
                        2'd1:    bank_counts[side] <= counts[71:36];
                        2'd2:    bank_counts[side] <= counts[107:72];
                        default: bank_counts[side] <= counts[143:108];
                    endcase
                    bank_ready[side] <= ready[slot[4:3]];
                end
        end
    endgenerate

    wire [3:0]  tile_a      = index_a[6:3];
    wire        tile_ready  = bank_ready[tile_a[3:2]];
    wire [35:0] tile_counts = bank_counts[tile_a[3:2]];
    wire        ready_a     = (index_a[2:0] == 3'd0) ? tile_ready : visit_ready;
    reg  [7:0]  tile_value;

    // count widths as packed by link_event_count, slips signed
    always @(*) begin
        case (index_a[2:0])
            3'd0:    tile_value = {6'd0, tile_counts[1:0]};
            3'd1:    tile_value = {3'd0, tile_counts[6:2]};
            3'd2:    tile_value = {3'd0, tile_counts[11:7]};
            3'd3:    tile_value = tile_counts[19:12];
            3'd4:    tile_value = {2'd0, tile_counts[25:20]};
            3'd5:    tile_value = {3'd0, tile_counts[30:26]};
            3'd6:    tile_value = {7'd0, tile_counts[31]};
            default: tile_value = {{4{tile_counts[35]}}, tile_counts[35:32]};
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            slot        <= 7'd0;
            busy_a      <= 1'b0;
            busy_b      <= 1'b0;
            kill_a      <= 1'b0;
            kill_b      <= 1'b0;
            first_pass  <= 1'b1;
            zeroed      <= 8'd0;
            visit_ready <= 1'b0;
            events_take <= 16'd0;
        end else begin
            events_take <= 16'd0;
            if (advance) begin
                slot    <= slot + 7'd1;
                busy_a  <= 1'b1;
                busy_b  <= busy_a;
                kill_a  <= first_pass;
                kill_b  <= kill_a;
                if (slot == 7'd127)
                    first_pass <= 1'b0;
                if (busy_b && !zeroed[7])
                    zeroed <= zeroed + 8'd1;
                if (busy_a) begin
                    visit_ready <= ready_a;
                    if (index_a[2:0] == 3'd7 && ready_a)
                        events_take[tile_a] <= 1'b1;
                end
            end else if (host_clear) begin
                kill_a <= kill_a || (busy_a && index_a == clear_index);
                kill_b <= kill_b || (busy_b && index_b == clear_index);
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            index_a <= slot;
            index_b <= index_a;
            base_b  <= sweep_forward ? sweep_forward_data : sweep_q;
            delta_b <= (ready_a && !kill_a) ? tile_value : 8'd0;
        end
    end

    assign cfg_rdata = host_forward ? host_forward_data : host_q;

endmodule
