// -----------------------------------------------------------------------------
// estimator.v  Four estimator lanes and their shared settings
// -----------------------------------------------------------------------------

module estimator #(
    parameter TABLE_DIR = "data/tables"
) (
    input  wire           clk,
    input  wire           rst,

    input  wire           cfg_wr,
    input  wire           cfg_rd,
    input  wire [23:0]    cfg_addr,
    input  wire [31:0]    cfg_wdata,
    output reg  [31:0]    cfg_rdata,

    input  wire [3:0]     key_valid,
    input  wire [103:0]   key_beat,
    output wire [3:0]     key_ready,

    input  wire [3:0]     bin_valid,
    input  wire [11:0]    bin,
    output wire [3:0]     bin_ready,

    output wire [3:0]     res_valid,
    output wire [67:0]    res_data,
    input  wire [3:0]     res_ready
);

    // =========================================================================
    // Settings
    // =========================================================================

    localparam [3:0]  DEFAULT_M = 4'd3;
    localparam [15:0] DEFAULT_D = 16'd256;

    wire unit_hit   = cfg_addr[23:20] == 4'h3;
    wire gate_m_hit = unit_hit && cfg_addr[19:0] == 20'h00000;
    wire gate_d_hit = unit_hit && cfg_addr[19:0] == 20'h00001;

    reg  [3:0]   gate_m;
    reg  [15:0]  gate_d;

    always @(posedge clk)
        if (rst) begin
            gate_m <= DEFAULT_M;
            gate_d <= DEFAULT_D;
        end else if (cfg_wr) begin
            if (gate_m_hit)
                gate_m <= (cfg_wdata[31:4] != 0 || cfg_wdata[3:0] > 4'd8) ? 4'd8
                        : (cfg_wdata[3:0] < 4'd2) ? 4'd2 : cfg_wdata[3:0];
            if (gate_d_hit)
                gate_d <= cfg_wdata[15:0];
        end

    // Weight writes go to every lane. The strobe starts low, so the first
    // edge after configuration, which may come before rst, writes nothing.
    /* verilator lint_off PROCASSINIT */
    reg          weight_wr = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [6:0]   weight_addr;
    reg  [17:0]  weight_wdata;

    always @(posedge clk) begin
        weight_wr    <= !rst && cfg_wr && unit_hit && cfg_addr[19:7] == 13'h0002;
        weight_addr  <= cfg_addr[6:0];
        weight_wdata <= cfg_wdata[17:0];
    end

    // =========================================================================
    // Lanes
    // =========================================================================

    wire [3:0]   count_event;
    wire [3:0]   count_overflow;
    wire [3:0]   count_truncated;
    wire [47:0]  buffer_peak;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            estimator_lane #(
                .TABLE_DIR        (TABLE_DIR)
            ) estimator_lane (
                .clk              (clk),
                .rst              (rst),
                .key_valid        (key_valid[lane]),
                .key_beat         (key_beat[lane*26 +: 26]),
                .key_ready        (key_ready[lane]),
                .bin_valid        (bin_valid[lane]),
                .bin              (bin[lane*3 +: 3]),
                .bin_ready        (bin_ready[lane]),
                .res_valid        (res_valid[lane]),
                .res_data         (res_data[lane*17 +: 17]),
                .res_ready        (res_ready[lane]),
                .gate_m           (gate_m),
                .gate_d           (gate_d),
                .weight_wr        (weight_wr),
                .weight_addr      (weight_addr),
                .weight_wdata     (weight_wdata),
                .count_event      (count_event[lane]),
                .count_overflow   (count_overflow[lane]),
                .count_truncated  (count_truncated[lane]),
                .buffer_peak      (buffer_peak[lane*12 +: 12])
            );
        end
    endgenerate

    // =========================================================================
    // Counter bank
    // =========================================================================

    // Word 4k + c holds counter c of lane k, as in the register map. A sweep
    // visits one word per cycle and adds its pending strobe, so a count shows
    // at most 18 cycles after its strobe. A lane strobes each counter at most
    // once per hold bank cycle (34 cycles or more), so no strobe finds its
    // pending bit still set. Words of counter 3 are never written.
    reg  [31:0]  count_memory [0:15];
    reg  [15:0]  count_valid;
    reg  [15:0]  pending;
    reg  [3:0]   sweep;
    reg  [3:0]   swept_word;
    reg  [31:0]  swept_count;
    reg          swept_strobe;

    wire [15:0]  strobe = {1'b0, count_truncated[3], count_overflow[3], count_event[3],
                           1'b0, count_truncated[2], count_overflow[2], count_event[2],
                           1'b0, count_truncated[1], count_overflow[1], count_event[1],
                           1'b0, count_truncated[0], count_overflow[0], count_event[0]};

    // Read, then add and write back in the next cycle. The sweep returns to
    // a word only after 16 cycles, so the write never meets a read of it.
    always @(posedge clk) begin
        swept_word  <= sweep;
        swept_count <= count_valid[sweep] ? count_memory[sweep] : 32'd0;
        if (swept_strobe)
            count_memory[swept_word] <= swept_count + 32'd1;
    end

    // A word reads as zero until its first count after a reset, so the bank
    // needs no clearing pass
    always @(posedge clk)
        if (rst) begin
            count_valid  <= 16'd0;
            pending      <= 16'd0;
            sweep        <= 4'd0;
            swept_strobe <= 1'b0;
        end else begin
            sweep        <= sweep + 1'b1;
            pending      <= strobe | (pending & ~(16'd1 << sweep));
            swept_strobe <= pending[sweep];
            if (swept_strobe)
                count_valid[swept_word] <= 1'b1;
        end

    // =========================================================================
    // Register read
    // =========================================================================

    wire [1:0] read_lane = cfg_addr[3:2];
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (cfg_addr[19:0] == 20'h00000)
            read_value = {28'd0, gate_m};
        else if (cfg_addr[19:0] == 20'h00001)
            read_value = {16'd0, gate_d};
        else if (cfg_addr[19:4] == 16'h0001)
            if (cfg_addr[1:0] == 2'd3)
                read_value = {20'd0, buffer_peak[read_lane*12 +: 12]};
            else if (count_valid[cfg_addr[3:0]])
                read_value = count_memory[cfg_addr[3:0]];
    end

    always @(posedge clk)
        if (rst)
            cfg_rdata <= 32'd0;
        else
            cfg_rdata <= (cfg_rd && unit_hit) ? read_value : 32'd0;

endmodule
