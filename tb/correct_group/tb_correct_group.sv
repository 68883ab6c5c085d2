// -----------------------------------------------------------------------------
// tb_correct_group.sv  Four-tile correction testbench with bit-exact reference
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_correct_group;

    parameter integer FIRST_TILE = 4;
    parameter         TABLE_DIR  = "data/tables";

    integer seed   = 1;
    integer frames = 300;
    integer holdover_ms = 0;

    // =========================================================================
    // Clock, reset, device
    // =========================================================================
    reg dp_clk = 1'b0;
    reg dp_rst = 1'b1;
    always #4 dp_clk = !dp_clk;

    reg  [3:0]   fifo_valid  = 4'd0;
    reg  [143:0] fifo_data   = 144'd0;
    wire [3:0]   fifo_ready;
    reg  [3:0]   rx_aligned  = 4'hF;
    reg          epoch_valid = 1'b1;
    reg  [31:0]  ref_phase   = 32'd0;
    reg          sync_seen   = 1'b0;
    reg  [31:0]  sync_jump   = 32'd0;
    reg          sync_known  = 1'b0;
    wire [3:0]   hit_wr;
    wire [431:0] hit_wdata;
    reg  [3:0]   hit_room    = 4'd0;
    reg          cfg_wr      = 1'b0;
    reg          cfg_rd      = 1'b0;
    reg  [23:0]  cfg_addr    = 24'd0;
    reg  [31:0]  cfg_wdata   = 32'd0;
    wire [31:0]  cfg_rdata;

    correct_group #(.FIRST_TILE(FIRST_TILE), .TABLE_DIR(TABLE_DIR)) dut (
        .dp_clk      (dp_clk),
        .dp_rst      (dp_rst),
        .fifo_valid  (fifo_valid),
        .fifo_data   (fifo_data),
        .fifo_ready  (fifo_ready),
        .rx_aligned  (rx_aligned),
        .epoch_valid (epoch_valid),
        .ref_phase   (ref_phase),
        .sync_seen   (sync_seen),
        .sync_jump   (sync_jump),
        .sync_known  (sync_known),
        .hit_wr      (hit_wr),
        .hit_wdata   (hit_wdata),
        .hit_room    (hit_room),
        .cfg_wr      (cfg_wr),
        .cfg_rd      (cfg_rd),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata)
    );

    integer errors = 0;
    integer checks = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("FAIL %0t ns: %s", $time, message);
    endtask

    // =========================================================================
    // Reference tables
    // =========================================================================
    bit [17:0] tdc  [0:8191];
    bit [17:0] gain [0:63];

    initial begin
        for (int t = 0; t < 4; t++) begin
            $readmemh($sformatf("%s/tdc_tile%0d.hex", TABLE_DIR, FIRST_TILE + t), tdc, t * 2048, t * 2048 + 2047);
            $readmemh($sformatf("%s/gain_tile%0d.hex", TABLE_DIR, FIRST_TILE + t), gain, t * 16, t * 16 + 15);
        end
    end

    // =========================================================================
    // Frame sources
    // =========================================================================
    typedef struct {
        bit         mark;
        bit [7:0]   tag;
        bit [15:0]  seq;
        bit [31:0]  coarse;
        bit [447:0] pixels;
    } frame_t;

    frame_t    sent  [4][$];
    bit [35:0] words [4][$];
    int        gap_percent = 0;
    bit [3:0]  source_hold = 4'd0;
    bit [3:0]  clear_on_select = 4'd0;
    longint    cycle;               // mirrors the local time of the device, which a reset keeps

    always @(posedge dp_clk)
        cycle <= cycle + 1;

    // =========================================================================
    // Reference phase
    // =========================================================================
    // reference_drift is 16 D before rounding. It moves by 64 units per
    // cycle and per unit of frequency offset of the reference against
    // dp_clk. ref_phase changes every fourth cycle, like the monitor's sum,
    // in steps of 4 units (0.5 ns), and a dither of up to half a step lets
    // it flicker between two steps near a boundary.
    real       reference_ppm   = 0.0;
    real       reference_drift = 0.0;
    bit [31:0] phase_origin    = 32'd0;
    bit        phase_scramble  = 0;

    always @(negedge dp_clk) begin
        reference_drift += 64.0e-6 * reference_ppm;
        if (phase_scramble && !epoch_valid && $urandom_range(63) == 0)
            phase_origin = phase_origin + $urandom;
        if (cycle % 4 == 0)
            ref_phase <= phase_origin +
                         32'(4 * longint'($floor((reference_drift + real'($urandom_range(4)) - 2.0) / 4.0 + 0.5)));
    end

    // Reference periods since cycle 0, on the drift of ref_phase
    function automatic real reference_time();
        return 0.8 * real'(cycle) + reference_drift / 80.0;
    endfunction

    function automatic longint reference_ticks();
        return longint'($floor(reference_time()));
    endfunction

    always @(posedge dp_clk) begin
        for (int t = 0; t < 4; t++) begin
            if (dp_rst) begin
                fifo_valid[t] <= 1'b0;
            end else if (clear_on_select[t] && dut.select && dut.pick == 2'(t)) begin
                // a link reset empties the FIFO just after the engine chose the tile
                fifo_valid[t] <= 1'b0;
                words[t].delete();
                sent[t].delete();
                clear_on_select[t] = 1'b0;
            end else if (!fifo_valid[t] || fifo_ready[t]) begin
                if (words[t].size() != 0 && !source_hold[t] && $urandom_range(99) >= gap_percent) begin
                    fifo_valid[t]              <= 1'b1;
                    fifo_data[36 * t +: 36]    <= words[t].pop_front();
                end else begin
                    fifo_valid[t] <= 1'b0;
                end
            end
        end
    end

    function automatic bit [27:0] random_record();
        bit [27:0] r;
        if ($urandom_range(3) == 0)
            return 28'd0;
        r[27]    = 1'b1;
        r[26:25] = 2'($urandom_range(3));
        r[24:19] = ($urandom_range(7) == 0) ? 6'd63 : 6'($urandom_range(3));
        r[18:12] = 7'($urandom_range(127));
        r[11:0]  = ($urandom_range(7) == 0) ? 12'hFFF : 12'($urandom_range(4095));
        return r;
    endfunction

    task automatic send_hit(input int t, input bit [15:0] seq, input bit [7:0] tag, input bit [31:0] coarse);
        frame_t f;
        f.mark   = 0;
        f.tag    = tag;
        f.seq    = seq;
        f.coarse = coarse;
        for (int i = 0; i < 16; i++)
            f.pixels[447 - 28 * i -: 28] = random_record();
        sent[t].push_back(f);
        words[t].push_back({4'b1000, seq, tag, 8'h00});
        words[t].push_back({4'b0000, coarse});
        for (int w = 0; w < 14; w++)
            words[t].push_back({1'b0, w == 13, 2'b00, f.pixels[447 - 32 * w -: 32]});
    endtask

    task automatic send_mark(input int t, input bit [7:0] tag, input bit [31:0] coarse);
        frame_t f;
        f.mark   = 1;
        f.tag    = tag;
        f.seq    = 0;
        f.coarse = coarse;
        f.pixels = 0;
        sent[t].push_back(f);
        words[t].push_back({4'b1010, tag, 8'h00, coarse[31:16]});
        words[t].push_back({4'b0110, coarse[15:0], 16'h0000});
    endtask

    // =========================================================================
    // Merge FIFO models
    // =========================================================================
    // Room follows the event builder: three free slots, counted from a free
    // count one cycle old and without the entry started in this cycle.
    int capacity      [4] = '{128, 128, 128, 128};
    int drain_percent [4] = '{100, 100, 100, 100};
    int allocated [4];
    int freed     [4];
    int freed_old [4];
    int in_word   [4];

    always @(posedge dp_clk) begin
        for (int t = 0; t < 4; t++) begin
            if (dp_rst) begin
                allocated[t] = 0;
                freed[t]     = 0;
                freed_old[t] = 0;
                in_word[t]   = 0;
                hit_room[t] <= 1'b0;
            end else begin
                hit_room[t] <= (allocated[t] - freed_old[t]) < capacity[t] - 2;
                freed_old[t] = freed[t];
                if (hit_wr[t]) begin
                    if (in_word[t] == 0)
                        allocated[t]++;
                    in_word[t] = (in_word[t] == 3 || (in_word[t] == 0 && hit_wdata[108 * t + 107])) ? 0 :
                                 in_word[t] + 1;
                end
                if (allocated[t] - freed[t] > capacity[t])
                    fail($sformatf("merge FIFO of tile %0d overfilled", t));
                if (allocated[t] - freed[t] > (in_word[t] != 0 ? 1 : 0) && $urandom_range(99) < drain_percent[t])
                    freed[t]++;
            end
        end
    end

    // =========================================================================
    // Reference state
    // =========================================================================
    typedef bit [107:0] word_t;

    word_t     expected [4][$];
    frame_t    current  [4];
    bit        current_untimed [4];
    bit [27:0] mark_time [4];
    bit [27:0] hit_hold  [4];
    bit [15:0] last_sequence [4];
    bit        sequence_known [4];
    longint    lost    [4];
    longint    hits    [4];
    longint    marks   [4];
    longint    stalls  [4];
    bit [31:0] offset  [4];
    bit [31:0] base    [4];
    bit        offset_known [4];
    bit        offset_held  [4];
    bit [6:0]  offset_epoch [4];
    bit        base_known   [4];
    bit [6:0]  base_epoch   [4];
    bit [31:0] phase        [4];
    bit        phase_known  [4];
    bit [31:0] mark_phase   [4];
    bit        owed         [4];
    bit        capture_phased [4];
    bit [27:0] stored_hold  [4];
    bit        epoch_before = 1;

    // group state: sync sums of the current epoch and the one before it
    bit [31:0] sum_now         = 32'd0;
    bit        sum_now_known   = 1;
    bit [31:0] sum_prev        = 32'd0;
    bit        sum_prev_known  = 0;
    bit [6:0]  epoch_now       = 7'd0;
    bit        epoch_now_known = 0;

    // The group acts on a sync pulse in the cycle after sync_seen, and on a
    // mark one epoch ahead in the cycle after its step 1
    bit        group_pulse      = 0;
    bit        group_pulse_last = 0;
    bit        group_known      = 0;
    bit        group_flag       = 0;
    bit        group_from_sync  = 0;
    bit        group_missed     = 0;

    // 16 D, S and its epoch at the loss, held while captures are owed
    bit [31:0] loss_phase     = 32'd0;
    bit [31:0] loss_sum       = 32'd0;
    bit [6:0]  loss_sum_epoch = 7'd0;
    bit        loss_sum_old   = 0;
    bit [31:0] valid_phase    = 32'd0;
    bit [31:0] valid_sum      = 32'd0;
    bit        settling       = 0;
    bit [31:0] eager_base  [4];
    bit [31:0] loss_offset [4];
    bit [6:0]  loss_epoch  [4];

    // mark job from step 1 to its P write step
    bit        job_open = 0;
    bit [31:0] job_sum;
    bit        job_sum_known;
    bit        job_current;
    bit        job_phased;
    bit [31:0] job_phase_old;
    bit [31:0] job_phase_new;
    bit        job_strobed;
    bit        job_write;
    bit        job_take;
    int        word_count [4];
    longint    head_cycle [4];
    bit        head_before [4];
    longint    mark_wait [4];
    longint    longest_mark_wait = 0;
    longint    mark_stamp [4];
    bit        offset_sign [4];
    int        offset_turns [4];
    integer    trace_file = 0;

    // long holdover run: drift of each tile and the cycle of the epoch loss
    bit        holdover_check = 0;
    real       tile_ppm [4];
    longint    loss_cycle = -1;
    real       worst_drift_error = 0.0;
    longint    drift_checks = 0;

    // the word taken in the cycle before
    bit        took;
    int        took_tile;
    int        took_index;
    bit [35:0] took_data;

    function automatic bit [27:0] drift_periods(input bit [31:0] estimate, input bit [31:0] stored);
        longint drift, product;
        drift   = longint'($signed(estimate - stored));
        product = drift * 13107 + (64'sd1 <<< 19);
        return 28'(product >>> 20);
    endfunction

    // O and O0 known and no capture owed
    function automatic bit offset_applies(input int t);
        return offset_known[t] && base_known[t] && !owed[t];
    endfunction

    // Offset of a mark job, from O and O0 after its update
    function automatic bit [27:0] holdover(input int t);
        return offset_applies(t) ? drift_periods(offset[t], base[t]) : 28'd0;
    endfunction

    // Offset that a hit takes: the last one written, which a capture clears
    function automatic bit [27:0] stored_offset(input int t);
        return offset_applies(t) ? stored_hold[t] : 28'd0;
    endfunction

    // The offset of a drifting tile must follow its drift since the loss,
    // 0.8 periods per cycle times the frequency error. The 10 ns coarse
    // step can leave O and O0 up to one period apart besides the drift, and
    // the offset is rounded, so the bound is 1.5 periods.
    task automatic check_drift(input int t);
        longint held;
        real    want, error;
        if (loss_cycle < 0 || mark_stamp[t] <= loss_cycle)
            return;
        held  = longint'($signed(holdover(t)));
        want  = 0.8e-6 * tile_ppm[t] * real'(mark_stamp[t] - loss_cycle);
        error = (real'(held) > want) ? real'(held) - want : want - real'(held);
        drift_checks++;
        if (error > worst_drift_error)
            worst_drift_error = error;
        if (error > 1.5)
            fail($sformatf("tile %0d: holdover offset %0d, drift %.2f periods", t, held, want));
    endtask

    function automatic bit [27:0] merge_coarse(input bit [31:0] coarse, input bit [7:0] tag);
        return {coarse[27] ^ tag[0], coarse[26:0]};
    endfunction

    task automatic hit_entry(input int t, input frame_t f, input bit untimed, input bit [27:0] hold);
        bit [17:0] ts [16];
        bit [15:0] count [16];
        bit [15:0] mask;
        longint    e, x, y;
        bit [27:0] mt;
        int        tile;
        tile = FIRST_TILE + t;
        e = 0;
        x = 0;
        y = 0;
        for (int i = 0; i < 16; i++) begin
            bit [27:0] r;
            longint    stamp, c;
            r = f.pixels[447 - 28 * i -: 28];
            mask[i] = r[27];
            if (r[27]) begin
                stamp = r[24:19] * 1024 + r[26:25] * 256 + tdc[t * 2048 + i * 128 + r[18:12]];
                ts[i] = (stamp > 262143) ? 18'h3FFFF : 18'(stamp);
                c = (longint'(r[11:0]) * gain[t * 16 + i]) >> 14;
                count[i] = (c > 65535) ? 16'hFFFF : 16'(c);
            end else begin
                ts[i]    = 0;
                count[i] = 0;
            end
            e += count[i];
            x += count[i] * (4 * (tile % 4) + i % 4);
            y += count[i] * (4 * (tile / 4) + i / 4);
        end
        mt = merge_coarse(f.coarse, f.tag) - (untimed ? hold : 28'd0);
        if (untimed && hold != 0)
            seen_untimed_offset++;
        expected[t].push_back({1'b0, untimed, 4'(tile), mt, mask, e[19:0], x[23:0], 14'd0});
        expected[t].push_back({y[23:0], ts[0], ts[1], ts[2], ts[3], 12'd0});
        expected[t].push_back({ts[4], ts[5], ts[6], ts[7], ts[8], ts[9]});
        expected[t].push_back({ts[10], ts[11], ts[12], ts[13], ts[14], ts[15]});
    endtask

    // O, O0 and their flags are kept through a reset
    task automatic reference_reset();
        for (int t = 0; t < 4; t++) begin
            sequence_known[t] = 0;
            word_count[t]     = 0;
            lost[t]           = 0;
            hits[t]           = 0;
            marks[t]          = 0;
            stalls[t]         = 0;
        end
        took = 0;
    endtask

    // The reference acts on the handshakes and on two strobes of the
    // sequencer (offset written, mark time formed), whose cycles the
    // specification leaves to the design. Within a cycle, readers see the
    // state before an epoch loss of the same cycle.
    always @(posedge dp_clk) begin
        // L of a frame is the cycle in which its first word shows at the head
        for (int t = 0; t < 4; t++) begin
            bit head_now;
            head_now = fifo_valid[t] && fifo_data[36 * t + 35];
            if (head_now && !head_before[t])
                head_cycle[t] = cycle;
            head_before[t] = head_now;
        end

        if (dp_rst) begin
            reference_reset();
        end else begin
            // word stage of the word taken in the cycle before
            if (took) begin
                int t;
                t = took_tile;
                if (!current[t].mark && took_index == 0) begin
                    if (sequence_known[t])
                        lost[t] += 16'(current[t].seq - last_sequence[t] - 16'd1);
                    last_sequence[t]  = current[t].seq;
                    sequence_known[t] = 1;
                    hit_hold[t]       = (current[t].tag[6:0] == offset_epoch[t]) ? stored_offset(t) : 28'd0;
                    if (current_untimed[t] && current[t].tag[6:0] != offset_epoch[t] &&
                        offset_known[t] && base_known[t])
                        seen_new_epoch_hit++;
                    if (current_untimed[t] && current[t].tag[6:0] == offset_epoch[t] &&
                        offset_known[t] && (base_known[t] || owed[t]) &&
                        drift_periods(offset[t], owed[t] ? eager_base[t] : base[t]) != hit_hold[t])
                        seen_zero_after_loss++;
                    if (trace_file != 0)
                        $fdisplay(trace_file, "H %0d %0d %0d", t, hit_hold[t], current[t].tag[6:0]);
                end
                if (!current[t].mark && took_index == 1)
                    hit_entry(t, current[t], current_untimed[t], hit_hold[t]);
            end

            // words taken in this cycle
            took = 0;
            for (int t = 0; t < 4; t++) begin
                if (fifo_valid[t] && fifo_ready[t]) begin
                    if (took)
                        fail("two tiles read in one cycle");
                    took       = 1;
                    took_tile  = t;
                    took_index = word_count[t];
                    took_data  = fifo_data[36 * t +: 36];
                    if (word_count[t] == 0) begin
                        if (sent[t].size() == 0)
                            fail("word without a frame");
                        else
                            current[t] = sent[t].pop_front();
                        current_untimed[t] = current[t].tag[7] || !epoch_valid;
                        mark_time[t]       = 28'(4 * head_cycle[t]);
                        mark_wait[t]       = cycle - head_cycle[t];
                        mark_stamp[t]      = head_cycle[t];
                        if (head_cycle[t] == cycle)
                            seen_fresh_read++;
                        if (current[t].mark && mark_wait[t] > longest_mark_wait)
                            longest_mark_wait = mark_wait[t];
                    end
                    word_count[t] = took_data[34] ? 0 : word_count[t] + 1;
                end
            end

            // merge time of a time mark
            if (dut.sequencer == dut.SEQ_WRITE_HOLD) begin
                int t;
                t = dut.job_tile;
                if (trace_file != 0)
                    $fdisplay(trace_file, "K %0d %0d", t, holdover(t));
                if (holdover_check)
                    check_drift(t);
                expected[t].push_back({1'b1, current_untimed[t], 4'(FIRST_TILE + t),
                                       merge_coarse(current[t].coarse, current[t].tag) -
                                       (current_untimed[t] ? holdover(t) : 28'd0), 74'd0});
            end

            for (int t = 0; t < 4; t++)
                if (fifo_valid[t] && !hit_room[t] && !dut.inflight[t])
                    stalls[t]++;
        end

        // The offsets and sums run on through a reset. Besides the O write,
        // the reference takes from the design the cycles of step 1, which
        // samples D and S, of the P write step, and of the read and the end
        // of each capture owed since an epoch loss.
        begin
            bit        fell, learned, step_pulse, any_owed, start_known, start_phased, pulse;
            bit [31:0] start_sum;
            bit [6:0]  start_epoch;
            fell       = 0;
            learned    = 0;
            step_pulse = 0;
            pulse      = group_pulse;
            start_phased = phase_known[0] || phase_known[1] || phase_known[2] || phase_known[3];

            // S at the loss follows the sums as they were at the cycle start
            start_known = sum_now_known;
            start_sum   = sum_now_known ? sum_now : sum_prev;
            start_epoch = sum_now_known ? epoch_now : epoch_now - 7'd1;

            // step 1: D, S of the mark's epoch and P of the tile
            if (!dp_rst && dut.sequencer == dut.SEQ_STEP && !cfg_rd) begin
                int       t;
                bit [6:0] epoch;
                bit       previous, ahead;
                t             = dut.job_tile;
                epoch         = current[t].tag[6:0];
                job_current   = !epoch_now_known || epoch == epoch_now;
                previous      = epoch_now_known && epoch == epoch_now - 7'd1;
                ahead         = epoch_now_known && epoch == epoch_now + 7'd1;
                job_sum_known = job_current ? sum_now_known : previous && sum_prev_known;
                job_sum       = !job_sum_known ? 32'd0 : job_current ? sum_now : sum_prev;
                job_phased    = phase_known[t];
                job_phase_old = phase[t];
                job_strobed   = pulse || group_pulse_last;
                job_open      = 1;
                if (group_pulse_last)
                    seen_pulse_before_step++;
                mark_phase[t] = ref_phase;
                if (trace_file != 0)
                    $fdisplay(trace_file, "B %0d %0d %0d", t, epoch, cycle);
                if (!epoch_now_known) begin
                    epoch_now       = epoch;
                    epoch_now_known = 1;
                    learned         = 1;
                end else if (ahead && !pulse && !group_pulse_last) begin
                    // a mark one epoch ahead stands for a missed pulse
                    step_pulse = 1;
                    seen_mark_ahead++;
                end
            end

            // capture of O0 from P, D and S at the loss, or from O without P
            if (!dp_rst && dut.sequencer == dut.SEQ_CAP_READ && !cfg_rd) begin
                capture_phased[dut.job_tile] = phase_known[dut.job_tile];
                if (trace_file != 0)
                    $fdisplay(trace_file, "R %0d", dut.job_tile);
            end

            if (!dp_rst && dut.sequencer == dut.SEQ_CAP_HOLD) begin
                int t;
                t = dut.job_tile;
                if (!owed[t])
                    fail($sformatf("tile %0d: capture without an epoch loss", t));
                if (capture_phased[t]) begin
                    base[t]       = phase[t] + loss_phase + loss_sum;
                    base_epoch[t] = loss_sum_epoch;
                    seen_phase_capture++;
                    if (loss_sum_epoch != loss_epoch[t])
                        seen_epoch_capture++;
                    if (loss_sum_old)
                        seen_old_sum_capture++;
                    if (!offset_known[t])
                        seen_down_capture++;
                    if (ref_phase != loss_phase)
                        seen_held_phase++;
                end else begin
                    base[t]       = loss_offset[t];
                    base_epoch[t] = loss_epoch[t];
                    seen_plain_capture++;
                end
                if (base[t] != eager_base[t])
                    seen_late_capture++;
                base_known[t]  = 1;
                owed[t]        = 0;
                stored_hold[t] = 28'd0;
                if (trace_file != 0)
                    $fdisplay(trace_file, "C %0d %0d", t, loss_phase);
            end

            // Every tile with an O owes O0, from O and its epoch before an O
            // write of this cycle. eager_base is O0 as if taken at the loss
            // itself, for the count of captures that differ.
            if (epoch_before && !epoch_valid) begin
                fell = 1;
                for (int t = 0; t < 4; t++) begin
                    if (offset_held[t]) begin
                        owed[t]        = 1;
                        loss_offset[t] = offset[t];
                        loss_epoch[t]  = offset_epoch[t];
                        eager_base[t]  = phase_known[t] ? phase[t] + valid_phase + valid_sum : offset[t];
                    end
                end
                if (trace_file != 0)
                    $fdisplay(trace_file, "F %0d %0d", loss_phase, cycle);
            end
            epoch_before = epoch_valid;

            // offset update of a time mark
            if (dut.offset_commit) begin
                int        t;
                bit [31:0] step, error;
                bit        known, new_epoch;
                t         = dut.job_tile;
                step      = {28'(5 * current[t].coarse[27:0] - mark_time[t]), 4'd0};
                known     = offset_known[t];
                new_epoch = current[t].tag[6:0] != offset_epoch[t];
                if (trace_file != 0)
                    $fdisplay(trace_file, "M %0d %0d %0d %0d %0d %0d %0d", t, current[t].coarse[27:0], mark_time[t],
                              epoch_valid, current[t].tag[6:0], mark_phase[t], current_untimed[t]);
                if (!current[t].mark)
                    fail("offset written without a time mark");
                if (!job_open)
                    fail("offset written without step 1");
                if (dut.mark_time != mark_time[t][27:2])
                    fail($sformatf("tile %0d: L stamp %0d, expected %0d", t, dut.mark_time, mark_time[t][27:2]));
                if (known && !new_epoch) begin
                    error     = step - offset[t];
                    offset[t] = offset[t] + {{4{error[31]}}, error[31:4]};
                end else begin
                    if (known)
                        seen_epoch_load++;
                    offset[t] = step;
                end

                // in holdover O0 follows a mark of another epoch than its own
                if (!epoch_valid && (!base_known[t] || base_epoch[t] != current[t].tag[6:0])) begin
                    if (base_known[t])
                        seen_epoch_base++;
                    if (base_known[t] && known && !new_epoch)
                        seen_filtered_base++;
                    base[t]       = offset[t];
                    base_known[t] = 1;
                    base_epoch[t] = current[t].tag[6:0];
                end

                // P of a valid epoch when S of the mark's epoch is known, or
                // else S of the current epoch from a tile with a P
                job_phase_new = offset[t] - mark_phase[t] - job_sum;
                job_write     = epoch_valid && !current_untimed[t] && job_sum_known;
                job_take      = epoch_valid && !current_untimed[t] && !settling && job_current && !job_sum_known &&
                                job_phased;
                if (epoch_valid && !current_untimed[t] && settling && job_current && !job_sum_known && job_phased)
                    seen_take_blocked++;
                if (epoch_valid && !current_untimed[t] && !job_sum_known && !job_current)
                    seen_mark_no_sum++;
                if (epoch_valid && current_untimed[t] && job_sum_known)
                    seen_holdover_mark++;

                // a job that wrote O owes its holdover offset, also through a reset
                stored_hold[t] = drift_periods(offset[t], base[t]);

                if (offset[t][31] != offset_sign[t] && known)
                    offset_turns[t]++;
                offset_sign[t]  = offset[t][31];
                offset_known[t] = 1;
                offset_held[t]  = 1;
                offset_epoch[t] = current[t].tag[6:0];
            end

            // P write step. A pulse since step 1 stops the P write and the
            // taking of S, and a pulse in this cycle stops the taking of S.
            if (dut.sequencer == dut.SEQ_WRITE_P) begin
                int t;
                t = dut.job_tile;
                if (!job_open)
                    fail("P step without step 1");
                if (trace_file != 0)
                    $fdisplay(trace_file, "W %0d %0d %0d", t, pulse, cycle);
                if (job_strobed) begin
                    if (job_write || job_take)
                        seen_job_stopped++;
                end else begin
                    if (job_write) begin
                        phase[t]       = job_phase_new;
                        phase_known[t] = 1;
                        seen_phase_write++;
                        if (!job_current)
                            seen_previous_phase++;
                    end
                    if (job_take && !pulse) begin
                        sum_now       = job_phase_new - job_phase_old;
                        sum_now_known = 1;
                        seen_sum_taken++;
                    end
                end
                job_open = 0;
            end

            // sync pulse: the current sum moves to the one before and takes
            // the jump, and a pulse while S is unknown clears every P. A
            // pulse of unknown N that finds no P restarts the sum at once.
            if (pulse) begin
                if (sum_now_known && !group_known && !start_phased) begin
                    sum_prev_known = 0;
                    seen_empty_restart++;
                end else if (sum_now_known) begin
                    sum_prev       = sum_now;
                    sum_prev_known = 1;
                    sum_now        = sum_now + sync_jump;
                    sum_now_known  = group_known;
                end else begin
                    sum_prev_known = 0;
                    sum_now_known  = 1;
                    for (int t = 0; t < 4; t++) begin
                        if (phase_known[t])
                            seen_restart++;
                        phase_known[t] = 0;
                    end
                end
                if (epoch_now_known && !learned)
                    epoch_now = epoch_now + 7'd1;
                if (job_open)
                    job_strobed = 1;
                if (dp_rst)
                    seen_pulse_in_reset++;
                if (group_from_sync && trace_file != 0)
                    $fdisplay(trace_file, "S %0d %0d %0d", sync_jump, group_flag, cycle);
            end

            // After a missed pulse the next count spans two epochs
            group_pulse_last = pulse;
            group_pulse      = sync_seen || step_pulse;
            group_known      = sync_seen && sync_known && !group_missed;
            group_flag       = sync_known;
            group_from_sync  = sync_seen;
            if (sync_seen)
                group_missed = 0;
            else if (step_pulse)
                group_missed = 1;

            // D, S and the current epoch at the loss follow while the epoch
            // is valid and no capture is owed
            any_owed = owed[0] || owed[1] || owed[2] || owed[3];
            if (epoch_valid) begin
                valid_phase = ref_phase;
                valid_sum   = start_sum;
            end
            if (epoch_valid && !settling) begin
                loss_phase     = ref_phase;
                loss_sum       = start_sum;
                loss_sum_epoch = start_epoch;
                loss_sum_old   = !start_known;
            end
            settling = fell || any_owed;

            // alignment loss keeps the sequence state and the last O
            for (int t = 0; t < 4; t++) begin
                if (!rx_aligned[t]) begin
                    offset_known[t] = 0;
                    if (trace_file != 0)
                        $fdisplay(trace_file, "A %0d", t);
                end
            end
        end
    end

    // =========================================================================
    // Output checker
    // =========================================================================
    integer words_seen = 0;

    always @(posedge dp_clk) begin
        if (dp_rst) begin
            if (hit_wr != 4'd0)
                fail("hit_wr during reset");
        end else begin
            for (int t = 0; t < 4; t++) begin
                if (hit_wr[t]) begin
                    word_t got;
                    got = hit_wdata[108 * t +: 108];
                    words_seen++;
                    checks++;
                    if (expected[t].size() == 0) begin
                        fail($sformatf("tile %0d: unexpected word %027h", t, got));
                    end else begin
                        word_t want;
                        want = expected[t].pop_front();
                        if (want !== got)
                            fail($sformatf("tile %0d: got %027h expected %027h", t, got, want));
                    end
                end
            end
        end
    end

    // hit and mark counts follow the entries seen
    int out_word [4];
    always @(posedge dp_clk) begin
        for (int t = 0; t < 4; t++) begin
            if (dp_rst)
                out_word[t] = 0;
            else if (hit_wr[t]) begin
                if (out_word[t] == 0 && !hit_wdata[108 * t + 107])
                    hits[t]++;
                if (out_word[t] == 0 && hit_wdata[108 * t + 107])
                    marks[t]++;
                out_word[t] = (out_word[t] == 3 || (out_word[t] == 0 && hit_wdata[108 * t + 107])) ? 0 :
                              out_word[t] + 1;
            end
        end
    end

    // count events and stall counts must never be lost
    always @(posedge dp_clk) begin
        if (!dp_rst) begin
            if (dut.lost_new && dut.lost_valid && dut.count_use != dut.USE_LOST)
                fail("lost count event overrun");
            if (dut.entry_new && dut.entry_valid && dut.count_use != dut.USE_ENTRY)
                fail("entry count event overrun");
            for (int t = 0; t < 4; t++)
                if (dut.pending_stalls[t] == 6'h3F)
                    fail("stall count pending overflow");
        end
    end

    // =========================================================================
    // Coverage of rare paths
    // =========================================================================
    longint seen_untimed_offset    = 0;
    longint seen_capture_in_job    = 0;
    longint seen_capture_job       = 0;
    longint seen_stale_offset      = 0;
    longint seen_base_rule         = 0;
    longint seen_gain_steal        = 0;
    longint seen_port_conflict     = 0;
    longint seen_stall             = 0;
    longint seen_lost_event        = 0;
    longint seen_base_dropped      = 0;
    longint seen_write_race        = 0;
    longint seen_held_base         = 0;
    longint seen_job_in_reset      = 0;
    longint seen_fresh_read        = 0;
    longint seen_epoch_load        = 0;
    longint seen_epoch_base        = 0;
    longint seen_new_epoch_hit     = 0;
    longint seen_phase_write       = 0;
    longint seen_phase_capture     = 0;
    longint seen_plain_capture     = 0;
    longint seen_down_capture      = 0;
    longint seen_held_phase        = 0;
    longint seen_phase_step        = 0;
    longint seen_sum_taken         = 0;
    longint seen_take_blocked      = 0;
    longint seen_previous_phase    = 0;
    longint seen_mark_no_sum       = 0;
    longint seen_job_stopped       = 0;
    longint seen_restart           = 0;
    longint seen_mark_ahead        = 0;
    longint seen_epoch_capture     = 0;
    longint seen_old_sum_capture   = 0;
    longint seen_pulse_in_reset    = 0;
    longint seen_pulse_before_step = 0;
    longint seen_empty_restart     = 0;
    longint seen_holdover_mark     = 0;

    // Results that differ from O0 taken at the loss itself or from the
    // offset of O - O0. They are counted, not failed.
    longint seen_zero_after_loss = 0;
    longint seen_late_capture    = 0;
    longint seen_filtered_base   = 0;

    bit [31:0] phase_before = 32'd0;

    always @(posedge dp_clk) begin
        if (epoch_valid && ref_phase != phase_before)
            seen_phase_step++;
        phase_before = ref_phase;
    end

    always @(posedge dp_clk) begin
        if (!dp_rst) begin
            if (dut.sequencer == dut.SEQ_WRITE_O && dut.capture_first)
                seen_capture_in_job++;
            if (dut.sequencer == dut.SEQ_CAP_HOLD && !dut.job_mark)
                seen_capture_job++;
            if (dut.sequencer == dut.SEQ_WRITE_O && !dut.capture_first && dut.offset_stale)
                seen_stale_offset++;
            if (dut.sequencer == dut.SEQ_WRITE_BASE)
                seen_base_rule++;
            if (dut.gain_read && dut.front_valid)
                seen_gain_steal++;
            if (dut.offset_read && dut.sequencer != dut.SEQ_IDLE)
                seen_port_conflict++;
            if (dut.stall_now != 4'd0)
                seen_stall++;
            if (dut.lost_new)
                seen_lost_event++;
            if (dut.epoch_fall && dut.offset_held != 4'hF)
                seen_base_dropped++;
            if (dut.epoch_fall && dut.sequencer == dut.SEQ_WRITE_O && dut.job_offset && !dut.job_pending)
                seen_write_race++;
            if (dut.epoch_fall && (dut.offset_held & ~dut.offset_valid) != 4'd0)
                seen_held_base++;
        end
        if (dp_rst && dut.job_committed)
            seen_job_in_reset++;
    end

    task automatic coverage_report();
        $display("coverage: untimed hits with offset %0d, capture in a mark job %0d, capture jobs %0d",
                 seen_untimed_offset, seen_capture_in_job, seen_capture_job);
        $display("coverage: offset formed again %0d, base from first mark %0d, stolen pipeline cycles %0d",
                 seen_stale_offset, seen_base_rule, seen_gain_steal);
        $display("coverage: offset reads during a sequencer job %0d, stall cycles %0d, lost events %0d",
                 seen_port_conflict, seen_stall, seen_lost_event);
        $display("coverage: epoch losses before the first O %0d, longest mark wait at the head %0d",
                 seen_base_dropped, longest_mark_wait);
        $display("coverage: epoch losses in an O write %0d, O0 from the held O of a retraining tile %0d",
                 seen_write_race, seen_held_base);
        $display("coverage: job cycles run on in a reset %0d, first words read as they showed %0d",
                 seen_job_in_reset, seen_fresh_read);
        $display("coverage: O loaded at a new epoch %0d, O0 loaded at a new epoch %0d",
                 seen_epoch_load, seen_epoch_base);
        $display("coverage: untimed hits of an epoch that O has not seen %0d", seen_new_epoch_hit);
        $display("coverage: P written %0d, of a mark of the epoch before %0d, steps of D in a valid epoch %0d",
                 seen_phase_write, seen_previous_phase, seen_phase_step);
        $display("coverage: S taken from a mark %0d, held off by owed captures %0d, valid marks without S %0d",
                 seen_sum_taken, seen_take_blocked, seen_mark_no_sum);
        $display("coverage: P writes or S taking stopped by a pulse %0d, P cleared by a pulse without S %0d",
                 seen_job_stopped, seen_restart);
        $display("coverage: sums restarted by a pulse of unknown N without P %0d, valid holdover marks without P %0d",
                 seen_empty_restart, seen_holdover_mark);
        $display("coverage: marks one epoch ahead %0d, pulses in a dp reset %0d, in the cycle before step 1 %0d",
                 seen_mark_ahead, seen_pulse_in_reset, seen_pulse_before_step);
        $display("coverage: captures from P %0d, into another epoch than O %0d, with S of the epoch before %0d",
                 seen_phase_capture, seen_epoch_capture, seen_old_sum_capture);
        $display("coverage: captures of a tile whose link is down %0d, from O %0d, after D moved on from the loss %0d",
                 seen_down_capture, seen_plain_capture, seen_held_phase);
        $display("other rule: untimed hits that take the zero of a capture %0d, captures unlike O0 at the loss %0d, O0 from a filtered O %0d",
                 seen_zero_after_loss, seen_late_capture, seen_filtered_base);
        checks++;
        if (seen_untimed_offset == 0 || seen_capture_in_job == 0 || seen_capture_job == 0 ||
            seen_base_rule == 0 || seen_gain_steal == 0 || seen_port_conflict == 0 ||
            seen_stall == 0 || seen_lost_event == 0 || seen_base_dropped == 0 || seen_write_race == 0 ||
            seen_held_base == 0 || seen_job_in_reset == 0 || seen_fresh_read == 0 || seen_epoch_load == 0 ||
            seen_epoch_base == 0 || seen_phase_write == 0 || seen_phase_step == 0 ||
            seen_previous_phase == 0 || seen_sum_taken == 0 || seen_take_blocked == 0 ||
            seen_mark_no_sum == 0 || seen_job_stopped == 0 || seen_restart == 0 || seen_mark_ahead == 0 ||
            seen_pulse_in_reset == 0 || seen_pulse_before_step == 0 || seen_phase_capture == 0 ||
            seen_epoch_capture == 0 || seen_old_sum_capture == 0 || seen_down_capture == 0 ||
            seen_plain_capture == 0 || seen_held_phase == 0 || seen_empty_restart == 0 || seen_holdover_mark == 0)
            fail("a rare path was not exercised");
    endtask

    // =========================================================================
    // Configuration access
    // =========================================================================
    bit cfg_busy = 0;

    task automatic cfg_write(input int t, input [15:0] offset_address, input [31:0] value);
        while (cfg_busy) @(negedge dp_clk);
        cfg_busy = 1;
        @(negedge dp_clk);
        cfg_wr    = 1'b1;
        cfg_addr  = {4'h1, 4'(FIRST_TILE + t), offset_address};
        cfg_wdata = value;
        @(negedge dp_clk);
        cfg_wr   = 1'b0;
        cfg_busy = 0;
    endtask

    task automatic cfg_read(input int t, input [15:0] offset_address, output [31:0] value);
        while (cfg_busy) @(negedge dp_clk);
        cfg_busy = 1;
        @(negedge dp_clk);
        cfg_rd   = 1'b1;
        cfg_addr = {4'h1, 4'(FIRST_TILE + t), offset_address};
        @(negedge dp_clk);
        cfg_rd   = 1'b0;
        value    = cfg_rdata;
        cfg_busy = 0;
        @(negedge dp_clk);
        if (cfg_rdata !== 32'd0)
            fail("read data not zero after the read cycle");
    endtask

    task automatic expect_read(input int t, input [15:0] offset_address, input string name, input longint value);
        reg [31:0] got;
        cfg_read(t, offset_address, got);
        checks++;
        if (got !== value[31:0])
            fail($sformatf("tile %0d %s read %0d, expected %0d", t, name, got, value[31:0]));
    endtask

    task automatic check_registers(input string label);
        for (int t = 0; t < 4; t++) begin
            expect_read(t, 16'h1001, "hits", hits[t]);
            expect_read(t, 16'h1002, "marks", marks[t]);
            expect_read(t, 16'h1003, "lost", lost[t]);
            expect_read(t, 16'h1004, "stalls", stalls[t]);
            expect_read(t, 16'h1005, "offset", offset[t]);
            expect_read(t, 16'h1006, "base", base[t]);
            expect_read(t, 16'h1007, "holdover", stored_offset(t));
            expect_read(t, 16'h1000, "status", {sequence_known[t], base_known[t] || owed[t], offset_known[t],
                                                epoch_valid, rx_aligned[t]});
        end
        $display("registers checked after %s: hits %0d %0d %0d %0d, lost %0d %0d %0d %0d", label,
                 hits[0], hits[1], hits[2], hits[3], lost[0], lost[1], lost[2], lost[3]);
    endtask

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 60) begin
            @(posedge dp_clk);
            quiet = (words[0].size() + words[1].size() + words[2].size() + words[3].size() == 0 &&
                     fifo_valid == 4'd0 && hit_wr == 4'd0 && dut.sequencer == dut.SEQ_IDLE) ? quiet + 1 : 0;
        end
        for (int t = 0; t < 4; t++) begin
            checks++;
            if (expected[t].size() != 0)
                fail($sformatf("tile %0d: %0d words missing", t, expected[t].size()));
            expected[t].delete();
        end
    endtask

    // gain reads while frames flow take the pixel pipeline read port
    bit gain_probe = 0;

    initial begin
        forever begin
            @(negedge dp_clk);
            if (gain_probe && !dp_rst && $urandom_range(99) < 5) begin
                int        t, pixel;
                reg [31:0] value;
                t     = $urandom_range(3);
                pixel = $urandom_range(15);
                cfg_read(t, 16'h0800 + 16'(pixel), value);
                checks++;
                if (value !== {14'd0, gain[t * 16 + pixel]})
                    fail($sformatf("gain read tile %0d pixel %0d: %05h", t, pixel, value));
            end
        end
    end

    // counter and offset reads while frames flow compete for the state port
    bit state_probe = 0;

    initial begin
        forever begin
            @(negedge dp_clk);
            if (state_probe && !dp_rst && $urandom_range(99) < 5) begin
                reg [31:0] value;
                cfg_read($urandom_range(3), 16'h1001 + 16'($urandom_range(6)), value);
            end
        end
    end

    // =========================================================================
    // Traffic
    // =========================================================================
    bit [15:0] sequence_number [4];
    bit [31:0] tile_time [4];
    int        drift_rate [4] = '{3, 0, -2, 1};
    bit        holdover_tag [4];
    bit [6:0]  epoch_tag = 7'd1;

    task automatic traffic(input int count, input int mark_every, input int gap_every);
        for (int n = 0; n < count; n++) begin
            for (int t = 0; t < 4; t++) begin
                bit [7:0] tag;
                tag = {holdover_tag[t], epoch_tag};
                if (mark_every != 0 && $urandom_range(mark_every - 1) == 0) begin
                    send_mark(t, tag, tile_time[t]);
                end else begin
                    send_hit(t, sequence_number[t], tag, tile_time[t]);
                    sequence_number[t] += (gap_every != 0 && $urandom_range(gap_every - 1) == 0) ?
                                          16'($urandom_range(2, 70000)) : 16'd1;
                end
                tile_time[t] += 30 + $urandom_range(40) + (holdover_tag[t] ? drift_rate[t] : 0);
            end
            while (words[0].size() + words[1].size() + words[2].size() + words[3].size() > 400)
                @(posedge dp_clk);
        end
    endtask

    // =========================================================================
    // Sync pulses
    // =========================================================================
    // Tiles that follow the reference count reference periods from
    // count_start on, starting at count_origin. From its own_start cycle a
    // tile in holdover runs at its own rate instead.
    longint count_origin = 0;
    longint count_start  = 0;
    longint own_start [4] = '{-1, -1, -1, -1};
    real    own_time  [4];
    int     own_ppm   [4];
    longint sync_count = 0;
    longint sync_cycle = 0;

    // Every tile restarts its coarse count at a sync pulse, leaves holdover
    // and advances its epoch. The group sees the pulse with the jump -80 N,
    // N being the count that the tiles reached, unless seen is clear. With
    // at_once the pulse is driven from the current falling edge.
    task automatic sync_pulse(input bit known = 1'b1, input longint periods = -1, input bit seen = 1'b1,
                              input bit at_once = 1'b0);
        if (!at_once)
            @(negedge dp_clk);
        sync_count   = (periods >= 0) ? periods : count_origin + reference_ticks() - count_start;
        count_origin = 0;
        count_start  = reference_ticks();
        sync_cycle   = cycle;
        for (int t = 0; t < 4; t++) begin
            own_start[t] = -1;
            tile_time[t] = 32'd1000 + 32'(t * 7);
        end
        epoch_tag = epoch_tag + 7'd1;
        if (seen) begin
            sync_seen  = 1'b1;
            sync_jump  = 32'(-80 * sync_count);
            sync_known = known;
        end
        @(negedge dp_clk);
        sync_seen = 1'b0;
    endtask

    // A pulse of the random phases. One in six has an unknown N and one in
    // ten does not reach the group. A quarter come while a mark job runs and
    // another quarter as a mark's first word is read, up to step 1.
    task automatic random_pulse();
        int choice, waited;
        choice = $urandom_range(3);
        waited = 0;
        if (choice < 2) begin
            do begin
                @(negedge dp_clk);
                waited++;
            end while (waited < 400 && !(choice == 0 ? dut.sequencer == dut.SEQ_READ_O :
                                         dut.word_valid && dut.word_mark && dut.word_number == 4'd0));
        end
        sync_pulse($urandom_range(5) != 0, -1, $urandom_range(9) != 0, choice < 2);
    endtask

    // Levels change at the falling edge, away from the edge that samples them
    task automatic set_epoch(input bit value);
        @(negedge dp_clk);
        epoch_valid = value;
    endtask

    task automatic set_aligned(input int t, input bit value);
        @(negedge dp_clk);
        rx_aligned[t] = value;
    endtask

    task automatic device_reset(input int cycles);
        @(negedge dp_clk);
        dp_rst = 1'b1;
        @(posedge dp_clk);
        #1;
        checks++;
        if (fifo_ready !== 4'd0)
            fail("fifo_ready during reset");
        for (int t = 0; t < 4; t++) begin
            words[t].delete();
            sent[t].delete();
            expected[t].delete();
        end
        repeat (cycles) @(posedge dp_clk);
        @(negedge dp_clk);
        dp_rst = 1'b0;
    endtask

    task automatic epoch_loss();
        repeat (400) @(posedge dp_clk);
        set_epoch(1'b0);
        holdover_tag = '{1, 0, 1, 1};
        repeat (3000) @(posedge dp_clk);
        set_epoch(1'b1);
        holdover_tag = '{0, 0, 0, 0};
        sync_pulse();
    endtask

    // Every return of the epoch comes with a sync pulse, so the epoch
    // advances. Some sync pulses also fall inside a valid epoch.
    task automatic epoch_toggles();
        for (int i = 0; i < 40; i++) begin
            repeat ($urandom_range(20, 300)) @(posedge dp_clk);
            if (epoch_valid && $urandom_range(2) == 0) begin
                random_pulse();
                repeat ($urandom_range(20, 300)) @(posedge dp_clk);
            end
            set_epoch(!epoch_valid);
            if (epoch_valid)
                random_pulse();
        end
        if (!epoch_valid) begin
            set_epoch(1'b1);
            random_pulse();
        end
    endtask

    task automatic alignment_drops();
        int t;
        for (int i = 0; i < 20; i++) begin
            repeat ($urandom_range(100, 900)) @(posedge dp_clk);
            t = $urandom_range(3);
            set_aligned(t, 1'b0);
            repeat ($urandom_range(1, 30)) @(posedge dp_clk);
            set_aligned(t, 1'b1);
        end
    endtask

    // the reset comes while the epoch is invalid and keeps O0
    task automatic reset_in_traffic();
        repeat (600) @(posedge dp_clk);
        set_epoch(1'b0);
        device_reset(3);
        expect_read(1, 16'h1002, "marks", 0);
        repeat (1500) @(posedge dp_clk);
        set_epoch(1'b1);
    endtask

    // A mark on a coarse time tied to the dp cycle, 4 periods per 5 cycles
    function automatic bit [31:0] tied_coarse(input longint origin);
        return 32'(origin + (cycle * 4) / 5);
    endfunction

    // Directed cases run without gaps on an idle engine, with D still
    // unless they move it, and end in a valid epoch
    int  saved_gap;
    real saved_ppm;
    bit  saved_scramble;

    task automatic directed_start();
        saved_gap      = gap_percent;
        saved_ppm      = reference_ppm;
        saved_scramble = phase_scramble;
        gap_percent    = 0;
        reference_ppm  = 0.0;
        phase_scramble = 0;
        wait_idle();
    endtask

    task automatic directed_end();
        set_epoch(1'b1);
        gap_percent    = saved_gap;
        reference_ppm  = saved_ppm;
        phase_scramble = saved_scramble;
    endtask

    // After a retrain in holdover, the first mark loads O without filtering.
    // It waits behind the frames of the other three tiles, and its offset
    // must still match the stored one.
    task automatic retrain_in_holdover();
        longint    origin;
        reg [31:0] value;
        origin = 5000000;
        directed_start();

        set_aligned(0, 1'b0);
        repeat (4) @(posedge dp_clk);
        set_aligned(0, 1'b1);
        for (int n = 0; n < 24; n++) begin
            send_mark(0, {1'b0, epoch_tag}, tied_coarse(origin));
            repeat (125) @(posedge dp_clk);
        end
        set_epoch(1'b0);
        repeat (100) @(posedge dp_clk);

        set_aligned(0, 1'b0);
        repeat (10) @(posedge dp_clk);
        set_aligned(0, 1'b1);
        longest_mark_wait = 0;
        for (int t = 1; t < 4; t++)
            for (int k = 0; k < 2; k++) begin
                send_hit(t, sequence_number[t], {1'b0, epoch_tag}, tile_time[t]);
                sequence_number[t]++;
                tile_time[t] += 40;
            end
        repeat (6) @(posedge dp_clk);
        send_mark(0, {1'b1, epoch_tag}, tied_coarse(origin));
        wait_idle();

        cfg_read(0, 16'h1007, value);
        checks++;
        $display("retrain in holdover: mark waited %0d cycles, holdover offset %0d", longest_mark_wait,
                 $signed(value[27:0]));
        if (longest_mark_wait < 17)
            fail("the mark after the retrain did not wait behind other frames");
        if ($signed(value[27:0]) > 1 || $signed(value[27:0]) < -1)
            fail("holdover offset after a retrain in holdover");
        directed_end();
    endtask

    // Marks of one tile on a coarse time that drifts by ppm against the dp
    // cycle, every 125 cycles, with the holdover bit of an invalid epoch
    task automatic drifting_marks(input int t, input longint origin, input int ppm, input int count);
        for (int n = 0; n < count; n++) begin
            longint ticks;
            ticks = (cycle * 4) / 5;
            send_mark(t, {!epoch_valid, epoch_tag}, 32'(origin + ticks + (ticks * ppm) / 1000000));
            repeat (125) @(posedge dp_clk);
        end
    endtask

    // The holdover offset of tile t must follow its drift since the loss
    task automatic expect_drift(input int t, input int ppm, input longint loss, input string label,
                                input real bound = 1.5);
        reg [31:0] value;
        real       want, error;
        wait_idle();
        cfg_read(t, 16'h1007, value);
        want  = 0.8e-6 * real'(ppm) * real'(mark_stamp[t] - loss);
        error = real'($signed(value[27:0])) - want;
        checks++;
        $display("%s: holdover offset %0d, drift %.2f periods", label, $signed(value[27:0]), want);
        if (error > bound || error < -bound)
            fail($sformatf("%s: holdover offset off the drift", label));
    endtask

    // O0 of tile t as stored at the loss, against the O of its next mark
    // less its drift since the loss. A first mark that loads O0 again would
    // hide a wrong O0 from the offset, so this reads O0 before the mark.
    task automatic expect_base(input int t, input longint loss, input string label, input real bound = 1.5);
        reg [31:0] stored, loaded;
        real       want, error;
        wait_idle();
        cfg_read(t, 16'h1006, stored);
        follow_marks(4'(1 << t), 1);
        wait_idle();
        cfg_read(t, 16'h1005, loaded);
        want  = 0.8e-6 * real'(own_ppm[t]) * real'(mark_stamp[t] - loss);
        error = real'($signed(loaded - stored)) / 80.0 - want;
        checks++;
        $display("%s: O - O0 %.2f periods, drift %.2f periods", label, real'($signed(loaded - stored)) / 80.0,
                 want);
        if (error > bound || error < -bound)
            fail($sformatf("%s: O0 off the drift", label));
    endtask

    // A dp reset 20,000 cycles into a loss keeps L, O and O0, so the
    // offset of a drifting tile keeps following its drift.
    task automatic reset_in_holdover();
        longint loss;
        directed_start();
        set_aligned(1, 1'b0);
        set_aligned(1, 1'b1);
        drifting_marks(1, 7000000, 200, 24);
        set_epoch(1'b0);
        loss = cycle;
        drifting_marks(1, 7000000, 200, 160);
        device_reset(3);
        drifting_marks(1, 7000000, 200, 80);
        expect_drift(1, 200, loss, "reset in holdover");
        directed_end();
    endtask

    // A link reset empties the FIFO of tile 1 in the cycle after the engine
    // chose it for a mark in holdover, so the engine waits on the tile with
    // its ready flag up. The first mark after the realignment 16 us later is
    // read in the cycle in which it shows and must take the L of that cycle.
    task automatic reset_under_selection();
        longint loss, fresh_before;
        directed_start();
        set_aligned(1, 1'b0);
        set_aligned(1, 1'b1);
        drifting_marks(1, 11000000, 100, 24);
        set_epoch(1'b0);
        loss = cycle;
        drifting_marks(1, 11000000, 100, 40);

        fresh_before       = seen_fresh_read;
        clear_on_select[1] = 1'b1;
        drifting_marks(1, 11000000, 100, 1);
        checks++;
        if (clear_on_select[1])
            fail("tile 1 was not chosen for the mark to be cleared");
        clear_on_select[1] = 1'b0;
        set_aligned(1, 1'b0);
        repeat (2000) @(posedge dp_clk);
        set_aligned(1, 1'b1);
        drifting_marks(1, 11000000, 100, 8);

        expect_drift(1, 100, loss, "link reset under a selection");
        checks++;
        if (seen_fresh_read == fresh_before)
            fail("the mark after the link reset was not read in the cycle it showed");
        directed_end();
    endtask

    // Tile 2 sends no mark across two sync pulses, so the parity of its next
    // mark is the old one. Its count restarts after 99,990,000 periods and
    // again 1000 periods later, the epoch is lost 100 marks after that and
    // the tile does not drift.
    task automatic two_syncs_without_mark();
        longint sync, loss;
        directed_start();
        set_aligned(2, 1'b0);
        set_aligned(2, 1'b1);
        sync = cycle + 24 * 125 + 1250;
        for (int n = 0; n < 24; n++) begin
            send_mark(2, {!epoch_valid, epoch_tag}, 32'((cycle * 4) / 5 - (sync * 4) / 5 + 99990000));
            repeat (125) @(posedge dp_clk);
        end
        while (cycle < sync)
            @(posedge dp_clk);
        sync_pulse(1'b1, 99990000);
        sync = sync_cycle;
        repeat (1250) @(posedge dp_clk);
        sync_pulse(1'b1, (cycle * 4) / 5 - (sync * 4) / 5);
        sync = sync_cycle;
        loss = -1;
        for (int n = 0; n < 130; n++) begin
            if (n == 100) begin
                set_epoch(1'b0);
                loss = cycle;
            end
            send_mark(2, {!epoch_valid, epoch_tag}, 32'((cycle * 4) / 5 - (sync * 4) / 5));
            repeat (125) @(posedge dp_clk);
        end
        expect_drift(2, 0, loss, "two sync pulses without a mark");
        directed_end();
    endtask

    // Tile 1 drifts by 200 ppm for 500 us in holdover, then a sync pulse that
    // does not restore the epoch restarts its count in the next epoch. A hit
    // of the new epoch read before the tile's first mark of that epoch takes
    // no holdover offset, which the entry check compares.
    task automatic hit_before_first_mark();
        longint loss, sync;
        longint hits_before;
        directed_start();
        set_aligned(1, 1'b0);
        set_aligned(1, 1'b1);
        drifting_marks(1, 5000000, 0, 24);
        set_epoch(1'b0);
        loss = cycle;
        for (int n = 0; n < 500; n++) begin
            longint ticks;
            ticks = (cycle * 4) / 5;
            send_mark(1, {1'b1, epoch_tag}, 32'(5000000 + ticks + (((cycle - loss) * 4) / 5 * 200) / 1000000));
            repeat (125) @(posedge dp_clk);
        end
        wait_idle();
        hits_before = seen_new_epoch_hit;
        sync_pulse();
        sync = sync_cycle;
        repeat (250) @(posedge dp_clk);
        send_hit(1, sequence_number[1], {1'b0, epoch_tag}, 32'((cycle * 4) / 5 - (sync * 4) / 5));
        sequence_number[1]++;
        wait_idle();
        checks++;
        if (seen_new_epoch_hit == hits_before)
            fail("no hit of a new epoch was read in holdover");
        directed_end();
    endtask

    // Four tiles follow the reference with a mark every 1 us. A sync pulse
    // restarts their coarse counts from 46,330,724 in the next epoch, the
    // epoch is lost the given number of marks later, and the tiles then drift
    // by +200, -200, +100 and -100 ppm. O0 must follow the drift from the
    // loss, also when the loss comes before the first mark of the new epoch.
    task automatic sync_before_loss(input int after);
        longint sync, loss;
        int     ppm [4] = '{200, -200, 100, -100};
        directed_start();
        for (int t = 0; t < 4; t++) begin
            set_aligned(t, 1'b0);
            set_aligned(t, 1'b1);
        end

        sync = cycle + 24 * 125;
        loss = -1;
        for (int n = 0; n < 24 + after + 150; n++) begin
            if (n == 24)
                sync_pulse(1'b1, 46330724);
            if (n == 24 + after) begin
                set_epoch(1'b0);
                loss = cycle;
            end
            for (int t = 0; t < 4; t++) begin
                longint coarse;
                coarse = (cycle * 4) / 5 - (sync * 4) / 5 + (n < 24 ? 46330724 : 0);
                // rounded down, also for a tile that runs slow
                if (loss >= 0)
                    coarse += longint'($floor(real'(((cycle - loss) * 4) / 5) * 1.0e-6 * ppm[t]));
                send_mark(t, {!epoch_valid, epoch_tag}, 32'(coarse));
            end
            repeat (125) @(posedge dp_clk);
        end

        for (int t = 0; t < 4; t++)
            expect_drift(t, ppm[t], loss, $sformatf("sync %0d marks before a loss, tile %0d", after, t));
        directed_end();
    endtask

    // A tile that loses alignment 10 us before the epoch loss and
    // realigns 500 us after it takes O0 from its last O.
    task automatic retrain_across_loss();
        longint loss;
        directed_start();
        set_aligned(3, 1'b0);
        set_aligned(3, 1'b1);
        drifting_marks(3, 9000000, 100, 24);
        set_aligned(3, 1'b0);
        repeat (1250) @(posedge dp_clk);
        set_epoch(1'b0);
        loss = cycle;
        repeat (62500) @(posedge dp_clk);
        set_aligned(3, 1'b1);
        drifting_marks(3, 9000000, 100, 8);
        expect_drift(3, 100, loss, "retrain across a loss");
        directed_end();
    endtask

    // A dp reset in the cycle after an O write lets the job finish its O0
    // and offset writes. After a short reset its mark entry still follows,
    // after a long one it is dropped.
    task automatic reset_in_offset_job(input int cycles);
        bit done;
        done = 0;
        set_epoch(1'b0);
        holdover_tag = '{1, 1, 1, 1};
        fork
            traffic(40, 2, 0);
            while (!done) begin
                @(negedge dp_clk);
                if (dut.offset_commit && !dp_rst) begin
                    device_reset(cycles);
                    done = 1;
                end
            end
        join
        wait_idle();
        holdover_tag = '{0, 0, 0, 0};
        set_epoch(1'b1);
    endtask

    // Frames lost while a link retrains are counted at its next frame.
    task automatic retrain_lost_hits();
        longint lost_before;
        wait_idle();
        lost_before = lost[2];
        for (int k = 0; k < 3; k++) begin
            send_hit(2, sequence_number[2], {1'b0, epoch_tag}, tile_time[2]);
            sequence_number[2]++;
            tile_time[2] += 50;
        end
        wait_idle();
        set_aligned(2, 1'b0);
        repeat (40) @(posedge dp_clk);
        set_aligned(2, 1'b1);
        sequence_number[2] += 13;
        for (int k = 0; k < 2; k++) begin
            send_hit(2, sequence_number[2], {1'b0, epoch_tag}, tile_time[2]);
            sequence_number[2]++;
            tile_time[2] += 50;
        end
        wait_idle();
        expect_read(2, 16'h1003, "lost hits across a retrain", lost_before + 13);
    endtask

    // =========================================================================
    // Tiles on a moving reference
    // =========================================================================
    // Until the loss every tile counts reference periods from the last sync
    // pulse. From the loss each tile keeps the rate of the reference plus its
    // own ppm. A tile that changed its rate by as much as the reference
    // offset would bias the test, because the filter of O lags a steady
    // drift by 15 marks' worth, 0.3 periods at 200 ppm.
    function automatic longint follow_coarse(input int t);
        if (own_start[t] < 0)
            return count_origin + reference_ticks() - count_start;
        return count_origin - count_start +
               longint'($floor(own_time[t] + 0.8 * real'(cycle - own_start[t]) * (1.0 + 1.0e-6 * own_ppm[t])));
    endfunction

    task automatic follow_start(input longint origin);
        count_origin = origin;
        count_start  = reference_ticks();
        for (int t = 0; t < 4; t++) begin
            own_start[t] = -1;
            set_aligned(t, 1'b0);
            set_aligned(t, 1'b1);
        end
    endtask

    task automatic follow_loss(input int ppm [4], output longint loss, input bit at_once = 1'b0);
        if (!at_once)
            @(negedge dp_clk);
        epoch_valid = 1'b0;
        loss = cycle;
        for (int t = 0; t < 4; t++) begin
            own_time[t]  = reference_time();
            own_start[t] = cycle;
            own_ppm[t]   = int'(reference_ppm) + ppm[t];
        end
    endtask

    // a mark every 1 us from each aligned tile of the mask
    task automatic follow_marks(input bit [3:0] mask, input int count);
        for (int n = 0; n < count; n++) begin
            for (int t = 0; t < 4; t++)
                if (mask[t] && rx_aligned[t])
                    send_mark(t, {!epoch_valid, epoch_tag}, 32'(follow_coarse(t)));
            repeat (125) @(posedge dp_clk);
        end
    endtask

    // back-to-back hit frames, by default of tiles 1 to 3, which hold off
    // the captures
    task automatic busy_hits(input int count, input bit [3:0] mask = 4'b1110);
        for (int n = 0; n < count; n++)
            for (int t = 0; t < 4; t++)
                if (mask[t]) begin
                    send_hit(t, sequence_number[t], {!epoch_valid, epoch_tag}, tile_time[t]);
                    sequence_number[t]++;
                    tile_time[t] += 40;
                end
    endtask

    // The reference runs 200 ppm fast against dp_clk, so D moves by 6
    // periods while the link of tile 0 is down for 300 us before the loss.
    // Hit frames of the other tiles hold off the captures for about 800
    // cycles after the loss, in which D moves on. Tile 0 realigns 200 us
    // into the loss.
    task automatic down_before_loss();
        longint loss;
        int     ppm [4] = '{100, 0, 0, 0};
        directed_start();
        reference_ppm = 200.0;
        follow_start(3000000);
        follow_marks(4'b0001, 24);
        set_aligned(0, 1'b0);
        repeat (37200) @(posedge dp_clk);
        busy_hits(20);
        repeat (300) @(posedge dp_clk);
        follow_loss(ppm, loss);
        while (cycle - loss < 25000)
            @(posedge dp_clk);
        set_aligned(0, 1'b1);
        follow_marks(4'b0001, 8);
        expect_drift(0, own_ppm[0], loss, "link down 300 us before a loss");
        directed_end();
    endtask

    // Tile 2 is down across a sync pulse and the loss. The pulse carries N,
    // so the capture of tile 2 adds S of the new epoch to its P, and tile 2
    // keeps its drift from the loss when it realigns 300 us later.
    task automatic down_across_sync();
        longint loss;
        int     ppm [4] = '{100, -100, 50, 100};
        directed_start();
        reference_ppm = 200.0;
        follow_start(46330000);
        follow_marks(4'hF, 24);
        set_aligned(2, 1'b0);
        follow_marks(4'b1011, 8);
        sync_pulse();
        follow_marks(4'b1011, 24);
        follow_loss(ppm, loss);
        follow_marks(4'b1011, 300);
        set_aligned(2, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("link down across a sync pulse and a loss, tile %0d", t));
        directed_end();
    endtask

    // Tile 3 stays aligned but sends no mark across two sync pulses. Its O0
    // comes from its P and S at the loss and belongs to the current epoch,
    // so its first mark after the loss leaves O0 as it is.
    task automatic silent_across_syncs();
        longint loss;
        int     ppm [4] = '{100, -100, 50, 100};
        directed_start();
        reference_ppm = 200.0;
        follow_start(20000000);
        follow_marks(4'hF, 24);
        sync_pulse();
        follow_marks(4'b0111, 16);
        sync_pulse();
        follow_marks(4'b0111, 16);
        follow_loss(ppm, loss);
        follow_marks(4'b0111, 20);

        expect_base(3, loss, "silent across two sync pulses, tile 3 O0");
        checks++;
        if (base_epoch[3] != epoch_tag)
            fail("tile 3: O0 not of the current epoch");

        follow_marks(4'hF, 40);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("silent across two sync pulses, tile %0d", t));
        directed_end();
    endtask

    // Tile 1 marks only in holdover after a loss. The epoch returns with a
    // sync pulse and falls again 20 us later, before tile 1 sends another
    // mark. Its P from before the first loss is kept, so its O0 follows the
    // reference at the second loss and not the O of its last holdover mark.
    task automatic no_phase_since_loss();
        longint loss;
        int     ppm [4] = '{0, 50, 0, 0};
        directed_start();
        reference_ppm = 200.0;
        follow_start(9000000);
        follow_marks(4'b0010, 24);
        follow_loss(ppm, loss);
        follow_marks(4'b0010, 24);
        wait_idle();
        set_epoch(1'b1);
        sync_pulse();
        repeat (2500) @(posedge dp_clk);
        follow_loss(ppm, loss);
        wait_idle();
        expect_read(1, 16'h1006, "base from the kept P", base[1]);
        checks++;
        if (base[1] == offset[1] || base_epoch[1] != epoch_tag)
            fail("tile 1: O0 is not from P after a loss without marks since the return");
        expect_base(1, loss, "P kept since before a loss, tile 1 O0");
        follow_marks(4'b0010, 24);
        expect_drift(1, own_ppm[1], loss, "P kept since before a loss, tile 1");
        directed_end();
    endtask

    // Tiles 1 to 3 send hit frames back to back across a loss, so their
    // captures wait. The epoch returns meanwhile, tile 0 makes its capture
    // with its next mark and writes P again, and a sync pulse of unknown N
    // follows. Tile 0's marks of the new epoch must not give S while the
    // other captures are owed, so a loss after them takes S of the epoch
    // before. Its first mark after the next return gives S.
    task automatic sum_while_captures_owed();
        longint loss, blocked_before, taken_before;
        int     ppm [4] = '{0, 0, 0, 0};
        directed_start();
        reference_ppm = 200.0;
        follow_start(12000000);
        follow_marks(4'hF, 24);
        blocked_before = seen_take_blocked;
        busy_hits(40);
        repeat (100) @(posedge dp_clk);
        follow_loss(ppm, loss);
        repeat (100) @(posedge dp_clk);
        set_epoch(1'b1);
        for (int t = 0; t < 4; t++)
            own_start[t] = -1;
        follow_marks(4'b0001, 2);
        sync_pulse(1'b0);
        follow_marks(4'b0001, 2);
        checks++;
        if (seen_take_blocked == blocked_before || !settling)
            fail("S was not held off by owed captures");
        wait_idle();
        check_registers("S held off by owed captures");

        // a loss while S is still unknown takes S of the epoch before
        follow_loss(ppm, loss);
        wait_idle();
        check_registers("loss with S held off");
        set_epoch(1'b1);
        for (int t = 0; t < 4; t++)
            own_start[t] = -1;
        taken_before = seen_sum_taken;
        follow_marks(4'b0001, 1);
        wait_idle();
        checks++;
        if (seen_sum_taken != taken_before + 1 || !sum_now_known)
            fail("S not taken after the owed captures");
        directed_end();
    endtask

    // Tile 2 goes down before a sync pulse of known N, and the epoch is lost
    // 8 us after the pulse with no mark of any tile in between.
    task automatic down_pulse_loss();
        longint loss;
        int     ppm [4] = '{100, -100, 50, -50};
        directed_start();
        reference_ppm = 200.0;
        follow_start(30000000);
        follow_marks(4'hF, 24);
        set_aligned(2, 1'b0);
        follow_marks(4'b1011, 8);
        sync_pulse();
        repeat (1000) @(posedge dp_clk);
        follow_loss(ppm, loss);
        follow_marks(4'b1011, 300);
        set_aligned(2, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("down across a pulse without marks, tile %0d", t));
        directed_end();
    endtask

    // Two sync pulses pass 16 us apart after the last marks of every tile,
    // tile 1 goes down between them, and the epoch is lost 8 us after the
    // second.
    task automatic two_pulses_before_loss();
        longint loss;
        int     ppm [4] = '{-100, 100, -50, 50};
        directed_start();
        reference_ppm = 200.0;
        follow_start(40000000);
        follow_marks(4'hF, 24);
        repeat (500) @(posedge dp_clk);
        sync_pulse();
        repeat (1000) @(posedge dp_clk);
        set_aligned(1, 1'b0);
        repeat (1000) @(posedge dp_clk);
        sync_pulse();
        repeat (1000) @(posedge dp_clk);
        follow_loss(ppm, loss);
        expect_base(0, loss, "two pulses between the last mark and a loss, tile 0 O0");
        follow_marks(4'b1101, 300);
        set_aligned(1, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("two pulses between the last mark and a loss, tile %0d", t));
        directed_end();
    endtask

    // The epoch is lost soon after a sync pulse of known N, before any mark
    // of the new epoch. A loss in the cycle after the pulse takes S of the
    // epoch before, and the first marks of the new epoch load O0 again. A
    // later loss takes S of the new epoch.
    task automatic loss_after_pulse(input int delay);
        longint loss;
        bit     at_once;
        int     ppm [4] = '{200, -100, 100, -200};
        at_once = delay == 0;
        directed_start();
        reference_ppm = 200.0;
        follow_start(35000000);
        follow_marks(4'hF, 24);
        repeat (100) @(posedge dp_clk);
        sync_pulse();
        repeat (delay) @(posedge dp_clk);
        if (delay != 0)
            @(negedge dp_clk);
        follow_loss(ppm, loss, 1'b1);
        wait_idle();
        for (int t = 0; t < 4; t++) begin
            checks++;
            if (base_epoch[t] != (at_once ? epoch_tag - 7'd1 : epoch_tag))
                fail($sformatf("tile %0d: O0 of epoch %0d after a loss %0d cycles after a pulse", t,
                               base_epoch[t], delay));
        end
        follow_marks(4'hF, 150);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("loss %0d cycles after a pulse, tile %0d", delay, t));
        directed_end();
    endtask

    // A sync pulse of unknown N. The first mark of the new epoch, from tile
    // 0, gives S, and the other tiles store P with it. Tile 3 is down from
    // before the pulse to after the loss, so its O0 rests on the S taken
    // from one unfiltered mark, which can add a period.
    task automatic unknown_pulse(input bit seen);
        longint loss, taken_before, ahead_before;
        string  label;
        int     ppm [4] = '{50, -50, 100, -100};
        label = seen ? "S from a mark" : "S from a mark ahead";
        directed_start();
        reference_ppm = 200.0;
        follow_start(50000000);
        follow_marks(4'hF, 24);
        set_aligned(3, 1'b0);
        follow_marks(4'b0111, 4);
        taken_before = seen_sum_taken;
        ahead_before = seen_mark_ahead;
        sync_pulse(1'b0, -1, seen);
        follow_marks(4'b0001, 1);
        follow_marks(4'b0110, 1);
        follow_marks(4'b0111, 24);
        checks++;
        if (seen_sum_taken != taken_before + 1 || seen_mark_ahead != ahead_before + !seen)
            fail($sformatf("pulse of unknown N: S taken %0d times, marks ahead %0d", seen_sum_taken - taken_before,
                           seen_mark_ahead - ahead_before));
        follow_loss(ppm, loss);
        follow_marks(4'b0111, 300);
        set_aligned(3, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("%s, tile %0d", label, t), (t == 3) ? 2.0 : 1.5);
        directed_end();
    endtask

    // A sync pulse of unknown N and a loss 40 cycles later, before any mark
    // of the new epoch. O0 takes S of the epoch before and belongs to it, so
    // the first mark of every tile in the new epoch loads O0 again, for tile
    // 1 after its realignment. Offsets follow the drift from that mark.
    task automatic unknown_pulse_loss();
        longint loss;
        longint first [4];
        int     ppm [4] = '{-50, 100, 50, -100};
        directed_start();
        reference_ppm = 200.0;
        follow_start(60000000);
        follow_marks(4'hF, 24);
        set_aligned(1, 1'b0);
        follow_marks(4'b1101, 4);
        sync_pulse(1'b0);
        repeat (40) @(posedge dp_clk);
        follow_loss(ppm, loss);
        wait_idle();
        for (int t = 0; t < 4; t++) begin
            checks++;
            if (base_epoch[t] != epoch_tag - 7'd1)
                fail($sformatf("tile %0d: O0 not of the epoch before an unknown pulse", t));
        end
        follow_marks(4'b1101, 100);
        set_aligned(1, 1'b1);
        follow_marks(4'b0010, 1);
        wait_idle();
        for (int t = 0; t < 4; t++) begin
            first[t] = mark_stamp[t];
            checks++;
            if (base_epoch[t] != epoch_tag)
                fail($sformatf("tile %0d: O0 not loaded by its first mark of the new epoch", t));
        end
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], (t == 1) ? first[t] : loss,
                         $sformatf("loss before S of an unknown pulse, tile %0d", t));
        directed_end();
    endtask

    // Tile 2's last mark of the old epoch waits at the head of its link FIFO
    // behind hit frames of the other tiles while a sync pulse passes, so it
    // is read after the pulse and stores P with S of the epoch before. Tile 2
    // then goes down and takes O0 from that P at the loss.
    task automatic old_mark_after_pulse();
        longint loss, previous_before;
        int     ppm [4] = '{100, 50, -100, -50};
        directed_start();
        reference_ppm = 200.0;
        follow_start(70000000);
        follow_marks(4'hF, 24);
        previous_before = seen_previous_phase;
        busy_hits(10, 4'b1011);
        repeat (20) @(posedge dp_clk);
        send_mark(2, {1'b0, epoch_tag}, 32'(follow_coarse(2)));
        while (!(fifo_valid[2] && fifo_data[36 * 2 + 35]))
            @(negedge dp_clk);
        sync_pulse(1'b1, -1, 1'b1, 1'b1);
        wait_idle();
        checks++;
        if (seen_previous_phase != previous_before + 1)
            fail("the mark of the old epoch read after the pulse stored no P");
        set_aligned(2, 1'b0);
        follow_marks(4'b1011, 24);
        follow_loss(ppm, loss);
        follow_marks(4'b1011, 300);
        set_aligned(2, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("old mark read after a pulse, tile %0d", t));
        directed_end();
    endtask

    // Tile 1 goes down before a loss, the epoch returns with a sync pulse of
    // known N and is lost again 100 us later, and tile 1 realigns only in the
    // second loss. Its O0 at the second loss comes from the P it stored
    // before the first.
    task automatic phase_across_losses();
        longint loss;
        int     ppm [4] = '{-100, 100, 50, -50};
        directed_start();
        reference_ppm = 200.0;
        follow_start(80000000);
        follow_marks(4'hF, 24);
        set_aligned(1, 1'b0);
        follow_marks(4'b1101, 8);
        follow_loss(ppm, loss);
        follow_marks(4'b1101, 100);
        set_epoch(1'b1);
        sync_pulse();
        follow_marks(4'b1101, 100);
        follow_loss(ppm, loss);
        follow_marks(4'b1101, 300);
        set_aligned(1, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("P kept across a loss and a return, tile %0d", t));
        directed_end();
    endtask

    // Tile 0 goes down, a dp reset of 20 cycles passes with a sync pulse in
    // it while the epoch stays valid, and the epoch is lost 50 us later.
    // Tile 0 takes O0 from the P it stored before the reset.
    task automatic reset_keeps_phase();
        longint loss, in_reset;
        int     ppm [4] = '{100, -100, 100, -100};
        directed_start();
        reference_ppm = 200.0;
        follow_start(90000000);
        follow_marks(4'hF, 24);
        set_aligned(0, 1'b0);
        follow_marks(4'b1110, 8);
        in_reset = seen_pulse_in_reset;
        fork
            device_reset(20);
            begin
                repeat (6) @(posedge dp_clk);
                sync_pulse();
            end
        join
        checks++;
        if (seen_pulse_in_reset != in_reset + 1)
            fail("the sync pulse did not come during the dp reset");
        follow_marks(4'b1110, 50);
        follow_loss(ppm, loss);
        follow_marks(4'b1110, 300);
        set_aligned(0, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("dp reset with a pulse before a loss, tile %0d", t));
        directed_end();
    endtask

    // The group acts on a sync pulse in the cycle before step 1 of tile 0's
    // last mark of the old epoch, which then stores no P. Tile 0 goes down
    // and takes O0 from the P of its mark before.
    task automatic pulse_before_step();
        longint loss, earlier;
        int     ppm [4] = '{100, -50, 50, -100};
        directed_start();
        reference_ppm = 200.0;
        follow_start(25000000);
        follow_marks(4'hF, 24);
        earlier = seen_pulse_before_step;
        send_mark(0, {1'b0, epoch_tag}, 32'(follow_coarse(0)));
        while (!(dut.word_valid && dut.word_mark && dut.word_number == 4'd0))
            @(negedge dp_clk);
        sync_pulse(1'b1, -1, 1'b1, 1'b1);
        wait_idle();
        checks++;
        if (seen_pulse_before_step != earlier + 1)
            fail("the sync pulse did not come in the cycle before step 1");
        set_aligned(0, 1'b0);
        follow_marks(4'b1110, 24);
        follow_loss(ppm, loss);
        follow_marks(4'b1110, 100);
        set_aligned(0, 1'b1);
        follow_marks(4'hF, 8);
        for (int t = 0; t < 4; t++)
            expect_drift(t, own_ppm[t], loss, $sformatf("pulse before step 1, tile %0d", t));
        directed_end();
    endtask

    // Tile 2's last mark of the old epoch is read after a pulse of unknown
    // N and would store P with S of the epoch before, but a second pulse,
    // which clears every P, comes during its job. Tile 2 then goes down, so
    // at the loss it has no P and takes O0 = O.
    task automatic restart_in_old_mark();
        longint loss, stopped_before;
        int     ppm [4] = '{0, 0, 0, 0};
        directed_start();
        reference_ppm = 200.0;
        follow_start(45000000);
        follow_marks(4'hF, 24);
        stopped_before = seen_job_stopped;
        busy_hits(10, 4'b1011);
        repeat (20) @(posedge dp_clk);
        send_mark(2, {1'b0, epoch_tag}, 32'(follow_coarse(2)));
        while (!(fifo_valid[2] && fifo_data[36 * 2 + 35]))
            @(negedge dp_clk);
        sync_pulse(1'b0, -1, 1'b1, 1'b1);
        while (!(dut.sequencer == dut.SEQ_READ_O && dut.job_tile == 2'd2))
            @(negedge dp_clk);
        sync_pulse(1'b1, -1, 1'b1, 1'b1);
        wait_idle();
        checks++;
        if (seen_job_stopped != stopped_before + 1 || phase_known[2])
            fail("the P write of the old mark was not stopped by the second pulse");
        set_aligned(2, 1'b0);
        follow_marks(4'b1011, 24);
        follow_loss(ppm, loss);
        wait_idle();
        check_registers("pulse in the job of an old mark");
        set_aligned(2, 1'b1);
        directed_end();
    endtask

    // The group acts on a pulse that clears every P in the cycle in which a
    // capture reads P. The capture was decided on P, so O0 must be
    // P + 16 D_loss + S_loss.
    task automatic restart_in_capture();
        longint loss;
        int     ppm [4] = '{0, 0, 0, 0};
        directed_start();
        reference_ppm = 200.0;
        follow_start(15000000);
        follow_marks(4'hF, 24);
        sync_pulse(1'b0);
        busy_hits(20);
        repeat (100) @(posedge dp_clk);
        follow_loss(ppm, loss);
        while (!(dut.sequencer == dut.SEQ_IDLE && dut.capture_start))
            @(negedge dp_clk);
        sync_pulse(1'b1, -1, 1'b1, 1'b1);
        wait_idle();
        check_registers("pulse in a capture read");
        directed_end();
    endtask

    // Marks only, for the given time, with every tile in holdover after the
    // first 100 us. Tiles drift by +50, -50, +100 and -100 ppm. The coarse
    // start of each tile is set so that O passes bit 31 on tile 0 and zero
    // on tile 1, and the coarse times pass 2^32 (tile 0), 2^27 and 2^28
    // (tile 1).
    task automatic long_holdover(input int milliseconds);
        longint origin [4];
        longint start, marks, wraps;
        bit     reset_done;
        longint goal_coarse [4] = '{64'd4194967296, 64'd74217728, 64'd1000, 64'd90000000};
        longint goal_step   [4] = '{64'd134197728, 64'd20000, 64'd50000000, 64'd200000000};
        real    ppm         [4] = '{50.0, -50.0, 100.0, -100.0};
        gap_percent    = 0;
        holdover_check = 1;
        start          = cycle + 2;
        for (int t = 0; t < 4; t++) begin
            longint shift;
            tile_ppm[t] = ppm[t];
            // 5 origin = goal_step + 4 start, modulo 2^28
            shift     = ((goal_step[t] + 4 * start - 5 * goal_coarse[t]) % (64'd1 << 28) + (64'd1 << 28)) %
                        (64'd1 << 28);
            origin[t] = goal_coarse[t] + (shift + 4) / 5;
        end
        marks      = 0;
        wraps      = 0;
        reset_done = 0;
        while (cycle - start < longint'(milliseconds) * 125000) begin
            longint elapsed;
            elapsed = cycle - start;
            if (loss_cycle < 0 && elapsed >= 12500) begin
                set_epoch(1'b0);
                loss_cycle  = cycle;
            end

            // tile 2 retrains from 10 us before the loss to 500 us after it
            if (rx_aligned[2] && elapsed >= 11250 && elapsed < 75000)
                set_aligned(2, 1'b0);
            if (!rx_aligned[2] && elapsed >= 75000)
                set_aligned(2, 1'b1);

            // dp reset 10 ms into the loss
            if (!reset_done && loss_cycle >= 0 && cycle - loss_cycle >= 1250000) begin
                device_reset(3);
                reset_done = 1;
            end

            for (int t = 0; t < 4; t++) begin
                longint coarse;
                coarse = origin[t] + longint'($floor(real'(elapsed) * 0.8 * (1.0 + 1.0e-6 * ppm[t])));
                if (rx_aligned[t]) begin
                    send_mark(t, {!epoch_valid, epoch_tag}, 32'(coarse));
                    marks++;
                end
            end
            repeat (125) begin
                @(posedge dp_clk);
                if (dut.local_time == 26'd0)
                    wraps++;
            end
            if (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() > 64)
                fail("mark entries not written");
        end
        wait_idle();
        checks++;
        $display("holdover: %0d marks in %0d ms, %0d offset checks, worst error %.3f periods",
                 marks, milliseconds, drift_checks, worst_drift_error);
        $display("holdover: local time wraps %0d, O sign changes %0d %0d %0d %0d, dp reset %0d", wraps,
                 offset_turns[0], offset_turns[1], offset_turns[2], offset_turns[3], reset_done);
        if (wraps < 3 || offset_turns[0] == 0 || offset_turns[1] == 0 || !reset_done ||
            drift_checks < longint'(milliseconds) * 3000)
            fail("the holdover run did not reach every wrap");
    endtask

    // An epoch loss in the cycle that writes a new O must store the old O.
    // That O only counts for a tile without P, because O0 from P does not
    // depend on the O write. Two pulses without S in between clear every P,
    // and a third of unknown N keeps the marks from storing P again.
    task automatic loss_in_offset_write();
        bit lost_epoch;
        lost_epoch = 0;
        wait_idle();
        sync_pulse(1'b0);
        sync_pulse();
        sync_pulse(1'b0);
        fork
            traffic(40, 2, 0);
            while (!lost_epoch) begin
                @(negedge dp_clk);
                if (dut.sequencer == dut.SEQ_WRITE_O && dut.job_offset && !dut.job_pending) begin
                    checks++;
                    if (phase_known[dut.job_tile])
                        fail("the epoch loss in an O write met a tile with P");
                    epoch_valid = 1'b0;
                    lost_epoch  = 1;
                end
            end
        join
        wait_idle();
    endtask

    task automatic phase_epoch_loss();
        fork
            traffic(frames, 3, 0);
            epoch_loss();
        join
    endtask

    task automatic phase_random_losses();
        fork
            traffic(frames, 2, 10);
            epoch_toggles();
            alignment_drops();
        join
    endtask

    task automatic phase_reset();
        fork
            traffic(40, 4, 5);
            reset_in_traffic();
        join
    endtask

    // =========================================================================
    // Scenario
    // =========================================================================
    longint hits_before_block;

    string trace_name;

    initial begin
        int first_cycle, first_words;
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($value$plusargs("frames=%d", frames))
            ;
        if ($value$plusargs("holdover_ms=%d", holdover_ms))
            ;
        if ($value$plusargs("trace=%s", trace_name))
            trace_file = $fopen(trace_name, "w");
        void'($urandom(seed));
        $display("correct_group test, tiles %0d to %0d, seed %0d", FIRST_TILE, FIRST_TILE + 3, seed);
        for (int t = 0; t < 4; t++) begin
            tile_time[t]       = 32'd1000 + 32'(t * 7);
            sequence_number[t] = 16'(t * 1000);
        end
        repeat (5) @(posedge dp_clk);
        dp_rst = 1'b0;

        // first cycle after reset: counters read zero
        expect_read(0, 16'h1001, "hits", 0);
        expect_read(3, 16'h1004, "stalls", 0);

        if (holdover_ms != 0) begin
            long_holdover(holdover_ms);
            finish_run();
        end

        // throughput: back-to-back hit frames on all four tiles
        traffic(48, 0, 0);
        @(posedge dp_clk);
        first_cycle = int'(cycle);
        first_words = words_seen;
        wait_idle();
        begin
            real per_frame;
            per_frame = real'(int'(cycle) - first_cycle - 60) / (real'(words_seen - first_words) / 4.0);
            $display("throughput %.2f dp cycles per hit frame", per_frame);
            checks++;
            if (per_frame > 20.0)
                fail("slower than 20 cycles per frame");
        end
        check_registers("throughput");

        // D moves from here on, and jumps while the epoch is invalid
        reference_ppm  = real'($urandom_range(4000)) - 2000.0;
        phase_scramble = 1;

        // an epoch loss before the first mark, so O0 comes from it
        set_epoch(1'b0);
        traffic(12, 2, 0);
        wait_idle();
        check_registers("first marks in a loss");
        set_epoch(1'b1);

        // gaps, marks, sequence gaps, one tile back-pressured, gain reads
        gap_percent      = 15;
        capacity[1]      = 5;
        drain_percent[1] = 1;
        gain_probe       = 1;
        state_probe      = 1;
        traffic(frames, 6, 20);
        wait_idle();
        capacity[1]      = 128;
        drain_percent[1] = 100;
        gain_probe       = 0;
        state_probe      = 0;
        check_registers("back-pressure");

        // a tile without room leaves the other three running
        hits_before_block = hits[2];
        capacity[2] = 2;
        traffic(20, 4, 0);
        begin
            int waited;
            waited = 0;
            while (waited < 20000 && (words[0].size() + words[1].size() + words[3].size() != 0 ||
                                      fifo_valid[0] || fifo_valid[1] || fifo_valid[3] ||
                                      expected[0].size() + expected[1].size() + expected[3].size() != 0)) begin
                @(posedge dp_clk);
                waited++;
            end
            checks++;
            if (waited >= 20000 || words[2].size() == 0 || hits[2] != hits_before_block)
                fail("a tile without room held up the others");
        end
        capacity[2] = 128;
        wait_idle();
        check_registers("blocked tile");

        // the first sync pulse of the run, of unknown N as after configuration
        unknown_pulse(1'b1);
        check_registers("first sync pulse");

        // epoch loss with tiles in holdover, drifting, and marks
        phase_epoch_loss();
        wait_idle();
        check_registers("epoch loss");

        // a loss while only hits flow leaves O0 to be stored when idle
        fork
            traffic(30, 0, 0);
            begin
                repeat (200) @(posedge dp_clk);
                set_epoch(1'b0);
            end
        join
        wait_idle();
        check_registers("loss without marks");
        set_epoch(1'b1);

        loss_in_offset_write();
        check_registers("loss in an O write");
        set_epoch(1'b1);

        // repeated epoch losses and alignment losses at random cycles
        holdover_tag = '{1, 1, 0, 1};
        phase_random_losses();
        holdover_tag = '{0, 0, 0, 0};
        wait_idle();
        check_registers("random losses");

        // retrains: a mark queued behind other tiles in holdover, lost frames
        retrain_in_holdover();
        retrain_lost_hits();
        retrain_across_loss();
        check_registers("retrains");

        // a dp reset in holdover
        reset_in_holdover();
        check_registers("reset in holdover");
        reset_in_offset_job(3);
        reset_in_offset_job(12);
        check_registers("reset in an offset job");

        // a link reset under a selected tile, a loss soon after a sync pulse
        reset_under_selection();
        sync_before_loss(54);
        sync_before_loss(0);
        two_syncs_without_mark();
        hit_before_first_mark();
        check_registers("link reset and sync");

        // tiles on a moving reference
        down_before_loss();
        down_across_sync();
        silent_across_syncs();
        no_phase_since_loss();
        sum_while_captures_owed();
        check_registers("moving reference");

        // sync pulses and losses on a moving reference
        down_pulse_loss();
        two_pulses_before_loss();
        loss_after_pulse(0);
        loss_after_pulse(60);
        unknown_pulse_loss();
        unknown_pulse(1'b0);
        old_mark_after_pulse();
        phase_across_losses();
        reset_keeps_phase();
        pulse_before_step();
        restart_in_old_mark();
        restart_in_capture();
        check_registers("sync pulses");

        // table writes take effect
        for (int t = 0; t < 4; t++)
            for (int i = 0; i < 16; i++) begin
                bit [17:0] v;
                int        fine;
                fine = $urandom_range(127);
                v = 18'($urandom_range(262143));
                cfg_write(t, 16'(i * 128 + fine), {14'h3FFF, v});
                tdc[t * 2048 + i * 128 + fine] = v;
                v = 18'($urandom_range(262143));
                cfg_write(t, 16'h0800 + 16'(i), {14'h3FFF, v});
                gain[t * 16 + i] = v;
            end
        expect_read(2, 16'h0805, "gain5", gain[2 * 16 + 5]);
        expect_read(2, 16'h0005, "tdc", 0);
        traffic(60, 5, 0);
        wait_idle();

        // counters clear on a write
        for (int t = 0; t < 4; t++) begin
            cfg_write(t, 16'h1001, 0);
            cfg_write(t, 16'h1003, 32'hFFFF_FFFF);
            hits[t] = 0;
            lost[t] = 0;
        end
        check_registers("clear");

        // reset in mid-traffic, then an access in the first cycle after it
        phase_reset();
        wait_idle();
        traffic(40, 4, 5);
        wait_idle();
        check_registers("reset");

        coverage_report();
        finish_run();
    end

    task automatic finish_run();
        if (trace_file != 0)
            $fclose(trace_file);
        $display("correct_group: %0d checks, %0d words, %0d failed", checks, words_seen, errors);
        if (errors != 0) begin
            $display("FAIL seed %0d", seed);
            $fatal(1, "correct_group test failed");
        end
        $display("PASS seed %0d", seed);
        $finish;
    endtask

    initial begin
        #1ns;
        #50ms;
        repeat (holdover_ms) #1ms;
        $display("FAIL time-out");
        $fatal(1, "correct_group test timed out");
    end

endmodule
