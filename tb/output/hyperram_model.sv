// -----------------------------------------------------------------------------
// hyperram_model.sv  Behavioural 64 Mbit HyperRAM, fixed 2x latency
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

module hyperram_model #(
    parameter int  LATENCY = 6,
    parameter int  T_DQLZ_PS   = 500,
    parameter int  T_SETTLE_PS = 800,
    parameter int  T_CSHI_PS   = 10000
) (
    input  wire       ck,
    input  wire       cs_n,
    input  wire       reset_n,
    inout  wire       rwds,
    inout  wire [7:0] dq
);

    // =========================================================================
    // Array and bus drivers
    // =========================================================================

    logic [15:0] memory [0:(1 << 22) - 1];

    logic [7:0] dq_out;
    logic       dq_en;
    logic       rwds_out;
    logic       rwds_en;

    assign dq   = dq_en   ? dq_out   : 8'bz;
    assign rwds = rwds_en ? rwds_out : 1'bz;

    int          errors;
    int          writes;
    int          reads;

    // =========================================================================
    // Transaction state
    // =========================================================================

    int          edge_count;
    logic [47:0] ca;
    logic        is_read;
    int          word_address;
    logic [7:0]  high_byte;

    // first CK rising edge of data, counted from the first CA edge
    localparam int DATA_EDGE = 1 + 2 * LATENCY;

    // CK to DQ and RWDS delay, +tckd_ps=N to change it. Read data are wrong
    // for T_SETTLE after each change, so a sample too near an edge fails.
    // +settle_ps=0 leaves no invalid window at all.
    time         T_CKD;
    time         T_DQLZ;
    time         T_SETTLE;
    int          tckd_ps;
    int          settle_ps;

    // RWDS between the command and the read data, +rwds_latency=low|high|z.
    // low drives it low from the third CA cycle. high holds the latency flag
    // and z releases the line, and both drive a low preamble for the cycle
    // before the first data.
    string       rwds_latency;

    // Set by the testbench: read bursts send no data, so the controller
    // times out
    logic        mute_reads = 1'b0;

    initial begin
        errors = 0;
        if (!$value$plusargs("tckd_ps=%d", tckd_ps))
            tckd_ps = 1500;
        if (!$value$plusargs("settle_ps=%d", settle_ps))
            settle_ps = T_SETTLE_PS;
        if (!$value$plusargs("rwds_latency=%s", rwds_latency))
            rwds_latency = "low";
        if (rwds_latency != "low" && rwds_latency != "high" && rwds_latency != "z") begin
            $display("hyperram_model: unknown rwds_latency %0s", rwds_latency);
            errors = 1;
        end
        T_CKD    = tckd_ps * 1ps;
        T_DQLZ   = T_DQLZ_PS * 1ps;
        T_SETTLE = settle_ps * 1ps;
        dq_en    = 1'b0;
        rwds_en  = 1'b0;
        dq_out   = 8'h00;
        rwds_out = 1'b0;
        writes   = 0;
        reads    = 0;
    end

    always @(negedge cs_n) begin
        edge_count = 0;
        ca         = 48'd0;
        #(T_DQLZ);
        rwds_out = 1'b1;
        rwds_en  = 1'b1;
    end

    always @(posedge cs_n) begin
        #(T_DQLZ);
        dq_en   = 1'b0;
        rwds_en = 1'b0;
    end

    // =========================================================================
    // CS# high time
    // =========================================================================

    // A rise and fall in one time step counts as a zero-width high pulse, so
    // simulation races on CS# fail here as well.
    longint      deselect_time;
    longint      high_time;
    longint      shortest_high = -1;
    logic        deselected = 1'b0;
    int          short_highs = 0;

    always @(posedge cs_n) begin
        deselect_time = $time;
        deselected    = 1'b1;
    end

    // Whole records per write
    // The controller writes 64-bit records only, so every write burst carries
    // a multiple of four words. A read may run on past its last record until
    // the words reach hr_clk, so reads are not checked. The testbench sets
    // cut_allowed around an hr reset, which may end a burst anywhere.
    logic        cut_allowed = 1'b0;
    int          data_words;
    int          partial_bursts = 0;

    always @(negedge cs_n)
        data_words = 0;

    always @(posedge cs_n)
        if (reset_n && !cut_allowed && !is_read && data_words % 4 != 0) begin
            if (partial_bursts < 5)
                $display("hyperram_model: write of %0d words ends inside a record at %0t",
                         data_words, $time);
            partial_bursts++;
            errors++;
        end

    always @(negedge cs_n)
        if (deselected && reset_n) begin
            high_time = $time - deselect_time;
            if (shortest_high < 0 || high_time < shortest_high)
                shortest_high = high_time;
            if (high_time < T_CSHI_PS) begin
                if (short_highs < 5)
                    $display("hyperram_model: CS# high for %0d ps at %0t, tCSHI is %0d ps",
                             high_time, $time, T_CSHI_PS);
                short_highs++;
                errors++;
            end
        end

    function automatic int ca_address(logic [47:0] word);
        return int'({word[44:16], word[2:0]});
    endfunction

    // =========================================================================
    // Rising edges
    // =========================================================================

    always @(posedge ck) begin
        if (!cs_n && reset_n) begin
            if (edge_count < 3) begin
                ca[47 - 16*edge_count -: 8] = dq;
            end
            if (edge_count == 3) begin
                is_read      = ca[47];
                word_address = ca_address(ca);
                if (ca[46] || !ca[45]) begin
                    $display("hyperram_model: unsupported CA %h", ca);
                    errors++;
                end
                if (!is_read)
                    rwds_en <= #(T_CKD) 1'b0;
                else if (rwds_latency == "low")
                    rwds_out <= #(T_CKD) 1'b0;
                else if (rwds_latency == "z")
                    rwds_en <= #(T_CKD) 1'b0;
            end

            // read preamble
            if (is_read && edge_count == DATA_EDGE - 1) begin
                rwds_en  <= #(T_CKD) 1'b1;
                rwds_out <= #(T_CKD) 1'b0;
            end
            if (edge_count >= DATA_EDGE) begin
                if (is_read && mute_reads) begin
                    rwds_out <= #(T_CKD) 1'b0;
                end else if (is_read) begin
                    dq_en    <= #(T_CKD) 1'b1;
                    dq_out   <= #(T_CKD) ~(read_word(word_address) >> 8);
                    dq_out   <= #(T_CKD + T_SETTLE) read_word(word_address) >> 8;
                    rwds_out <= #(T_CKD) 1'b1;
                end else begin
                    high_byte = dq;
