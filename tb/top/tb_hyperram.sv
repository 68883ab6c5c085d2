// -----------------------------------------------------------------------------
// tb_hyperram.sv  64 Mbit 1.8 V HyperRAM device model
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps
`include "tb_defines.svh"

module tb_hyperram #(
    parameter integer LATENCY_BASE = 1,     // latency counted from the second CA cycle
    parameter real    TCKD_NS      = 4.0,   // clock edge to RWDS, assumed
    parameter real    DQ_SKEW_NS   = 0.45,  // DQ to RWDS, tDSS and tDSH, assumed
    parameter real    TCSHI_NS     = 10.0,
    parameter real    TCSM_NS      = 4000.0,
    parameter integer WORDS        = 4194304
) (
    input  wire       ck,
    input  wire       ck_n,
    input  wire       cs_n,
    input  wire       reset_n,
    inout  wire       rwds,
    inout  wire [7:0] dq
);

    // =========================================================================
    // Storage and registers
    // =========================================================================
    reg [15:0] memory [0:WORDS-1];
    reg [15:0] cr0;
    reg [15:0] cr1;
    localparam [15:0] CR0_DEFAULT = 16'h8F1F;
    localparam [15:0] CR1_DEFAULT = 16'hFFC1;
    localparam [15:0] ID0         = 16'h0C81;
    localparam [15:0] ID1         = 16'h0000;

    integer errors      = 0;
    bit     watching    = 1'b0;   // set once the power-up resets are over
    integer reads       = 0;
    integer writes      = 0;
    integer words_read  = 0;
    integer words_write = 0;

    // Memory read bursts still to be left without data, which makes the
    // controller time out, and the bursts left so far
    integer mute_reads  = 0;
    integer muted_reads = 0;

    // =========================================================================
    // Pin drivers
    // =========================================================================
    reg       dq_oe   = 1'b0;
    reg [7:0] dq_out  = 8'h00;
    reg       rwds_oe = 1'b0;
    reg       rwds_out = 1'b0;
    assign dq   = dq_oe   ? dq_out   : 8'hzz;
    assign rwds = rwds_oe ? rwds_out : 1'bz;

    // Read data window and sample margin
    reg [7:0] dq_last           = 8'h00;
    bit       read_data         = 1'b0;
    bit       sample_watch      = 1'b0;
    real      change_ns [0:3]   = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
    integer   change_next       = 0;
    integer   samples           = 0;
    integer   samples_in_window = 0;
    real      closest_ns        = 1.0e9;

    // =========================================================================
    // Latency from CR0
    // =========================================================================
    function integer latency_clocks(input [15:0] value);
        case (value[7:4])
            4'b0000: latency_clocks = 5;
            4'b0001: latency_clocks = 6;
            4'b1110: latency_clocks = 3;
            4'b1111: latency_clocks = 4;
            default: latency_clocks = 6;
        endcase
    endfunction

    function integer burst_words(input [15:0] value);
        case (value[1:0])
            2'b00: burst_words = 64;
            2'b01: burst_words = 32;
            2'b10: burst_words = 8;
            default: burst_words = 16;
        endcase
    endfunction

    task automatic protocol_error(input string text);
        begin
            if (watching) begin
                errors = errors + 1;
                if (errors <= 8)
                    $display("%t hyperram: ERROR %0s", $realtime, text);
            end
        end
    endtask

    // =========================================================================
    // Transaction
    // =========================================================================
    reg  [47:0] ca;
    integer     edge_index = -1;
    integer     data_edge;
    reg         is_read;
    reg         is_register;
    reg         is_linear;
    reg  [31:0] word_address;
    reg  [31:0] burst_start;
    integer     wrap_words;
    reg  [15:0] word_buffer;
    reg  [1:0]  mask_buffer;
    realtime    select_time;
    realtime    deselect_time = -1.0e9;
    bit         first_rise;

    initial begin
        cr0 = CR0_DEFAULT;
        cr1 = CR1_DEFAULT;
    end

    always @(negedge reset_n) begin
        cr0 = CR0_DEFAULT;
        cr1 = CR1_DEFAULT;
        dq_oe = 1'b0;
        rwds_oe = 1'b0;
    end

    // Select and deselect
    always @(negedge cs_n) begin
        if (reset_n === 1'b1) begin
            if ($realtime - deselect_time < TCSHI_NS)
                protocol_error($sformatf("CS# high for %.2f ns, less than tCSHI", $realtime - deselect_time));
            edge_index  = 0;
            first_rise  = 1'b1;
            data_edge   = -1;
            ca          = 48'd0;
            select_time = $realtime;

            // Fixed latency: RWDS high during CA asks for two latency counts
            rwds_oe  = 1'b1;
            rwds_out = cr0[3];
        end
    end

    always @(posedge cs_n) begin
        dq_oe   <= #(TCKD_NS) 1'b0;
        rwds_oe <= #(TCKD_NS) 1'b0;
        read_data = 1'b0;
        if (edge_index > 0 && edge_index < 6)
            protocol_error("deselected during command-address");
        if (data_edge >= 0 && edge_index > data_edge && ((edge_index - data_edge) % 2) != 0)
            protocol_error("deselected in the middle of a word");
        if ($realtime - select_time > TCSM_NS)
            protocol_error("CS# low for longer than tCSM");
        edge_index = -1;
        deselect_time = $realtime;
    end

    always @(ck) begin
        // The transaction starts on the first rising CK edge after CS# falls
        if (first_rise && ck === 1'b1)
            first_rise = 1'b0;
        if (cs_n === 1'b0 && reset_n === 1'b1 && edge_index >= 0 && !first_rise && !`UNKNOWN(ck)) begin
            if (ck_n != ~ck)
                protocol_error("CK# is not the complement of CK");

            // Command and address, six bytes on three clocks
            if (edge_index < 6) begin
                if (`UNKNOWN(dq))
                    protocol_error("unknown DQ during command-address");
                ca = {ca[39:0], dq};
                if (edge_index == 5) begin
                    is_read      = ca[47];
                    is_register  = ca[46];
                    is_linear    = ca[45];
                    word_address = {ca[44:16], ca[2:0]};
                    burst_start  = word_address;
                    wrap_words   = burst_words(cr0);
                    if (is_register && !is_read)
                        data_edge = 6;
                    else
                        data_edge = 2 * (LATENCY_BASE + latency_clocks(cr0) * (cr0[3] ? 2 : 1));
                    if (is_read) reads = reads + 1; else writes = writes + 1;
                    if (!is_read)
                        rwds_oe = 1'b0;

                    // A muted burst keeps RWDS low and drives no data
                    if (is_read && !is_register && mute_reads > 0) begin
                        mute_reads  = mute_reads - 1;
                        muted_reads = muted_reads + 1;
                        data_edge   = -1;
                        rwds_out    = 1'b0;
                    end
                end
            end

            // Read data, edge-aligned with RWDS, high byte while RWDS is high
            if (is_read && edge_index >= 5 && data_edge >= 0) begin
                if (edge_index >= data_edge - 2 && edge_index < data_edge) begin
                    rwds_oe  <= #(TCKD_NS) 1'b1;
                    rwds_out <= #(TCKD_NS) 1'b0;
                end else if (edge_index >= data_edge) begin
                    if (((edge_index - data_edge) % 2) == 0) begin
                        word_buffer = read_word(word_address);
                        read_byte(word_buffer[15:8], 1'b1);
                    end else begin
                        read_byte(word_buffer[7:0], 1'b0);
                        words_read = words_read + 1;
                        next_address;
                    end
                end
            end

            // Write data, RWDS high masks a byte
            if (!is_read && edge_index >= 6 && edge_index >= data_edge && data_edge >= 0) begin
                if (((edge_index - data_edge) % 2) == 0) begin
                    word_buffer[15:8] = dq;
                    mask_buffer[1]    = is_register ? 1'b0 : rwds;
                end else begin
                    word_buffer[7:0] = dq;
                    mask_buffer[0]   = is_register ? 1'b0 : rwds;
                    if (`UNKNOWN({word_buffer, mask_buffer}))
                        protocol_error("unknown DQ or RWDS in write data");
                    write_word(word_address, word_buffer, mask_buffer);
                    words_write = words_write + 1;
                    next_address;
                end
            end

            if (edge_index >= 0)
                edge_index = edge_index + 1;
        end
    end

    // =========================================================================
    // Read data valid window
    // =========================================================================
    // RWDS moves tCKD after each CK edge, and DQ may change anywhere within
    // DQ_SKEW_NS of that RWDS edge. Inside the window DQ carries a byte unlike
    // both its neighbours, so a capture clock that samples there reads wrong.
    task automatic read_byte(input [7:0] value, input bit strobe);
        reg [7:0] settling;
        begin
            settling = (~value != dq_last) ? ~value : ~value ^ 8'h01;
            dq_last  = value;
            dq_oe    <= #(TCKD_NS - DQ_SKEW_NS) 1'b1;
            dq_out   <= #(TCKD_NS - DQ_SKEW_NS) settling;
            dq_out   <= #(TCKD_NS + DQ_SKEW_NS) value;
            rwds_oe  <= #(TCKD_NS) 1'b1;
            rwds_out <= #(TCKD_NS) strobe;
            change_ns[change_next] = $realtime + TCKD_NS;
            change_next = (change_next + 1) % 4;
            read_data = 1'b1;
        end
    endtask

    // =========================================================================
    // Read sample margin
    // =========================================================================
    // The testbench reports each edge of the FPGA's read capture clock, and
    // the distance to the nearest RWDS edge of the read data is kept. A
    // sample inside the DQ window is a protocol error.
    task automatic note_sample;
        real    distance;
        integer k;
        begin
            if (sample_watch && read_data && cs_n === 1'b0) begin
                samples = samples + 1;
                for (k = 0; k < 4; k = k + 1) begin
                    distance = $realtime - change_ns[k];
                    if (distance < 0.0)
                        distance = -distance;
                    if (distance < closest_ns)
                        closest_ns = distance;
                    if (distance <= DQ_SKEW_NS) begin
                        samples_in_window = samples_in_window + 1;
                        protocol_error($sformatf("read sample %.3f ns from an RWDS edge, inside the DQ window",
                                                 distance));
                    end
                end
            end
        end
    endtask

    // =========================================================================
    // Address sequence and access
    // =========================================================================
    task automatic next_address;
        begin
            if (is_linear || is_register)
                word_address = word_address + 1;
            else
                word_address = (burst_start & ~(wrap_words - 1)) |
                               ((word_address + 1) & (wrap_words - 1));
        end
    endtask

    function [15:0] read_word(input [31:0] address);
        begin
            if (is_register) begin
                case (address)
                    32'h0000_0000: read_word = ID0;
                    32'h0000_0001: read_word = ID1;
                    32'h0000_0800: read_word = cr0;
                    32'h0000_0801: read_word = cr1;
                    default:       read_word = 16'h0000;
                endcase
            end else if (address < WORDS) begin
                read_word = memory[address];
            end else begin
                read_word = 16'hxxxx;
            end
        end
    endfunction

    task automatic write_word(input [31:0] address, input [15:0] data, input [1:0] mask);
        reg [15:0] old;
        begin
            if (is_register) begin
                if (address == 32'h0000_0800)
                    cr0 = data;
                else if (address == 32'h0000_0801)
                    cr1 = data;
                else
                    protocol_error("write to a read-only register");
            end else if (address >= WORDS) begin
                protocol_error("write beyond the device");
            end else begin
                old = memory[address];
                memory[address] = {mask[1] ? old[15:8] : data[15:8],
                                   mask[0] ? old[7:0]  : data[7:0]};
            end
        end
    endtask

endmodule
