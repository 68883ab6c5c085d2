// -----------------------------------------------------------------------------
// tb_tile_rx.sv  Receiver testbench with drifting serial lanes
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_tile_rx;

    parameter integer PPM      = 100;      // tile clock offset, positive is slower
    parameter integer JITTER   = 40;       // peak edge jitter in ps
    parameter integer SKEW     = 3000;     // lane 1 behind lane 0 in ps, negative for ahead
    parameter integer SEED     = 1;
    parameter integer FRAMES   = 120;
    parameter integer TILE     = 5;
    parameter integer STOP_FRAMES = 8;     // frames waiting in the FIFO when link_clk stops

    // =========================================================================
    // Clocks and resets
    // =========================================================================
    reg eclk = 1'b0;
    reg link_clk = 1'b0;
    reg dp_clk = 1'b0;
    reg link_rst = 1'b1;

    // relay register of the top level
    reg link_rst_relay = 1'b1;
    always @(posedge link_clk)
        link_rst_relay <= link_rst;
    // dp_rst_next is the reset of the next cycle, as the top level's first
    // reset register gives it
    reg dp_rst_next = 1'b1;
    reg dp_rst = 1'b1;
    always @(posedge dp_clk)
        dp_rst <= dp_rst_next;

    // The edge clock stops low while the link PLL relocks, so link_clk stops too
    reg link_clocks_on = 1'b1;
    always #1250 eclk = link_clocks_on ? !eclk : 1'b0;
    always @(posedge eclk) link_clk <= !link_clk;
    always #4000 dp_clk = !dp_clk;

    // =========================================================================
    // Device under test
    // =========================================================================
    reg  [1:0]  lanes = 2'b00;
    wire        fifo_valid;
    wire [35:0] fifo_data;
    reg         fifo_ready = 1'b1;
    wire        rx_aligned;
    reg         cfg_wr = 1'b0, cfg_rd = 1'b0;
    reg  [23:0] cfg_addr = 24'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire [31:0] cfg_rdata_status, cfg_rdata_counters;
    wire [31:0] cfg_rdata = cfg_rdata_status | cfg_rdata_counters;
    wire [15:0] events_take;
    wire [35:0] events_counts;
    wire        events_ready;

    tile_rx #(.TILE(TILE)) dut (
        .tile_lane_p (lanes),
        .eclk        (eclk),
        .link_clk    (link_clk),
        .link_rst       (link_rst),
        .link_rst_relay (link_rst_relay),
        .dp_clk      (dp_clk),
        .dp_rst      (dp_rst),
        .dp_rst_next (dp_rst_next),
        .fifo_valid  (fifo_valid),
        .fifo_data   (fifo_data),
        .fifo_ready  (fifo_ready),
        .rx_aligned    (rx_aligned),
        .events_take   (events_take[TILE]),
        .events_counts (events_counts),
        .events_ready  (events_ready),
        .cfg_wr        (cfg_wr),
        .cfg_rd        (cfg_rd),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata_status)
    );

    // the other fifteen tiles never offer a snapshot
    link_counters counters (
        .clk           (dp_clk),
        .rst           (dp_rst),
        .events_take   (events_take),
        .events_counts ({540'd0, events_counts} << (36 * TILE)),
        .events_ready  ({15'd0, events_ready} << TILE),
        .cfg_wr        (cfg_wr),
        .cfg_rd        (cfg_rd),
        .cfg_addr      (cfg_addr),
        .cfg_rdata     (cfg_rdata_counters)
    );

    integer errors = 0;
    integer checks = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("FAIL %0t ps: %s", $time, message);
    endtask

    // =========================================================================
    // 8b/10b encoder
    // =========================================================================
    // Codes are abcdei fghj for negative disparity, bit a first.
    function automatic [5:0] code6(input [4:0] x);
        case (x)
            0: code6 = 6'b100111;  1: code6 = 6'b011101;  2: code6 = 6'b101101;  3: code6 = 6'b110001;
            4: code6 = 6'b110101;  5: code6 = 6'b101001;  6: code6 = 6'b011001;  7: code6 = 6'b111000;
            8: code6 = 6'b111001;  9: code6 = 6'b100101; 10: code6 = 6'b010101; 11: code6 = 6'b110100;
           12: code6 = 6'b001101; 13: code6 = 6'b101100; 14: code6 = 6'b011100; 15: code6 = 6'b010111;
           16: code6 = 6'b011011; 17: code6 = 6'b100011; 18: code6 = 6'b010011; 19: code6 = 6'b110010;
           20: code6 = 6'b001011; 21: code6 = 6'b101010; 22: code6 = 6'b011010; 23: code6 = 6'b111010;
           24: code6 = 6'b110011; 25: code6 = 6'b100110; 26: code6 = 6'b010110; 27: code6 = 6'b110110;
           28: code6 = 6'b001110; 29: code6 = 6'b101110; 30: code6 = 6'b011110; default: code6 = 6'b101011;
        endcase
    endfunction

    function automatic [3:0] code4(input [2:0] y);
        case (y)
            0: code4 = 4'b1011; 1: code4 = 4'b1001; 2: code4 = 4'b0101; 3: code4 = 4'b1100;
            4: code4 = 4'b1101; 5: code4 = 4'b1010; 6: code4 = 4'b0110; default: code4 = 4'b1110;
        endcase
    endfunction

    function automatic integer ones(input [9:0] v);
        ones = 0;
        for (int i = 0; i < 10; i++) ones += v[i];
    endfunction

    // returns {new disparity, symbol}
    function automatic [10:0] encode(input [7:0] value, input bit control, input bit disparity);
        reg [5:0] six;
        reg [3:0] four;
        reg       rd;
        rd = disparity;
        if (control) begin
            case (value)
                8'hBC: six = 6'b001111;
                default: six = code6(value[4:0]);
            endcase
        end else begin
            six = code6(value[4:0]);
        end
        if (rd && (ones({4'b0, six}) != 3 || six == 6'b111000))
            six = ~six;
        if (ones({4'b0, six}) != 3)
            rd = !rd;
        if (control && value == 8'hBC)
            four = rd ? 4'b1010 : 4'b0101;          // K28.5 fghj after the 6b block
        else begin
            if (value[7:5] == 3'd7 && (control ||
                (!rd && (value[4:0] == 17 || value[4:0] == 18 || value[4:0] == 20)) ||
                ( rd && (value[4:0] == 11 || value[4:0] == 13 || value[4:0] == 14))))
                four = 4'b0111;
            else
                four = code4(value[7:5]);
            if (rd && (ones({6'b0, four}) != 2 || four == 4'b1100))
                four = ~four;
        end
        if (ones({6'b0, four}) != 2)
            rd = !rd;
        encode = {rd, six, four};
    endfunction

    // =========================================================================
    // Lane driver
    // =========================================================================
    // Both lanes share the tile's bit clock. Each symbol slot carries one
    // symbol per lane, lane 1 is skewed by SKEW ps.
    // slot: {value0, control0, value1, control1, corrupted lane, corruption}
    typedef bit [21:0] slot_t;
    slot_t slots[$];

    localparam [2:0] CLEAN        = 3'd0;
    localparam [2:0] REPLACE      = 3'd1;   // 1111100000, no valid 6b block
    localparam [2:0] IDLE_SWAP    = 3'd2;   // K28.5 fghj into 1100 or 0011
    localparam [2:0] IDLE_FLIP    = 3'd3;   // one fghj bit of K28.5 inverted
    localparam [2:0] DATA_SWAP    = 3'd4;   // D11.5 fghj into the form of the other disparity
    localparam [2:0] PAD_NEGATIVE = 3'd6;
    localparam [2:0] PAD_POSITIVE = 3'd7;

    function automatic slot_t slot(input [7:0] value0, input bit control0, input [7:0] value1,
                                   input bit control1, input bit lane, input [2:0] corruption);
        slot = {value0, control0, value1, control1, lane, corruption};
    endfunction
    bit    disparity0 = 0, disparity1 = 0;
    bit    garbage = 0;
    real   bit_period;
    real   next_edge;

    task automatic send_bit(input bit b0, input bit b1);
        real    jitter;
        integer draw;
        draw   = $urandom_range(2 * JITTER);
        jitter = draw - JITTER;
        next_edge = next_edge + bit_period;
        #((next_edge + jitter) - $realtime);
        if (SKEW >= 0) begin
            lanes[0] = b0;
            lanes[1] <= #(SKEW) b1;
        end else begin
            lanes[0] <= #(-SKEW) b0;
            lanes[1] = b1;
        end
    endtask

    // A pad slot is an idle pair that is sent only when the corrupted lane
    // is not yet at the disparity that the pad names, so the next K28.5 of
    // that lane has a known form.
    initial begin
        slot_t     s;
        reg [10:0] e0, e1;
        reg [9:0]  symbol;
        bit        lane, running, skip;
        bit_period = 2500.0 * (1.0 + PPM * 1.0e-6);
        next_edge  = 0.0;
        forever begin
            if (slots.size() != 0)
                s = slots.pop_front();
            else
                s = slot(8'hBC, 1'b1, 8'hBC, 1'b1, 1'b0, CLEAN);
            lane    = s[3];
            running = lane ? disparity1 : disparity0;
            skip    = (s[2:0] == PAD_NEGATIVE && !running) || (s[2:0] == PAD_POSITIVE && running);
            if (!skip) begin
                e0 = encode(s[21:14], s[13], disparity0);
                e1 = encode(s[12:5], s[4], disparity1);
                disparity0 = e0[10];
                disparity1 = e1[10];

                // corruption of one lane
                symbol = lane ? e1[9:0] : e0[9:0];
                case (s[2:0])
                    REPLACE:   symbol = 10'b1111100000;
                    IDLE_SWAP: symbol[3:0] = symbol[3:0] ^ 4'b0110;
                    IDLE_FLIP: symbol[2] = !symbol[2];
                    DATA_SWAP: symbol[3:0] = running ? 4'b1100 : 4'b0011;
                    default: ;
                endcase
                if (lane)
                    e1[9:0] = symbol;
                else
                    e0[9:0] = symbol;

                for (int i = 9; i >= 0; i--) begin
                    if (garbage)
                        send_bit($urandom_range(1), $urandom_range(1));
                    else
                        send_bit(e0[i], e1[i]);
                end
            end
        end
    end

    // =========================================================================
    // Frame source and expectations
    // =========================================================================
    // frame: {may_drop, word count, words with word 0 lowest}
    // fault: 0 none, 1 CRC error, 2 and 3 IDLE_SWAP on the idle right before
    // the start at negative and positive disparity, 4 IDLE_FLIP there, 5
    // REPLACE and 6 DATA_SWAP at pair 10, which cut the frame. Adding 8 moves
    // the corruption to lane 1.
    typedef bit [16*36+5:0] frame_t;
    frame_t expected[$];

    function automatic [15:0] crc16(input [15:0] crc, input [7:0] data);
        reg [15:0] c;
        c = crc ^ {data, 8'h00};
        for (int i = 0; i < 8; i++)
            c = c[15] ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
        crc16 = c;
    endfunction

    task automatic queue_frame(input bit mark, input bit [15:0] sequence_number, input int fault,
                               input bit may_drop);
        bit [7:0] payload[66];
        int       length;
        bit [15:0] crc;
        frame_t   f;
        int       count;
        int       kind;
        bit       lane;
        kind   = fault % 8;
        lane   = fault >= 8;
        length = mark ? 6 : 64;
        for (int i = 0; i < 66; i++)
            payload[i] = $urandom_range(255);
        if (mark) begin
            payload[1] = 8'h00;
        end else begin
            payload[0] = sequence_number[15:8];
            payload[1] = sequence_number[7:0];
            payload[3] = 8'h00;
        end
        if (kind == 6) begin
            // D11.5 at pair 10, then D0.0, which fails a wrong disparity
            payload[20] = 8'hAB;
            payload[21] = 8'hAB;
            payload[22] = 8'h00;
            payload[23] = 8'h00;
        end
        crc = 16'hFFFF;
        for (int i = 0; i < length; i++)
            crc = crc16(crc, payload[i]);
        payload[length]     = crc[15:8];
        payload[length + 1] = crc[7:0];
        if (kind == 1)
            payload[length + 1] = payload[length + 1] ^ 8'h01;    // CRC error

        // corrupted idle right before the start
        if (kind == 2 || kind == 3) begin
            slots.push_back(slot(8'hBC, 1'b1, 8'hBC, 1'b1, lane, kind == 2 ? PAD_NEGATIVE : PAD_POSITIVE));
            slots.push_back(slot(8'hBC, 1'b1, 8'hBC, 1'b1, lane, IDLE_SWAP));
        end
        if (kind == 4)
            slots.push_back(slot(8'hBC, 1'b1, 8'hBC, 1'b1, lane, IDLE_FLIP));

        slots.push_back(slot(mark ? 8'hF7 : 8'hFB, 1'b1, mark ? 8'hF7 : 8'hFB, 1'b1, 1'b0, CLEAN));
        for (int i = 0; i < length + 2; i += 2)
            slots.push_back(slot(payload[i], 1'b0, payload[i + 1], 1'b0, lane,
                                 i != 20 ? CLEAN : kind == 5 ? REPLACE : kind == 6 ? DATA_SWAP : CLEAN));
        for (int i = 0; i < 1 + $urandom_range(3); i++)
            slots.push_back(slot(8'hBC, 1'b1, 8'hBC, 1'b1, 1'b0, CLEAN));

        if (kind == 0 || (kind >= 2 && kind <= 4)) begin
            f     = 0;
            count = mark ? 2 : 16;
            for (int w = 0; w < count; w++) begin
                bit [31:0] data;
                data = {payload[4*w], payload[4*w+1], payload[4*w+2], payload[4*w+3]};
                if (mark && w == 1)
                    data[15:0] = 16'h0000;
                f[36*w +: 36] = {w == 0, w == count - 1, mark, 1'b0, data};
            end
            f[16*36 +: 5] = count;
            f[16*36 + 5]  = may_drop;
            expected.push_back(f);
        end
    endtask

    // =========================================================================
    // Output checker
    // =========================================================================
    bit [35:0] received[$];
    integer    frames_seen = 0, marks_seen = 0;
    integer    words_taken = 0;

    function automatic bit same(input frame_t f);
        if (f[16*36 +: 5] != received.size()) return 0;
        for (int w = 0; w < received.size(); w++)
            if ((f >> (36 * w)) % (37'd1 << 36) != received[w]) return 0;
        return 1;
    endfunction

    frame_t head;

    always @(posedge dp_clk) begin
        if (dp_rst)
            received.delete();

        // the read side is reset only between frames and offers no word
        // while it is
        if (dut.read_rst && fifo_valid)
            fail("FIFO valid while the read side is in reset");
        if (dut.read_rst && !dp_rst && received.size() != 0) begin
            fail("read side reset inside a frame");
            received.delete();
        end

        if (!dp_rst && fifo_valid && fifo_ready) begin
            if (fifo_data[35] && received.size() != 0) begin
                fail("first word inside a frame");
                received.delete();
            end
            received.push_back(fifo_data);
            words_taken = words_taken + 1;
            if (fifo_data[34]) begin
                head = (expected.size() != 0) ? expected[0] : 0;
                while (expected.size() != 0 && head[16*36 + 5] && !same(head)) begin
                    void'(expected.pop_front());
                    head = (expected.size() != 0) ? expected[0] : 0;
                end
                checks++;
                if (expected.size() == 0)
                    fail("frame received with none expected");
                else if (!same(head))
                    fail($sformatf("frame mismatch, first word %09h expected %09h",
                                   received[0], head[35:0]));
                else begin
                    if (head[33]) marks_seen++; else frames_seen++;
                    void'(expected.pop_front());
                end
                received.delete();
            end
        end
    end

    // =========================================================================
    // Configuration access
    // =========================================================================
    // Bus signals change on the falling edge, away from the sampling edge.
    task automatic cfg_read(input [15:0] offset, output [31:0] value);
        @(negedge dp_clk);
        cfg_rd   = 1'b1;
        cfg_addr = {4'h6, TILE[3:0], offset};
        @(negedge dp_clk);
        cfg_rd   = 1'b0;
        value    = cfg_rdata;
    endtask

    task automatic cfg_write(input [15:0] offset, input [31:0] value);
        @(negedge dp_clk);
        cfg_wr    = 1'b1;
        cfg_addr  = {4'h6, TILE[3:0], offset};
        cfg_wdata = value;
        @(negedge dp_clk);
        cfg_wr = 1'b0;
    endtask

    task automatic expect_counter(input [15:0] offset, input string name, input int low, input int high);
        reg [31:0] value;
        cfg_read(offset, value);
        checks++;
        if ($isunknown(value))
            fail($sformatf("%s counter unknown (%h)", name, value));
        else if ($signed(value) < low || $signed(value) > high)
            fail($sformatf("%s counter %0d, expected %0d to %0d", name, $signed(value), low, high));
        else
            $display("counter %-10s %0d", name, $signed(value));
    endtask

    task automatic wait_aligned(input int limit_us);
        int waited;
        waited = 0;
        while (!rx_aligned && waited < limit_us) begin
            #1us;
            waited++;
        end
        checks++;
        if (!rx_aligned)
            fail($sformatf("no alignment within %0d us", limit_us));
        else
            $display("aligned at %0t ps", $time);
    endtask

    // Wait until the lanes are idle and the FIFO has been empty for 3 us,
    // then forget frames that were allowed to drop.
    integer quiet_ns = 0;
    always @(posedge dp_clk)
        quiet_ns <= fifo_valid ? 0 : quiet_ns + 8;

    task automatic drain(input int limit_us);
        int waited;
        waited = 0;
        while ((slots.size() != 0 || quiet_ns < 3000) && waited < limit_us) begin
            #1us;
            waited++;
        end
        begin
            frame_t kept[$];
            frame_t f;
            while (expected.size() != 0) begin
                f = expected.pop_front();
                if (!f[16*36 + 5])
                    kept.push_back(f);
            end
            expected = kept;
        end
    endtask

    // =========================================================================
    // Scenario
    // =========================================================================
    integer  sequence_number = 0;
    reg      ready_random = 1'b0;
    integer  stop_words;
    time     restart_time;

    always @(posedge dp_clk)
        if (ready_random)
            fifo_ready <= ($urandom_range(9) != 0);

    task automatic queue_frames(input int count, input int fault);
        for (int n = 0; n < count; n++) begin
            queue_frame(0, sequence_number[15:0], 0, fault);
            sequence_number++;
        end
    endtask

    task automatic link_reset_case(input bit in_frame, input string label);
        queue_frames(20, 1);
        #3us;
        if (in_frame)
            @(posedge dut.mid_frame);
        @(posedge link_clk) link_rst <= 1'b1;
        repeat (4) @(posedge link_clk);
        link_rst <= 1'b0;
        checks++;
        #200ns;
        if (rx_aligned)
            fail($sformatf("aligned during %s", label));
        wait_aligned(200);
        drain(100);
        queue_frames(10, 0);
        drain(100);
        checks++;
        if (expected.size() != 0)
            fail($sformatf("%0d frames not received after %s", expected.size(), label));
    endtask

    initial begin
        reg [31:0] value;
        integer    seed;
        seed = SEED;
        void'($urandom(seed));
        $display("tile_rx test, %0d ppm, %0d ps jitter, %0d ps skew", PPM, JITTER, SKEW);
        #100ns;
        link_rst = 1'b0;
        @(posedge dp_clk) dp_rst_next <= 1'b0;

        // training
        wait_aligned(200);

        // clean traffic with backpressure
        ready_random = 1'b1;
        for (int n = 0; n < FRAMES; n++) begin
            queue_frame(n % 7 == 6, sequence_number[15:0], 0, 0);
            sequence_number++;
        end
        drain(400);
        checks++;
        if (expected.size() != 0)
            fail($sformatf("%0d frames not received", expected.size()));

        // one CRC error and one code error
        queue_frame(0, sequence_number[15:0], 1, 0); sequence_number++;
        queue_frame(0, sequence_number[15:0], 0, 0); sequence_number++;
        queue_frame(0, sequence_number[15:0], 5, 0); sequence_number++;
        queue_frame(0, sequence_number[15:0], 0, 0); sequence_number++;
        drain(50);

        expect_counter(16'h0010, "frames", FRAMES - FRAMES / 7 + 2, FRAMES - FRAMES / 7 + 2);
        expect_counter(16'h0011, "marks", FRAMES / 7, FRAMES / 7);
        expect_counter(16'h0012, "crc", 1, 1);
        expect_counter(16'h0013, "code", 1, 4);
        expect_counter(16'h0014, "short", 1, 1);
        expect_counter(16'h0015, "full", 0, 0);
        expect_counter(16'h0016, "retrain", 0, 0);
        if (PPM > 0)
            expect_counter(16'h0017, "slips", -100, -1);
        else if (PPM < 0)
            expect_counter(16'h0017, "slips", 1, 100);

        // single corrupted symbols, one code error each and no frame lost
        for (int offset = 16'h0010; offset <= 16'h0014; offset++)
            cfg_write(offset[15:0], 32'd0);
        for (int lane = 0; lane < 16; lane += 8) begin
            queue_frame(0, sequence_number[15:0], lane + 2, 0); sequence_number++;
            queue_frame(0, sequence_number[15:0], lane + 3, 0); sequence_number++;
            queue_frame(1, sequence_number[15:0], lane + 2, 0); sequence_number++;
            queue_frame(1, sequence_number[15:0], lane + 3, 0); sequence_number++;
            queue_frame(0, sequence_number[15:0], lane + 4, 0); sequence_number++;
            queue_frame(0, sequence_number[15:0], lane + 6, 0); sequence_number++;
            queue_frame(0, sequence_number[15:0], 0, 0); sequence_number++;
        end
        drain(50);
        checks++;
        if (expected.size() != 0)
            fail($sformatf("%0d frames lost after single corrupted symbols", expected.size()));
        expect_counter(16'h0010, "frames", 8, 8);
        expect_counter(16'h0011, "marks", 4, 4);
        expect_counter(16'h0012, "crc", 0, 0);
        expect_counter(16'h0013, "code", 12, 12);
        expect_counter(16'h0014, "short", 2, 2);

        // FIFO full: reader stalls while frames arrive
        ready_random = 1'b0;
        fifo_ready   = 1'b0;
        queue_frames(40, 1);
        while (slots.size() != 0) #1us;
        #2us;
        ready_random = 1'b1;
        drain(200);
        expect_counter(16'h0015, "full", 1, 20);

        // counter clear
        cfg_write(16'h0015, 32'd0);
        expect_counter(16'h0015, "full", 0, 0);

        // forced retrain
        cfg_write(16'h0001, 32'd1);
        #1us;
        checks++;
        if (rx_aligned)
            fail("alignment kept after forced retrain");
        wait_aligned(200);
        queue_frames(20, 0);
        drain(100);
        expect_counter(16'h0016, "retrain", 1, 1);

        // loss of alignment on line noise, then recovery
        garbage = 1'b1;
        #10us;
        checks++;
        if (rx_aligned)
            fail("alignment kept on noise");
        garbage = 1'b0;
        wait_aligned(300);
        queue_frames(20, 0);
        drain(100);
        checks++;
        if (expected.size() != 0)
            fail($sformatf("%0d frames not received after recovery", expected.size()));
        expect_counter(16'h0016, "retrain", 2, 2);

        // link reset alone in mid-traffic
        link_reset_case(1'b0, "link reset");

        // link reset while dp reads a frame whose words are still being
        // published, so the rest of the frame must still reach dp
        link_reset_case(1'b1, "link reset in a frame");

        // dp reset alone in mid-traffic; counters restart at zero
        queue_frames(20, 1);
        // words wait in the FIFO when the reset comes
        ready_random = 1'b0;
        fifo_ready   = 1'b0;
        #3us;
        @(posedge dp_clk) dp_rst_next <= 1'b1;
        @(posedge dp_clk);
        ready_random = 1'b1;
        #1;
        checks++;
        if (fifo_valid || rx_aligned)
            fail("FIFO valid or aligned in dp reset");
        @(negedge dp_clk);
        @(posedge dp_clk) dp_rst_next <= 1'b0;
        @(posedge dp_clk);

        // a read in the first cycle after the reset
        @(negedge dp_clk);
        cfg_rd   = 1'b1;
        cfg_addr = {4'h6, TILE[3:0], 16'h0010};
        @(negedge dp_clk);
        cfg_rd = 1'b0;
        checks++;
        if (cfg_rdata !== 32'd0)
            fail($sformatf("frames counter %0d right after dp reset", cfg_rdata));
        drain(100);
        queue_frames(10, 0);
        drain(100);
        checks++;
        if (expected.size() != 0)
            fail($sformatf("%0d frames not received after dp reset", expected.size()));
        expect_counter(16'h0016, "retrain", 0, 0);

        // link_clk stopped for a link PLL relock
        // link_rst rises without a clock edge, as the reset synchronizer
        // raises it, and falls on a link_clk edge after the clocks resume.
        // The published frames wait in the FIFO, and the last one is cut.
        for (int offset = 16'h0010; offset <= 16'h0017; offset++)
            cfg_write(offset[15:0], 32'd0);
        ready_random = 1'b0;
        fifo_ready   = 1'b0;
        for (int n = 0; n <= STOP_FRAMES; n++) begin
            queue_frame(0, sequence_number[15:0], 0, 0);
            sequence_number++;
        end
        while (slots.size() > 18)
            #10ns;
        expected.delete();
        stop_words = words_taken;
        link_clocks_on = 1'b0;
        #100ns;
        link_rst = 1'b1;
        #1us;
        checks++;
        if (rx_aligned)
            fail("aligned while link_clk is stopped");
        ready_random = 1'b1;
        #4us;
        checks++;
        if (words_taken != stop_words)
            fail($sformatf("%0d stale words delivered while link_clk was stopped", words_taken - stop_words));
        link_clocks_on = 1'b1;
        restart_time = $time;
        #3us;
        @(posedge link_clk) link_rst <= 1'b0;
        wait_aligned(1000);
        checks++;
        $display("aligned %0.1f us after link_clk restarted", ($time - restart_time) / 1.0e6);
        if (words_taken != stop_words)
            fail($sformatf("%0d stale words delivered after link_clk restarted", words_taken - stop_words));
        queue_frames(10, 0);
        drain(100);
        checks++;
        if (expected.size() != 0)
            fail($sformatf("%0d frames not received after link_clk restarted", expected.size()));
        expect_counter(16'h0010, "frames", STOP_FRAMES + 10, STOP_FRAMES + 10);
        expect_counter(16'h0012, "crc", 0, 0);
        expect_counter(16'h0015, "full", 0, 0);
        expect_counter(16'h0016, "retrain", 0, 0);

        $display("frames %0d, marks %0d received", frames_seen, marks_seen);
        $display("tile_rx: %0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tile_rx test failed");
        $finish;
    end

    // progress trace with +trace
    always @(dut.decoder.score[0])
        if ($test$plusargs("trace"))
            $display("%0t score0 %0d tap %0d role %b walk %0d shift %b held %0d", $time, dut.decoder.score[0],
                     dut.lane0.tap, dut.lane0.role, dut.lane0.walk_state, dut.lane0.shift, dut.lane0.held);

    always @(negedge link_clk)
        if ($test$plusargs("trace") && (dut.lane_valid[0] && dut.lane_error || dut.lane_valid[1] && dut.lane_error))
            $display("%0t code error lanes %b%b tap %0d role %b walk %0d bits %0d", $time,
                     dut.lane_error & dut.lane_valid[1], dut.lane_error & dut.lane_valid[0],
                     dut.lane0.tap, dut.lane0.role, dut.lane0.walk_state, dut.lane0.bit_count);

    initial begin
        if ($test$plusargs("trace"))
            forever begin
                #2us;
                $display("%0t lanes %b smp %b votes %0d filt %0d hold %0d load %0d", $time, lanes, dut.lane0.samples, dut.lane0.votes, dut.lane0.filter, dut.lane0.hold, dut.lane0.load_count);
                $display("%0t frames %0d ready %b", $time, counters.bank[8 * TILE], events_ready);
                $display("%0t state %b locked %b%b failed %b%b tap %0d %0d role %b%b aligned %b",
                         $time, {dut.in_aligned, dut.in_check, dut.in_lock, dut.in_settle, dut.in_load},
                         dut.lane1.locked, dut.lane0.locked,
                         dut.lane_failed[1], dut.lane_failed[0], dut.lane0.tap, dut.lane1.tap,
                         dut.lane1.role, dut.lane0.role, rx_aligned);
            end
    end

    always @(posedge link_clk)
        if ($test$plusargs("trace") && dut.in_aligned && (dut.lane_trouble || dut.retrain_request))
            $display("%0t leaving aligned: failed %b request %b score %0d %0d", $time, dut.lane_failed,
                     dut.retrain_request, dut.decoder.score[0], dut.decoder.score[1]);

    initial begin
        #5ms;
        $fatal(1, "tile_rx test timed out");
    end

endmodule