`ifndef VERILATOR
                    // Verilator has no z, so the check runs in the four-state run only.
                    if (rwds === 1'bx || rwds === 1'bz) begin
                        $display("hyperram_model: RWDS undriven at write data %0t", $time);
                        errors++;
                    end
`endif
                end
            end
            edge_count++;
        end
    end

    // =========================================================================
    // Falling edges
    // =========================================================================

    always @(negedge ck) begin
        if (!cs_n && reset_n && edge_count > 0) begin
            if (edge_count <= 3)
                ca[39 - 16*(edge_count-1) -: 8] = dq;
            if (edge_count > DATA_EDGE) begin
                if (is_read && mute_reads) begin
                    rwds_out <= #(T_CKD) 1'b0;
                end else if (is_read) begin
                    dq_out   <= #(T_CKD) ~(read_word(word_address) & 16'h00FF);
                    dq_out   <= #(T_CKD + T_SETTLE) read_word(word_address) & 16'h00FF;
                    rwds_out <= #(T_CKD) 1'b0;
                    reads++;
                end else begin
                    if (rwds === 1'b0)
                        memory[word_address & 32'h3FFFFF] = {high_byte, dq};
                    writes++;
                end
                word_address++;
                data_words++;
            end
        end
    end

    function automatic logic [15:0] read_word(int address);
        return memory[address & 32'h3FFFFF];
    endfunction

endmodule
