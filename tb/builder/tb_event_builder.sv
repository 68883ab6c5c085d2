// -----------------------------------------------------------------------------
// tb_event_builder.sv  Random tile streams against a merge and window reference
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_event_builder;

    localparam int TILES = 16;
    localparam int MARK_INTERVAL = 100;
    localparam int CRC_GAP = 570;
    localparam int ENGINE_WAIT = 54;
    localparam int LATE_DELAY = 1200;

    // =========================================================================
    // Clock, reset and DUT
    // =========================================================================

    bit clk = 1'b0;
    always #4 clk = ~clk;

    // The unit takes each group's reset a cycle ahead as well, so the
    // scenario drives rst_next and rst follows it
    logic           rst_next = 1'b1;
    logic           rst = 1'b1;
    logic           cfg_wr = 1'b0;
    logic           cfg_rd = 1'b0;
    logic [23:0]    cfg_addr = '0;
    logic [31:0]    cfg_wdata = '0;
    wire  [31:0]    cfg_rdata;
    logic [15:0]    rx_aligned = '1;
    logic           epoch_valid = 1'b1;
    logic [15:0]    hit_wr = '0;
    logic [1727:0]  hit_wdata = '0;
    wire  [15:0]    hit_room;
    wire  [3:0]     key_valid;
    wire  [103:0]   key_beat;
    logic [3:0]     key_ready = '0;
    wire            head_valid;
    wire  [114:0]   head_data;
    logic           head_ready = 1'b0;

    event_builder dut (
        .clk        (clk),
        .rst        (rst),
        .room_rst_next ({4{rst_next}}),
        .cfg_wr     (cfg_wr),
        .cfg_rd     (cfg_rd),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata),
        .rx_aligned (rx_aligned),
        .epoch_valid(epoch_valid),
        .hit_wr     (hit_wr),
        .hit_wdata  (hit_wdata),
        .hit_room   (hit_room),
        .key_valid  (key_valid),
        .key_beat   (key_beat),
        .key_ready  (key_ready),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_ready (head_ready)
    );

    always @(posedge clk) rst <= rst_next;

    // Returns in the cycle in which rst takes the value
    task automatic set_reset(input logic value);
        rst_next <= value;
        @(posedge clk);
    endtask

    // =========================================================================
    // Settings and scenario
    // =========================================================================

    int unsigned    seed = 1;
    string          scenario = "normal";
    int             events = 400;
    int             window = 4;
    int             guard = 8;
    int             silence_limit = 800;
    int             mean_gap = 50;
    bit             immediate = 1'b0;
    int             mask_mode = 0;
    int             ready_percent = 70;
    longint         cycle = 0;
    int             errors = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("ERROR %0d: %s", cycle, text);
    endtask

    // Verdicts of the whole run are printed past the message limit
    task automatic fail_run(input string text);
        errors++;
        $display("ERROR %0d: %s", cycle, text);
    endtask

    // =========================================================================
    // Tile streams
    // =========================================================================

    typedef struct packed {
        logic           mark;
        logic [63:0]    ready_at;
        logic [431:0]   words;
    } entry_t;

    entry_t         pending [TILES][$];
    entry_t         written [TILES][$];
    longint         written_cycle [TILES][$];
    bit             written_timed [TILES][$];
    bit             timed_mark_written [TILES];
    int             hits_written [TILES];
    int             hits_released [TILES];
    int             expect_episodes [TILES];
    logic [27:0]    base_time;
    int             crc_tile = -1;
    int             crc_from = 0;

    // Epoch return: every tile moves from holdover times near 2^27 + 50,000
    // to timed times from 2^27, each at its own offset within 200 periods
    int             return_offset = -1;
    int             return_at [TILES];
    int             switch_index [TILES];
    logic [27:0]    timed_base = 28'h8000000;

    function automatic logic [27:0] stream_time(int tile, int offset);
        if (return_offset < 0 || offset < return_at[tile])
            return base_time + 28'(offset);
        if (switch_index[tile] < 0)
            switch_index[tile] = pending[tile].size();
        return timed_base + 28'(offset - return_offset);
    endfunction

    function automatic logic [27:0] entry_time(entry_t e);
        return e.words[431-6 -: 28];
    endfunction

    function automatic entry_t make_mark(int tile, logic [27:0] mt, longint ready_at);
        entry_t e;
        e.mark = 1'b1;
        e.ready_at = ready_at;
        e.words = '0;
        e.words[431] = 1'b1;
        e.words[430] = ($urandom_range(0, 9) == 0);
        e.words[429:426] = tile[3:0];
        e.words[425:398] = mt;
        return e;
    endfunction

    function automatic entry_t make_hit(int tile, logic [27:0] mt, longint ready_at);
        entry_t      e;
        logic [15:0] mask;
        logic [107:0] w0, w1, w2, w3;
        logic [17:0] stamp;
        int          kind;
        kind = (mask_mode == 1) ? 0 : (mask_mode == 2) ? 19 : $urandom_range(0, 19);
        mask = (kind < 14) ? 16'hFFFF : (kind < 18) ? 16'($urandom) : (kind < 19) ? 16'h8000 >> $urandom_range(0, 15) : 16'h0000;
        w0 = '0; w1 = '0; w2 = '0; w3 = '0;
        w0[106] = ($urandom_range(0, 19) == 0);
        w0[105:102] = tile[3:0];
        w0[101:74] = mt;
        w0[73:58] = mask;
        w0[57:38] = 20'($urandom);
        w0[37:14] = 24'($urandom);
        w1[107:84] = 24'($urandom);
        for (int i = 0; i < 16; i++) begin
            stamp = ($urandom_range(0, 7) == 0) ? 18'($urandom) : 18'(1024 + $urandom_range(0, 3000));
            if (!mask[i])
                stamp = '0;
            if (i < 4)
                w1[83 - 18*i -: 18] = stamp;
            else if (i < 10)
                w2[107 - 18*(i-4) -: 18] = stamp;
            else
                w3[107 - 18*(i-10) -: 18] = stamp;
        end
        e.mark = 1'b0;
        e.ready_at = ready_at;
        e.words = {w0, w1, w2, w3};
        return e;
    endfunction

    // Hit times per tile, then marks wherever a tile idles for a mark interval
    int             tile_times [TILES][$];
    int             latency [TILES];

    function automatic longint ready_cycle(int tile, int offset, bit mark, longint start_cycle);
        if (immediate)
            return start_cycle;
        return start_cycle + (longint'(offset) * 5) / 4 + latency[tile] + (mark ? 8 : 110);
    endfunction

    task automatic generate_streams(longint start_cycle, int silence_tile, int silence_from, int silence_to,
                                    int late_tile, int late_from, int late_to);
        int          now;
        int          count;
        int          corner;
        int          row, column, tile;
        int          last;
        int          end_offset;
        entry_t      e;
        longint      ready, previous;

        for (int t = 0; t < TILES; t++) begin
            tile_times[t].delete();
            pending[t].delete();
            latency[t] = $urandom_range(0, 60);
        end

        // Clustered events and single dark hits
        now = 1000;
        for (int n = 0; n < events; n++) begin
            now += 1 + $urandom_range(0, 2 * mean_gap);
            if ($urandom_range(0, 9) == 0) begin
                tile_times[$urandom_range(0, 15)].push_back(now);
                continue;
            end
            corner = $urandom_range(0, 8);
            row = corner / 3;
            column = corner % 3;
            count = $urandom_range(0, 19);
            for (int k = 0; k < 4; k++) begin
                tile = (row + k / 2) * 4 + column + k % 2;
                if (count == 0 && k > 0)
                    continue;
                tile_times[tile].push_back(now + $urandom_range(0, 2));
                if (count == 1)
                    tile_times[tile].push_back(now + $urandom_range(2, 7));
            end
            if (count == 2)
                for (int t = 0; t < TILES; t++)
                    tile_times[t].push_back(now + 1);
        end
        end_offset = now + 600;

        // Last good frame before the gap, and the frame after it
        if (crc_tile >= 0) begin
            tile_times[crc_tile].push_back(crc_from);
            tile_times[crc_tile].push_back(crc_from + CRC_GAP);
        end

        for (int t = 0; t < TILES; t++) begin
            tile_times[t].sort();
            last = 0;
            previous = 0;
            switch_index[t] = -1;
            if (return_offset >= 0)
                return_at[t] = return_offset + $urandom_range(0, 200);
            pending[t].push_back(make_mark(t, stream_time(t, 0), ready_cycle(t, 0, 1, start_cycle)));
            foreach (tile_times[t][i]) begin
                int hit_offset = tile_times[t][i];
                if (t == silence_tile && hit_offset >= silence_from && hit_offset < silence_to)
                    continue;
                if (t == crc_tile && hit_offset > crc_from && hit_offset < crc_from + CRC_GAP)
                    continue;
                for (int m = last + MARK_INTERVAL; m < hit_offset; m += MARK_INTERVAL) begin
                    if (t == silence_tile && m >= silence_from && m < silence_to)
                        continue;
                    if (t == crc_tile && m > crc_from && m < crc_from + CRC_GAP)
                        continue;
                    ready = ready_cycle(t, m, 1, start_cycle);
                    if (t == late_tile && m >= late_from && m < late_to)
                        ready += LATE_DELAY;
                    pending[t].push_back(make_mark(t, stream_time(t, m), ready));
                    last = m;
                end
                if (t == silence_tile && last < silence_to && hit_offset >= silence_to)
                    pending[t].push_back(make_mark(t, stream_time(t, silence_to), ready_cycle(t, silence_to, 1, start_cycle)));
                ready = ready_cycle(t, hit_offset, 0, start_cycle);
                if (t == late_tile && hit_offset >= late_from && hit_offset < late_to)
                    ready += LATE_DELAY;
                if (t == crc_tile && hit_offset == crc_from + CRC_GAP)
                    ready += ENGINE_WAIT;
                pending[t].push_back(make_hit(t, stream_time(t, hit_offset), ready));
                last = hit_offset;
            end
            for (int m = last + MARK_INTERVAL; m < end_offset; m += MARK_INTERVAL)
                pending[t].push_back(make_mark(t, stream_time(t, m), ready_cycle(t, m, 1, start_cycle)));

            // Holdover entries are untimed, timed entries are not
            if (return_offset >= 0)
                foreach (pending[t][i])
                    pending[t][i].words[430] = (switch_index[t] < 0 || i < switch_index[t]);

            // Frames of one tile arrive in order
            foreach (pending[t][i]) begin
                if (i > 0 && pending[t][i].ready_at < pending[t][i-1].ready_at)
                    pending[t][i].ready_at = pending[t][i-1].ready_at;
            end
        end
    endtask

    // =========================================================================
    // Tile writers
    // =========================================================================

    logic           writers_on = 1'b0;
    int             word_index [TILES];
    entry_t         current [TILES];
    logic [15:0]    unaligned_drop = '0;

    always @(posedge clk) begin
        for (int t = 0; t < TILES; t++) begin
            hit_wr[t] <= 1'b0;
            if (rst || !writers_on) begin
                word_index[t] = 0;
            end else if (word_index[t] != 0) begin
                hit_wr[t] <= 1'b1;
                hit_wdata[108*t +: 108] <= current[t].words[431 - 108*word_index[t] -: 108];
                word_index[t] = (word_index[t] + 1) % 4;
            end else if (pending[t].size() != 0 && pending[t][0].ready_at <= cycle) begin
                if (!rx_aligned[t]) begin
                    void'(pending[t].pop_front());
                end else if (hit_room[t] && $urandom_range(0, 99) < 85) begin
                    current[t] = pending[t].pop_front();
                    written[t].push_back(current[t]);
                    written_cycle[t].push_back(cycle);
                    written_timed[t].push_back(timed_mark_written[t]);
                    if (current[t].mark && !current[t].words[430])
                        timed_mark_written[t] = 1'b1;
                    hit_wr[t] <= 1'b1;
                    hit_wdata[108*t +: 108] <= current[t].words[431 -: 108];
                    if (!current[t].mark) begin
                        word_index[t] = 1;
                        hits_written[t]++;
                    end
                end
            end
        end
    end

    // A pop of an empty head queue moves the read index past the commit index
    for (genvar t = 0; t < TILES; t++) begin : empty_pop
        always @(posedge clk)
            if (!rst && dut.tiles[t].queue.pop_now && !dut.tiles[t].queue.head_valid)
                fail($sformatf("tile %0d popped an empty head queue", t));
    end

    // The writers see hit_room one cycle late, as a registered writer does.
    // The unit must still never be overfilled.
    for (genvar t = 0; t < TILES; t++) begin : overfill
        always @(posedge clk)
            if (!rst && hit_wr[t] && dut.tiles[t].queue.in_word == 2'd0 &&
                8'(dut.tiles[t].queue.alloc_index - (dut.tiles[t].queue.top_busy ? dut.tiles[t].queue.move_index : dut.tiles[t].queue.pop_index)) >= 8'd128)
                fail($sformatf("tile %0d entry started with a full FIFO", t));
    end

    // =========================================================================
    // Registered forms of the unit's conditions
    // =========================================================================

    // Each register that stands for a condition of other registers must equal
    // that condition wherever the unit uses it
    function automatic logic right_wins(logic [29:0] left, logic [29:0] right);
        logic [28:0] diff;
        diff = right[28:0] - left[28:0];
        return right[29] && (!left[29] || diff[28]);
    endfunction

    for (genvar i = 0; i < 8; i++) begin : stage_one
        always @(posedge clk)
            if (!rst && dut.merge.phase == 2'd0 &&
                dut.merge.pairs[i].pick_right !== right_wins(dut.merge.pairs[i].left_leaf[33:4],
                                                             dut.merge.pairs[i].right_leaf[33:4]))
                fail($sformatf("pair %0d: stage-1 pick differs from the compare of its leaves", i));
    end

    for (genvar t = 0; t < TILES; t++) begin : tile_forms
        always @(posedge clk)
            if (!rst && dut.tiles[t].queue.first_row &&
                dut.tiles[t].queue.fetch !== (dut.tiles[t].queue.fetch_index != dut.tiles[t].queue.commit_index &&
                    (dut.tiles[t].queue.queue_fill < 3'd3 || (dut.tiles[t].queue.queue_fill == 3'd3 && dut.tiles[t].queue.pop))))
                fail($sformatf("tile %0d: fetch differs from its condition", t));

        always @(posedge clk)
            if (!rst && dut.tiles[t].queue.fetch_3 && dut.tiles[t].queue.stage_valid)
                fail($sformatf("tile %0d: prefetched top arrives at a full stage", t));

        always @(posedge clk)
            if (!rst && dut.tiles[t].queue.row == 2'd1 && !dut.tiles[t].queue.popped &&
                dut.tiles[t].queue.later !== (!dut.tiles[t].queue.release_valid ||
                    28'(dut.merge.rel_time - dut.tiles[t].queue.head_time) >= 28'h8000000))
                fail($sformatf("tile %0d: rejoin compare differs from the release point", t));
    end

    wire  [7:0]     lane_slots [4];
    wire  [3:0]     lane_room;

    for (genvar k = 0; k < 4; k++) begin : lane_forms
        assign lane_slots[k] = dut.lanes[k].lane.slots_used;
        assign lane_room[k]  = dut.lanes[k].lane.room;

        always @(posedge clk)
            if (!rst) begin
                if (dut.lanes[k].lane.slot_ending !== (dut.lanes[k].lane.current && dut.lanes[k].lane.slot_held &&
                        (dut.lanes[k].lane.pixel_nine || dut.lanes[k].lane.mask_done)))
                    fail($sformatf("lane %0d: slot end flag differs from its condition", k));
                if (dut.lanes[k].lane.slots_used !== 8'(dut.lanes[k].lane.write_slot - dut.lanes[k].lane.read_slot))
                    fail($sformatf("lane %0d: slot count differs from the pointers", k));
                if (dut.lanes[k].lane.current && dut.lanes[k].lane.row_end !==
                        (dut.lanes[k].lane.pixel == 4'd3 || dut.lanes[k].lane.pixel == 4'd9))
                    fail($sformatf("lane %0d: row end flag differs from the pixel", k));
            end
    end

    // =========================================================================
    // Reference of the window rules
    // =========================================================================

    typedef struct packed {
        logic [27:0]  mt;
        logic [3:0]   tile;
        logic         untimed;
        logic [15:0]  mask;
        logic [19:0]  e;
        logic [23:0]  x;
        logic [23:0]  y;
        logic [287:0] stamps;
    } hit_t;

    hit_t           event_hits [$];
    logic           ref_open = 1'b0;
    logic           ref_have_prev = 1'b0;
    logic [27:0]    ref_start = '0;
    logic           ref_pileup = 1'b0;
    int             ref_events = 0;
    int             ref_full = 0;
    logic [114:0]   expect_head [$];
    logic [25:0]    expect_keys [4][$];
    logic [27:0]    last_release = '0;
    logic           any_release = 1'b0;

    function automatic logic [17:0] stamp_of(hit_t h, int i);
        return h.stamps[287 - 18*i -: 18];
    endfunction

    task automatic close_event();
        logic [23:0] sum_e;
        logic [27:0] sum_x, sum_y;
        logic        untimed;
        int          lane;
        int          keys;
        logic [27:0] since;
        logic [18:0] time_sum;
        logic [15:0] key_time;
        logic [25:0] beat;
        sum_e = '0; sum_x = '0; sum_y = '0; untimed = 1'b0;
        lane = ref_events % 4;
        keys = 0;
        foreach (event_hits[h]) begin
            sum_e += 24'(event_hits[h].e);
            sum_x += 28'(event_hits[h].x);
            sum_y += 28'(event_hits[h].y);
            untimed |= event_hits[h].untimed;
            since = event_hits[h].mt - ref_start;
            for (int i = 0; i < 16; i++)
                if (event_hits[h].mask[i]) begin
                    time_sum = 19'(since) * 19'd1024 + 19'(stamp_of(event_hits[h], i));
                    key_time = (time_sum > 19'd65535) ? 16'hFFFF : time_sum[15:0];
                    expect_keys[lane].push_back({2'b00, key_time, event_hits[h].tile, 4'(i)});
                    keys++;
                end
        end
        if (keys == 0)
            expect_keys[lane].push_back({2'b11, 24'd0});
        else begin
            beat = expect_keys[lane].pop_back();
            beat[25] = 1'b1;
            expect_keys[lane].push_back(beat);
        end
        expect_head.push_back({ref_start, untimed, ref_pileup, 5'(event_hits.size()), sum_e, sum_x, sum_y});
        ref_events++;
        if (event_hits.size() == 16)
            ref_full++;
        event_hits.delete();
        ref_open = 1'b0;
    endtask

    // The window decision is taken on word 0 of a hit, ahead of its other
    // words, because the unit closes the previous event at that point.
    logic           next_pileup;

    task automatic reference_head(logic [27:0] mt);
        logic [27:0] since;
        since = mt - ref_start;
        if (ref_open && since >= 28'(window))
            close_event();
        next_pileup = ref_have_prev && since < 28'(guard);
    endtask

    task automatic reference_hit(hit_t h);
        if (!ref_open) begin
            ref_pileup = next_pileup;
            ref_open = 1'b1;
            ref_have_prev = 1'b1;
            ref_start = h.mt;
        end
        event_hits.push_back(h);
        if (event_hits.size() == 16)
            close_event();
    endtask

    task automatic reference_mark(logic [27:0] mt);
        logic [27:0] beyond;
        beyond = mt - (ref_start + 28'(window));
        if (ref_open && !beyond[27])
            close_event();
    endtask

    // =========================================================================
    // Released stream monitor
    // =========================================================================

    logic [431:0]   token_words;
    int             flushes = 0;
    longint         last_hit_cycle = 0;

    // The first timed release after the return starts a new order, and no
    // holdover entry may follow it
    bit             return_pending = 1'b0;
    bit             timed_released = 1'b0;

    task automatic check_order(logic [27:0] mt, logic untimed, string what);
        logic [27:0] step;
        if (return_pending && !untimed) begin
            any_release = 1'b0;
            return_pending = 1'b0;
            timed_released = 1'b1;
        end
        if (timed_released && untimed)
            fail($sformatf("holdover %s at %h released after the return", what, mt));
        step = mt - last_release;
        if (any_release && step[27])
            fail($sformatf("%s at %h released after %h", what, mt, last_release));
        last_release = mt;
        any_release = 1'b1;
    endtask

    // A released entry must be the oldest written entry of its tile that was
    // not dropped. Skipped hits are counted and compared with the lost-hit
    // counter at the end.
    int             skipped [TILES];
    longint         longest_wait = 0;
    longint         longest_before = 0;
    longint         wait_from = 64'h7FFFFFFFFFFFFFFF;
    longint         wait_to = 0;

    task automatic match_written(int tile, logic [431:0] words, logic mark);
        entry_t e;
        longint written_at;
        bit     after_timed;
        int     tries;
        tries = 0;
        while (written[tile].size() != 0) begin
            e = written[tile].pop_front();
            written_at = written_cycle[tile].pop_front();
            after_timed = written_timed[tile].pop_front();
            if ((mark && e.mark && e.words[431 -: 36] == words[431 -: 36]) ||
                (!mark && !e.mark && e.words == words)) begin
                if (written_at < wait_from && cycle - written_at > longest_before)
                    longest_before = cycle - written_at;
                if (written_at >= wait_from && written_at < wait_to && cycle - written_at > longest_wait) begin
                    longest_wait = cycle - written_at;
                    if (trace)
                        $display("%0d wait %0d tile %0d", cycle, longest_wait, tile);
                end
                return;
            end
            if (!e.mark) begin
                skipped[tile]++;
                if (return_offset >= 0 && !e.words[430] && after_timed)
                    fail($sformatf("tile %0d lost a timed hit after its first timed mark", tile));
            end
            tries++;
        end
        fail($sformatf("tile %0d released an entry that was never written (mark %0d)", tile, mark));
    endtask

    bit trace = 1'b0;

    always @(posedge clk)
        if (trace && !rst && dut.token_valid)
            $display("%0d token type %0d word %0d tile %0d time %h", cycle, dut.token_type, dut.token_word,
                     dut.token_data[105:102], dut.token_data[101:74]);

    always @(posedge clk)
        if (trace && dut.event_window.closes)
            $display("%0d close start %h count %0d", cycle, dut.event_window.start, dut.event_window.count);

    always @(posedge clk)
        if (!rst && dut.token_valid) begin
            case (dut.token_type)
                2'd0: begin
                    token_words[431 - 108*dut.token_word -: 108] = dut.token_data;
                    if (dut.token_word == 2'd0)
                        reference_head(dut.token_data[101:74]);
                    if (dut.token_word == 2'd3) begin
                        hit_t h;
                        int   tile;
                        tile = token_words[429:426];
                        h.mt = token_words[425:398];
                        h.tile = token_words[429:426];
                        h.untimed = token_words[430];
                        h.mask = token_words[397:382];
                        h.e = token_words[381:362];
                        h.x = token_words[361:338];
                        h.y = token_words[323:300];
                        h.stamps = {token_words[299:228], token_words[215:0]};
                        if (token_words[431])
                            fail("hit token carries the mark bit");
                        check_order(h.mt, h.untimed, "hit");
                        match_written(tile, token_words, 1'b0);
                        hits_released[tile]++;
                        last_hit_cycle = cycle;
                        reference_hit(h);
                    end
                end
                2'd1: begin
                    check_order(dut.token_data[101:74], dut.token_data[106], "mark");
                    match_written(int'(dut.token_data[105:102]), {dut.token_data, 324'd0}, 1'b1);
                    reference_mark(dut.token_data[101:74]);
                end
                2'd2: begin
                    flushes++;
                    if (ref_open)
                        close_event();
                end
                default: fail("unknown token type");
            endcase
        end

    // =========================================================================
    // Output monitors
    // =========================================================================

    int             heads_seen = 0;
    int             keys_seen = 0;
    int             most_used = 0;
    int             decisions [4];

    // Decision outcomes: released, blocked by an empty tile, held back by a
    // rejoin or by missing room, no active tile
    always @(posedge clk)
        if (!rst && dut.merge.phase == 2'd3) begin
            if (!dut.merge.winner[37])
                decisions[3]++;
            else if (dut.merge.winner[8])
                decisions[1]++;
            else if (!dut.merge.allow)
                decisions[2]++;
            else
                decisions[0]++;
        end

    for (genvar t = 0; t < TILES; t++) begin : occupancy
        always @(posedge clk)
            if (!rst && int'(8'(dut.tiles[t].queue.alloc_index - (dut.tiles[t].queue.top_busy ? dut.tiles[t].queue.move_index : dut.tiles[t].queue.pop_index))) > most_used)
                most_used = int'(8'(dut.tiles[t].queue.alloc_index - (dut.tiles[t].queue.top_busy ? dut.tiles[t].queue.move_index : dut.tiles[t].queue.pop_index)));
    end

    // Longest time that a silence counter saw before an entry ended it. The
    // silence before a drop is not counted.
    int             quiet [TILES];
    int             longest_quiet [TILES];

    for (genvar t = 0; t < TILES; t++) begin : silence_runs
        always @(posedge clk)
            if (rst)
                quiet[t] <= 0;
            else if (dut.tiles[t].queue.silence_hold) begin
                if (!dut.tiles[t].queue.idle && quiet[t] > longest_quiet[t])
                    longest_quiet[t] <= quiet[t];
                quiet[t] <= 0;
            end else
                quiet[t] <= quiet[t] + 1;
    end

    always @(posedge clk) begin
        head_ready <= $urandom_range(0, 99) < ready_percent;
        for (int k = 0; k < 4; k++)
            key_ready[k] <= $urandom_range(0, 99) < ready_percent;
    end

    always @(posedge clk)
        if (rst) begin
            if (hit_room != 16'd0 || key_valid != 4'd0 || head_valid)
                fail("a port is ready or valid during reset");
        end else begin
            if (head_valid && head_ready) begin
                if (expect_head.size() == 0)
                    fail($sformatf("unexpected header %h", head_data));
                else begin
                    logic [114:0] want;
                    want = expect_head.pop_front();
                    if (want != head_data)
                        fail($sformatf("header %0d: got %h want %h", heads_seen, head_data, want));
                end
                heads_seen++;
            end
            for (int k = 0; k < 4; k++)
                if (key_valid[k] && key_ready[k]) begin
                    if (expect_keys[k].size() == 0)
                        fail($sformatf("lane %0d unexpected key %h", k, key_beat[26*k +: 26]));
                    else begin
                        logic [25:0] want;
                        want = expect_keys[k].pop_front();
                        if (want != key_beat[26*k +: 26])
                            fail($sformatf("lane %0d key: got %h want %h", k, key_beat[26*k +: 26], want));
                    end
                    keys_seen++;
                end
        end

    // =========================================================================
    // Register access
    // =========================================================================

    // Inputs change on the falling edge, so the unit samples them on the next
    // rising edge whatever order the simulator resumes processes in.
    task automatic write_register(input logic [23:0] address, input logic [31:0] value);
        @(negedge clk);
        cfg_wr = 1'b1;
        cfg_addr = address;
        cfg_wdata = value;
        @(negedge clk);
        cfg_wr = 1'b0;
    endtask

    task automatic read_register(input logic [23:0] address, output logic [31:0] value);
        @(negedge clk);
        cfg_rd = 1'b1;
        cfg_addr = address;
        @(negedge clk);
        cfg_rd = 1'b0;
        value = cfg_rdata;
    endtask

    task automatic expect_register(input logic [23:0] address, input logic [31:0] want, input string name);
        logic [31:0] value;
        read_register(address, value);
        if (value !== want)
            fail($sformatf("%s at %h: got %0d want %0d", name, address, value, want));
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    // A run that holds work and moves nothing for this long has stalled, so
    // it ends at once. The scenarios pause for a few thousand cycles at most.
    localparam int STALL_LIMIT = 20000;

    task automatic wait_idle();
        longint quiet;
        longint last_move;
        quiet = 0;
        last_move = cycle;
        while (quiet < 3000) begin
            @(posedge clk);
            quiet++;
            if (dut.token_valid || (key_valid & key_ready) != 0 || (head_valid && head_ready))
                last_move = cycle;
            if (dut.token_valid || key_valid != 0 || head_valid || hit_wr != 0)
                quiet = 0;
            for (int t = 0; t < TILES; t++)
                if (pending[t].size() != 0)
                    quiet = 0;
            if (cycle - last_move > STALL_LIMIT) begin
                fail_run($sformatf("no progress: nothing released or taken for %0d cycles with work queued",
                                   STALL_LIMIT));
                break;
            end
            if (cycle > 5000000) begin
                fail("time-out waiting for the unit to drain");
                break;
            end
        end
    endtask

    task automatic reset_reference();
        event_hits.delete();
        expect_head.delete();
        for (int k = 0; k < 4; k++)
            expect_keys[k].delete();
        ref_open = 1'b0;
        ref_have_prev = 1'b0;
        ref_events = 0;
        ref_full = 0;
        any_release = 1'b0;
        for (int t = 0; t < TILES; t++) begin
            written[t].delete();
            written_cycle[t].delete();
            written_timed[t].delete();
            timed_mark_written[t] = 1'b0;
            pending[t].delete();
            hits_written[t] = 0;
            hits_released[t] = 0;
            skipped[t] = 0;
            expect_episodes[t] = 0;
        end
    endtask

    task automatic final_checks(int dropped_tile, int align_tile);
        logic [31:0] value;
        int          lost;
        int          total_hits;
        int          total_released;
        expect_register(24'h200003, ref_events, "events built");
        expect_register(24'h200004, ref_full, "events closed full");

        // Drained lanes
        for (int k = 0; k < 4; k++)
            if (lane_slots[k] !== 8'd0 || lane_room[k] !== 1'b1)
                fail_run($sformatf("lane drain: lane %0d holds %0d slots with room %b at the end of the run",
                                   k, lane_slots[k], lane_room[k]));
        if (expect_head.size() != 0)
            fail($sformatf("%0d headers never came out", expect_head.size()));
        for (int k = 0; k < 4; k++)
            if (expect_keys[k].size() != 0)
                fail($sformatf("lane %0d: %0d keys never came out", k, expect_keys[k].size()));
        total_hits = 0;
        total_released = 0;
        for (int t = 0; t < TILES; t++) begin
            lost = hits_written[t] - hits_released[t];
            total_hits += hits_written[t];
            total_released += hits_released[t];
            expect_register(24'h200100 + 24'(16 * t), lost, $sformatf("tile %0d lost hits", t));
            if (t != dropped_tile && t != align_tile && return_offset < 0 && lost != 0)
                fail($sformatf("tile %0d lost %0d hits without a fault", t, lost));
            read_register(24'h200100 + 24'(16 * t) + 24'd1, value);
            if (value != 32'(1 + expect_episodes[t]))
                fail($sformatf("tile %0d dropped %0d times, want %0d", t, value, 1 + expect_episodes[t]));
            read_register(24'h200100 + 24'(16 * t) + 24'd2, value);
            if (value != 32'(1 + expect_episodes[t]))
                fail($sformatf("tile %0d rejoined %0d times, want %0d", t, value, 1 + expect_episodes[t]));
        end
        $display("scenario %s seed %0d: %0d tile hits written, %0d released, %0d events (%0d full), %0d keys, %0d flushes",
                 scenario, seed, total_hits, total_released, ref_events, ref_full, keys_seen, flushes);
    endtask

    initial begin
        logic [31:0] value;
        int          silence_tile, silence_from, silence_to;
        int          late_tile, late_from, late_to;
        int          align_tile;
        longint      align_from, align_to;
        longint      started, run_cycles;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("events=%d", events));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        silence_tile = -1; late_tile = -1; align_tile = -1;
        silence_from = 0; silence_to = 0; late_from = 0; late_to = 0;
        align_from = 0; align_to = 0;

        case (scenario)
            "normal":  ;
            "burst":   mean_gap = 25;
            "fast":    begin immediate = 1'b1; ready_percent = 40; end
            "throughput": begin immediate = 1'b1; ready_percent = 100; mask_mode = 1; mean_gap = 8; end
            "merge":   begin immediate = 1'b1; ready_percent = 100; mask_mode = 2; mean_gap = 8; end
            "silence": begin silence_tile = 5; silence_from = 4000; silence_to = 6000; end
            "late":    begin late_tile = 6; late_from = 4000; late_to = 5000; end
            "align":   begin align_tile = 9; align_from = 6000; align_to = 8000; end
            "crc":     begin crc_tile = 5; crc_from = 4000; end
            "reset":   ;
            "epoch":   return_offset = 4000;
            default:   begin $display("ERROR unknown scenario %s", scenario); $finish; end
        endcase
        // Fault start overrides, for sweeps over the merge phase
        if ($value$plusargs("align_from=%d", align_from))
            align_to = align_from + 2000;
        if ($value$plusargs("late_from=%d", late_from))
            late_to = late_from + 1000;
        if ($value$plusargs("silence_from=%d", silence_from))
            silence_to = silence_from + 2000;

        if (!immediate) begin
            window = $urandom_range(1, 8);
            guard = $urandom_range(0, 40);
        end
        base_time = 28'hFFFFFFF - 28'($urandom_range(1000, 40000));
        if (return_offset >= 0) begin
            base_time = 28'h8000000 + 28'd50000 - 28'(return_offset);
            epoch_valid = 1'b0;
        end
        reset_reference();

        repeat (4) @(posedge clk);
        set_reset(1'b0);

        // First cycle after reset
        expect_register(24'h200000, 4, "default window");
        expect_register(24'h200001, 8, "default guard");
        expect_register(24'h200002, 800, "default silence time-out");
        if ($value$plusargs("silence=%d", silence_limit))
            write_register(24'h200002, silence_limit);
        write_register(24'h200000, window);
        write_register(24'h200001, guard);
        expect_register(24'h200000, window, "window");
        expect_register(24'h200001, guard, "guard");
        expect_register(24'h300000, 0, "foreign address");

        if (scenario == "reset") begin
            // Traffic, a reset in mid-traffic, then a clean second run
            generate_streams(cycle + 10, -1, 0, 0, -1, 0, 0);
            writers_on = 1'b1;
            repeat (events * 40 - 1) @(posedge clk);
            set_reset(1'b1);
            repeat (2) @(posedge clk);
            set_reset(1'b0);
            writers_on = 1'b0;
            reset_reference();
            window = 4;
            guard = 8;
            @(posedge clk);
            expect_register(24'h200000, 4, "window after reset");
            base_time = 28'($urandom);
        end

        started = cycle;
        generate_streams(cycle + 10, silence_tile, silence_from, silence_to, late_tile, late_from, late_to);
        if (silence_tile >= 0)
            expect_episodes[silence_tile] = 1;
        if (late_tile >= 0)
            expect_episodes[late_tile] = 1;
        if (align_tile >= 0)
            expect_episodes[align_tile] = 1;
        if (return_offset >= 0)
            for (int t = 0; t < TILES; t++)
                expect_episodes[t] = 1;
        writers_on = 1'b1;

        // The epoch rises before the first timed entry can be written
        if (return_offset >= 0) begin
            fork
                begin
                    while (cycle < started + 10 + (return_offset * 5) / 4) @(posedge clk);
                    epoch_valid <= 1'b1;
                    return_pending = 1'b1;
                    wait_from = cycle;
                    wait_to = cycle + 5000;
                end
            join_none
        end

        if (align_tile >= 0) begin
            fork
                begin
                    while (cycle < started + align_from) @(posedge clk);
                    rx_aligned[align_tile] <= 1'b0;
                    while (cycle < started + align_to) @(posedge clk);
                    rx_aligned[align_tile] <= 1'b1;
                end
            join_none
        end

        wait_idle();
        run_cycles = last_hit_cycle - started;

        // The gap must lie between the old default (500 cycles, acting up to
        // 34 cycles late) and the new one, or the run proves nothing
        if (crc_tile >= 0) begin
            $display("tile %0d: longest gap without an entry %0d cycles", crc_tile, longest_quiet[crc_tile]);
            if (longest_quiet[crc_tile] <= 534 || longest_quiet[crc_tile] >= 800)
                fail($sformatf("tile %0d gap of %0d cycles is outside 535 to 799", crc_tile, longest_quiet[crc_tile]));
        end
        final_checks(late_tile >= 0 ? late_tile : silence_tile, align_tile);
        if (return_offset >= 0) begin
            $display("longest wait from write to release %0d cycles before the return, %0d in the 5,000 cycles after it",
                     longest_before, longest_wait);
            if (longest_wait > longest_before + 250)
                fail($sformatf("an entry waited %0d cycles, more than 2 us beyond the %0d before the return",
                               longest_wait, longest_before));
        end
        $display("decisions: %0d released, %0d blocked, %0d held, %0d idle",
                 decisions[0], decisions[1], decisions[2], decisions[3]);
        $display("cycles %0d, %0.2f tile hits and %0.2f keys per 100 cycles, fullest merge FIFO %0d of 128 slots",
                 run_cycles, 100.0 * (hits_released.sum()) / run_cycles, 100.0 * keys_seen / run_cycles, most_used);
        if (errors != 0) begin
            $display("FAIL %0d errors", errors);
            $fatal(1, "tb_event_builder failed");
        end
        $display("PASS");
        $finish;
    end

endmodule
