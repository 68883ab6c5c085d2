// -----------------------------------------------------------------------------
// tb_async_fifo.sv  Random traffic, resets and freeze on async_fifo
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_async_fifo #(
    parameter WIDTH       = 36,
    parameter DEPTH_LOG2  = 4,
    parameter BLOCK_RAM   = 1,
    parameter LATE_DATA   = 0,
    parameter FRAMES      = 0,
    parameter READ_COMMIT = 0,
    parameter EAGER       = 0,
    parameter TAKE_REFILL = 1,
    parameter WRITE_PS    = 5000,
    parameter READ_PS     = 8000,
    parameter WORDS       = 20000
);

    localparam DEPTH      = 1 << DEPTH_LOG2;
    // frames as long as a hit frame (17 words), or half the depth
    localparam FRAME_MOST = DEPTH / 2 < 17 ? DEPTH / 2 : 17;

    // =========================================================================
    // Clocks with drifting periods
    // =========================================================================

    // Each half period walks within 25% of its nominal value, so the ratio of
    // the two clocks keeps changing and passes 1 where the nominals are equal.
    localparam int WRITE_HALF = WRITE_PS / 2;
    localparam int READ_HALF  = READ_PS / 2;
    localparam int WRITE_MAX  = WRITE_HALF * 5 / 4;
    localparam int READ_MAX   = READ_HALF * 5 / 4;

    logic wr_clk = 1'b0;
    logic rd_clk = 1'b0;
    int   write_half = WRITE_HALF;
    int   read_half  = READ_HALF;

    always #(write_half) wr_clk = !wr_clk;
    always #(read_half)  rd_clk = !rd_clk;

    function automatic int wander(int half, int nominal);
        int step = nominal / 50 + 1;
        half = half + $urandom_range(2 * step) - step;
        if (half < nominal * 3 / 4) half = nominal * 3 / 4;
        if (half > nominal * 5 / 4) half = nominal * 5 / 4;
        return half;
    endfunction

    initial forever begin
        #(100_000);
        write_half = wander(write_half, WRITE_HALF);
        read_half  = wander(read_half, READ_HALF);
    end

    // =========================================================================
    // Resets through a reset bridge
    // =========================================================================

    logic write_origin = 1'b1;
    logic read_origin  = 1'b1;
    logic wr_rst;
    logic rd_rst;

    reset_bridge bridge (
        .clk_a      (wr_clk),
        .rst_a      (write_origin),
        .clk_b      (rd_clk),
        .rst_b      (read_origin),
        .rst_a_side (wr_rst),
        .rst_b_side (rd_rst)
    );

    // =========================================================================
    // Device
    // =========================================================================

    logic             wr_en      = 1'b0;
    logic [WIDTH-1:0] wr_data    = '0;
    logic             wr_commit  = 1'b0;
    logic             wr_discard = 1'b0;
    logic             rd_freeze  = 1'b0;
    logic             rd_take    = 1'b0;
    logic             rd_commit  = 1'b0;

    wire                wr_full;
    wire [DEPTH_LOG2:0] wr_free;
    wire [DEPTH_LOG2:0] wr_level;
    wire                wr_room;
    wire                rd_valid;
    wire [WIDTH-1:0]    rd_data;
    wire [DEPTH_LOG2:0] rd_level;

    async_fifo #(
        .WIDTH       (WIDTH),
        .DEPTH_LOG2  (DEPTH_LOG2),
        .BLOCK_RAM   (BLOCK_RAM),
        .LATE_DATA   (LATE_DATA),
        .FRAMES      (FRAMES),
        .READ_COMMIT (READ_COMMIT),
        .EAGER       (EAGER),
        .TAKE_REFILL (TAKE_REFILL)
    ) dut (
        .wr_clk     (wr_clk),
        .wr_rst     (wr_rst),
        .wr_en      (wr_en),
        .wr_data    (wr_data),
        .wr_commit  (wr_commit),
        .wr_discard (wr_discard),
        .wr_full    (wr_full),
        .wr_free    (wr_free),
        .wr_level   (wr_level),
        .wr_room    (wr_room),
        .rd_clk     (rd_clk),
        .rd_rst     (rd_rst),
        .rd_freeze  (rd_freeze),
        .rd_valid   (rd_valid),
        .rd_data    (rd_data),
        .rd_take    (rd_take),
        .rd_commit  (rd_commit),
        .rd_level   (rd_level)
    );

    // =========================================================================
    // Scoreboard
    // =========================================================================

    int errors = 0;

    task automatic fail(string text);
        errors++;
        if (errors <= 10)
            $display("FAIL %0t ps: %s", $time, text);
    endtask

    function automatic logic [WIDTH-1:0] word_of(int unsigned serial);
        logic [WIDTH+31:0] spread;
        spread = {{(WIDTH / 32 + 1){serial * 32'h9E3779B1}}, serial};
        return spread[WIDTH-1:0];
    endfunction

    // Words visible to the reader, oldest first, each with the time by which
    // it must have been presented
    logic [WIDTH-1:0] expected [$];
    longint           deadline [$];
    // words of the open frame
    logic [WIDTH-1:0] pending  [$];

    int          freeze_limit = -1; // words visible when the freeze began
    int unsigned serial      = 0;
    int          written     = 0;   // words accepted since the last reset
    int          committed   = 0;   // words visible since the last reset
    int          delivered   = 0;   // words read since the last reset
    int          freed       = 0;   // rd_commit pulses since the last reset
    int          outstanding = 0;   // taken, not yet committed
    int          total_read  = 0;
    longint      publish_at  = 0;
    int          held        = 0;
    int          held_peak   = 0;

    // a reset of either side empties both
    always @(posedge wr_rst or posedge rd_rst) begin
        expected.delete();
        deadline.delete();
        pending.delete();
        written     = 0;
        committed   = 0;
        delivered   = 0;
        freed       = 0;
        outstanding = 0;
        held        = 0;
        // a frozen read side keeps its cleared copy of the write pointer
        if (freeze_limit > 0)
            freeze_limit = 0;
    end

    // =========================================================================
    // Traffic phases
    // =========================================================================

    int write_percent = 50;
    int read_percent  = 50;
    int full_cycles   = 0;
    int empty_events  = 0;
    int freezes       = 0;
    int write_resets  = 0;
    int read_resets   = 0;
    bit stop_writes   = 1'b0;

    initial forever begin
        #($urandom_range(4_000_000, 1_000_000));
        case ($urandom_range(4))
            0: begin write_percent = 95;  read_percent = 5;   end
            1: begin write_percent = 10;  read_percent = 95;  end
            2: begin write_percent = 100; read_percent = 100; end
            3: begin write_percent = 100; read_percent = 0;   end
            default: begin write_percent = $urandom_range(100); read_percent = $urandom_range(100); end
        endcase
    end

    // =========================================================================
    // Writer
    // =========================================================================

    int  frame_left   = 0;
    bit  write_last   = 1'b0;
    logic [WIDTH-1:0] late_word = '0;
    bit  late_due     = 1'b0;
    // the first edges come before the reset has reached the flops
    bit  write_rst_q  = 1'b0;
    bit  write_begun  = 1'b0;

    // Requests are driven on the falling edge from the flags of the current
    // cycle, and the rising edge records what the FIFO accepted.
    always @(negedge wr_clk) begin
        logic want;
        wr_en      <= 1'b0;
        wr_commit  <= 1'b0;
        wr_discard <= 1'b0;
        want = !stop_writes && ($urandom_range(99) < write_percent);
        if (late_due)
            wr_data <= late_word;
        if (FRAMES) begin
            if (wr_rst) begin
                frame_left = 0;
            end else if (write_rst_q) begin
                // an access in the first cycle after the reset, while full
                wr_en <= 1'b1;
                if (!LATE_DATA) wr_data <= word_of(serial);
            end else if (frame_left == 0 && pending.size() != 0) begin
                if ($urandom_range(4) == 0) wr_discard <= 1'b1;
                else                        wr_commit  <= 1'b1;
            end else if (frame_left == 0) begin
                if (want) frame_left = $urandom_range(FRAME_MOST, 1);
            end else if (wr_full && $urandom_range(9) == 0) begin
                // a write into a full FIFO is ignored
                wr_en <= 1'b1;
                if (!LATE_DATA) wr_data <= word_of(serial);
            end else if (wr_full && $urandom_range(19) == 0) begin
                wr_discard <= 1'b1;
                frame_left = 0;
            end else if (!wr_full && want) begin
                wr_en <= 1'b1;
                if (!LATE_DATA) wr_data <= word_of(serial);
                frame_left = frame_left - 1;
                // sometimes committed in the cycle of the last word
                if (frame_left == 0 && $urandom_range(2) == 0) begin
                    if ($urandom_range(4) == 0) wr_discard <= 1'b1;
                    else                        wr_commit  <= 1'b1;
                end
            end
        end else if (!wr_rst && wr_room && want) begin
            wr_en <= 1'b1;
            if (!LATE_DATA) wr_data <= word_of(serial);
        end
    end

    always @(posedge wr_clk) begin
        bit accepted;
        late_due = 1'b0;

        // port rule from the cycle after wr_rst rises to the first cycle after it falls
        if (write_rst_q) begin
            if (!wr_full || wr_room || wr_free != 0 || wr_level != 0)
                fail($sformatf("write port ready in reset (full %b room %b free %0d level %0d)",
                               wr_full, wr_room, wr_free, wr_level));
        end else if (write_begun) begin
            if (wr_room != !wr_full)
                fail("wr_room and wr_full disagree");
            if (!FRAMES && wr_free + wr_level != DEPTH)
                fail($sformatf("wr_free %0d and wr_level %0d do not add to the depth", wr_free, wr_level));
            if (READ_COMMIT && wr_level < written - freed)
                fail($sformatf("wr_level %0d below %0d words written and not committed",
                               wr_level, written - freed));
            // a writer that trusts wr_free never overflows
            if (!FRAMES && wr_free + held > DEPTH + (READ_COMMIT ? 0 : 2))
                fail($sformatf("wr_free %0d above the %0d entries free", wr_free,
                               DEPTH + (READ_COMMIT ? 0 : 2) - held));
            if (wr_full)
                full_cycles++;
        end
        write_rst_q = wr_rst;
        write_begun = write_begun || wr_rst;

        accepted = wr_en && !wr_rst && !(FRAMES && wr_full);
        if (accepted) begin
            if (LATE_DATA) begin
                late_word = word_of(serial);
                late_due  = 1'b1;
            end
            written++;
            held++;
            if (held > held_peak)
                held_peak = held;
            // the output stages hold two words beyond the RAM
            if (held > DEPTH + (READ_COMMIT ? 0 : 2))
                fail($sformatf("%0d words written into a FIFO of %0d", held, DEPTH));
            if (FRAMES)
                pending.push_back(word_of(serial));
            else begin
                expected.push_back(word_of(serial));
                // published at the end of the next cycle
                deadline.push_back($time + 2 * 2 * WRITE_MAX + 6 * 2 * READ_MAX);
            end
            serial++;
        end

        if (FRAMES && !wr_rst) begin
            if (wr_discard) begin
                held = held - pending.size();
                pending.delete();
            end else if (wr_commit) begin
                // the walker publishes one word per write cycle after four cycles
                if (publish_at < $time + 3 * 2 * WRITE_MAX)
                    publish_at = $time + 3 * 2 * WRITE_MAX;
                foreach (pending[index]) begin
                    publish_at = publish_at + 2 * WRITE_MAX;
                    expected.push_back(pending[index]);
                    deadline.push_back(publish_at + 6 * 2 * READ_MAX);
                    committed++;
                end
                pending.delete();
            end
        end
    end

    // =========================================================================
    // Reader
    // =========================================================================

    int     quiet        = 0;
    int     settle       = 0;
    bit     read_rst_q   = 1'b0;
    bit     was_empty    = 1'b1;

    always @(negedge rd_clk) begin
        bit want;
        // ready in the first cycle after the reset
        want = (read_rst_q && !rd_rst) || ($urandom_range(99) < read_percent) || stop_writes;
        rd_take   <= rd_valid && !rd_rst && want
                     && !(READ_COMMIT && outstanding >= 1 + $urandom_range(2));
        rd_commit <= READ_COMMIT && !rd_rst && outstanding != 0 && $urandom_range(2) == 0;
    end

    always @(posedge rd_clk) begin
        // port rule from the cycle after rd_rst rises
        if (read_rst_q && rd_valid)
            fail("rd_valid in reset");
        read_rst_q = rd_rst;
        if (rd_rst)
            settle = 8;

        if (!rd_rst) begin
            // nothing is presented that was not written
            if (rd_valid && expected.size() == 0)
                fail("rd_valid with nothing written");

            // words published during a freeze stay out of sight
            if (rd_freeze) begin
                if (freeze_limit < 0)
                    freeze_limit = FRAMES ? committed : written;
                if (rd_valid && delivered >= freeze_limit)
                    fail($sformatf("word %0d presented in a freeze that began at %0d",
                                   delivered, freeze_limit));
                settle = 8;
            end else begin
                freeze_limit = -1;
                if (settle > 0) settle--;
            end

            // every visible word is presented in time
            quiet = rd_valid ? 0 : quiet + 1;
            if (!rd_freeze && settle == 0 && quiet > 4 && expected.size() != 0
                    && deadline[0] < $time)
                fail($sformatf("word not presented %0d ps after its deadline", $time - deadline[0]));

            if (expected.size() == 0 && !rd_valid && !was_empty) begin
                empty_events++;
                was_empty = 1'b1;
            end else if (expected.size() != 0)
                was_empty = 1'b0;

            if (rd_take && rd_valid) begin
                if (expected.size() == 0)
                    fail("word taken with nothing written");
                else begin
                    if (rd_data !== expected[0])
                        fail($sformatf("word %0d: read %h, expected %h", delivered, rd_data, expected[0]));
                    void'(expected.pop_front());
                    void'(deadline.pop_front());
                end
                delivered++;
                total_read++;
                if (READ_COMMIT)
                    outstanding++;
                else
                    held--;
            end
            if (READ_COMMIT && rd_commit) begin
                outstanding--;
                freed++;
                held--;
            end
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    task automatic pulse_reset(bit write_side);
        int cycles = $urandom_range(40, 1);
        if (write_side) begin
            @(posedge wr_clk);
            write_origin <= 1'b1;
            repeat (cycles) @(posedge wr_clk);
            write_origin <= 1'b0;
            write_resets++;
        end else begin
            @(posedge rd_clk);
            read_origin <= 1'b1;
            repeat (cycles) @(posedge rd_clk);
            read_origin <= 1'b0;
            read_resets++;
        end
    endtask

    initial begin
        repeat (4) @(posedge rd_clk);
        repeat (4) @(posedge wr_clk);
        write_origin = 1'b0;
        read_origin  = 1'b0;
    end

    // freezes, and a read side reset at the end of some, as in a link flush
    initial begin
        #(5_000_000);
        forever begin
            #($urandom_range(6_000_000, 500_000));
            @(negedge rd_clk);
            rd_freeze = 1'b1;
            freezes++;
            repeat ($urandom_range(60, 1)) @(negedge rd_clk);
            if ($urandom_range(3) == 0)
                pulse_reset(1'b0);
            @(negedge rd_clk);
            rd_freeze = 1'b0;
        end
    end

    initial begin
        #(10_000_000);
        forever begin
            #($urandom_range(40_000_000, 5_000_000));
            pulse_reset($urandom_range(1));
        end
    end

    initial begin
        wait (total_read >= WORDS);
        stop_writes = 1'b1;
        #(5 * DEPTH * 2 * READ_MAX + 2_000_000);
        if (rd_freeze) begin
            @(negedge rd_clk);
            rd_freeze = 1'b0;
            #(DEPTH * 2 * READ_MAX + 2_000_000);
        end
        if (expected.size() != 0)
            fail($sformatf("%0d words never read", expected.size()));
        if (held_peak < (FRAMES ? DEPTH - 3 : DEPTH))
            fail($sformatf("FIFO never held more than %0d of %0d words", held_peak, DEPTH));
        if (full_cycles == 0 || empty_events == 0 || write_resets == 0 || read_resets == 0
                || freezes == 0)
            fail("an edge was not reached");
        $display("words %0d, peak %0d of %0d, full cycles %0d, empty %0d, freezes %0d, resets %0d write %0d read",
                 total_read, held_peak, DEPTH, full_cycles, empty_events, freezes,
                 write_resets, read_resets);
        if (errors == 0)
            $display("PASS async_fifo");
        else
            $display("FAIL async_fifo: %0d errors", errors);
        $finish;
    end

    initial begin
        #(64'd20_000_000_000);
        fail("time-out");
        $display("FAIL async_fifo: time-out");
        $finish;
    end

endmodule
