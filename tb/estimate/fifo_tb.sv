// -----------------------------------------------------------------------------
// fifo_tb.sv  estimate_fifo order, capacity and reset
// -----------------------------------------------------------------------------

module fifo_tb;

    localparam int WIDTH      = 16;
    localparam int DEPTH_LOG2 = 3;
    localparam int DEPTH      = 1 << DEPTH_LOG2;

    logic                  clk = 1'b0;
    logic                  rst = 1'b1;
    logic                  in_valid = 1'b0;
    logic [WIDTH-1:0]      in_data = '0;
    wire                   in_ready;
    wire                   out_valid;
    wire  [WIDTH-1:0]      out_data;
    logic                  out_ready = 1'b0;
    wire  [DEPTH_LOG2:0]   level;

    estimate_fifo #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) dut (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready),
        .level     (level)
    );

    always #5 clk = !clk;

    // =========================================================================
    // Scoreboard
    // =========================================================================

    int          errors = 0;
    int          held = 0;
    int          held_peak = 0;
    int          taken = 0;
    logic [WIDTH-1:0] expected [$];
    logic [WIDTH-1:0] next_word = '0;
    int          in_percent = 50;
    int          out_percent = 50;

    always @(posedge clk) begin
        if (rst) begin
            expected.delete();
            held = 0;
            if (in_ready) begin
                $display("FAIL in_ready high during reset");
                errors++;
            end
        end else begin
            if (in_valid && in_ready) begin
                expected.push_back(in_data);
                held++;
            end
            if (out_valid && out_ready) begin
                if (expected.size() == 0 || out_data !== expected[0]) begin
                    if (errors < 5)
                        $display("FAIL word %h out of order", out_data);
                    errors++;
                end
                if (expected.size() != 0)
                    void'(expected.pop_front());
                held--;
                taken++;
            end
            if (level > DEPTH || held > DEPTH + 4) begin
                $display("FAIL %0d words held, %0d in %0d entries", held, level, DEPTH);
                errors++;
            end
            if (held > held_peak)
                held_peak = held;
        end
    end

    // Offers change on the falling edge
    always @(negedge clk) begin
        if (!in_valid || in_ready) begin
            in_valid = $urandom_range(99) < in_percent;
            if (in_valid) begin
                in_data   = next_word;
                next_word = next_word + 1'b1;
            end
        end
        out_ready = $urandom_range(99) < out_percent;
    end

    // =========================================================================
    // Phases
    // =========================================================================

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;

        // The first cycle after reset must accept
        @(posedge clk);
        if (!in_ready) begin
            $display("FAIL in_ready low in the first cycle after reset");
            errors++;
        end

        in_percent = 100; out_percent = 0;
        repeat (40) @(posedge clk);
        if (held != DEPTH + 4) begin
            $display("FAIL a stopped reader leaves %0d words, not %0d", held, DEPTH + 4);
            errors++;
        end

        in_percent = 100; out_percent = 100;
        repeat (200) @(posedge clk);
        in_percent = 50; out_percent = 50;
        repeat (3000) @(posedge clk);
        in_percent = 90; out_percent = 30;
        repeat (3000) @(posedge clk);

        // Reset in traffic, then a clean run
        @(negedge clk) rst = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        in_percent = 70; out_percent = 60;
        repeat (3000) @(posedge clk);
        in_percent = 0; out_percent = 100;
        repeat (50) @(posedge clk);
        if (held != 0) begin
            $display("FAIL %0d words never came out", held);
            errors++;
        end

        $display("%0d words taken, peak %0d of %0d entries and 4 slots", taken, held_peak, DEPTH);
        if (errors == 0)
            $display("PASS fifo_tb");
        else
            $display("FAIL fifo_tb with %0d errors", errors);
        $finish;
    end

endmodule
