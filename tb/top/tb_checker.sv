// -----------------------------------------------------------------------------
// tb_checker.sv  List-mode singles against the model's expected file
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_checker #(
    parameter integer MAX_SINGLES = 262144,
    parameter integer MAX_WINDOWS = 64,
    parameter integer SHOW        = 8,
    parameter integer LOOSE_REACH = 64
) ();

    // =========================================================================
    // Expected singles
    // =========================================================================
    reg [63:0] expected [0:MAX_SINGLES-1];
    reg        seen     [0:MAX_SINGLES-1];
    reg        exact    [0:MAX_SINGLES-1];
    reg        loose    [0:MAX_SINGLES-1];
    real       last_hit_ns [0:MAX_SINGLES-1];
    integer    expected_count = 0;

    // Singles whose start time lies in a window may be missing or differ,
    // because a reset or a reference change in mid-traffic decides their
    // fate by cycle timing that the model does not follow.
    reg [26:0] window_low  [0:MAX_WINDOWS-1];
    reg [26:0] window_high [0:MAX_WINDOWS-1];
    integer    window_count = 0;

    // Stream pointers, one per queue
    integer live_next = 0;
    integer late_next = 0;

    integer received  = 0;
    integer received_late = 0;
    integer unchecked = 0;
    integer loose_matches = 0;
    integer passed_by_late = 0;
    integer errors    = 0;

    // A traced run takes its verdict on the singles from run_top.py, which
    // compares received.txt with the model's second pass
    bit     traced    = 1'b0;

    // Latency of each single
    real    latency_max_us = 0.0;
    real    latency_sum_us = 0.0;
    integer latency_count  = 0;
    integer latency_file   = 0;

    task automatic load(input string folder);
        integer fd;
        integer count;
        reg [63:0] value;
        begin
            fd = $fopen({folder, "singles.hex"}, "r");
            if (fd == 0) begin
                $display("tb_checker: ERROR cannot open %0ssingles.hex", folder);
                errors = errors + 1;
            end else begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%h\n", value);
                    if (count == 1) begin
                        if (expected_count >= MAX_SINGLES) begin
                            $display("tb_checker: ERROR more than %0d expected singles", MAX_SINGLES);
                            errors = errors + 1;
                        end else begin
                            expected[expected_count] = value;
                            seen[expected_count]     = 1'b0;
                            exact[expected_count]    = 1'b1;
                            loose[expected_count]    = 1'b0;
                            last_hit_ns[expected_count] = -1.0;
                            expected_count = expected_count + 1;
                        end
                    end
                end
                $fclose(fd);
            end
            $display("tb_checker: %0d expected singles", expected_count);
        end
    endtask

    // Last-hit time and check flag of every expected single
    task automatic load_info(input string folder);
        integer fd;
        integer count;
        integer lines;
        integer flag;
        real    at;
        begin
            lines = 0;
            fd = $fopen({folder, "singles_info.txt"}, "r");
            if (fd == 0) begin
                $display("tb_checker: ERROR cannot open %0ssingles_info.txt", folder);
                errors = errors + 1;
            end else begin
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%f %d\n", at, flag);
                    if (count == 2 && lines < expected_count) begin
                        last_hit_ns[lines] = at;
                        exact[lines] = (flag != 0);
                        loose[lines] = (flag == 2);
                        lines = lines + 1;
                    end else if (count > 0 || !$feof(fd)) begin
                        $display("tb_checker: ERROR unreadable line %0d in singles_info.txt", lines + 1);
                        errors = errors + 1;
                        count = $fgetc(fd);
                    end
                end
                $fclose(fd);
                if (lines != expected_count) begin
                    $display("tb_checker: ERROR singles_info.txt has %0d lines for %0d singles",
                             lines, expected_count);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task automatic open_latency(input string path);
        latency_file = $fopen(path, "w");
    endtask

    // Event start times from (low) to (high) reference periods after the sync
    task automatic add_window(input integer low, input integer high);
        begin
            if (window_count < MAX_WINDOWS) begin
                window_low[window_count]  = (low < 0) ? 27'd0 : low[26:0];
                window_high[window_count] = high[26:0];
                window_count = window_count + 1;
            end else begin
                errors = errors + 1;
                $display("tb_checker: ERROR too many tolerance windows");
            end
        end
    endtask

    // Final end of the newest window, once the reset it covers is over
    task automatic close_window(input integer high);
        begin
            window_high[window_count - 1] = high[26:0];
            $display("tb_checker: singles starting at %0d to %0d periods may differ",
                     window_low[window_count - 1], high);
        end
    endtask

    // Checker self-test: one expected record is made wrong on purpose
    task automatic plant_wrong_record(input integer index);
        begin
            if (index < expected_count) begin
                expected[index] = expected[index] ^ 64'h0000_0000_0010_0000;
                $display("tb_checker: planted a wrong expected record at %0d", index);
            end
        end
    endtask

    function automatic bit in_window(input [63:0] record);
        integer k;
        begin
            in_window = 1'b0;
            for (k = 0; k < window_count; k = k + 1)
                if (record[62:36] >= window_low[k] && record[62:36] <= window_high[k])
                    in_window = 1'b1;
        end
    endfunction

    // Open expected single with the closest event time
    function automatic integer nearest(input [63:0] record);
        integer k;
        reg [37:0] distance;
        reg [37:0] best;
        begin
            nearest = -1;
            best = {38{1'b1}};
            for (k = 0; k < expected_count; k = k + 1)
                if (!seen[k]) begin
                    distance = (expected[k][63:26] > record[63:26]) ? expected[k][63:26] - record[63:26]
                                                                     : record[63:26] - expected[k][63:26];
                    if (distance < best) begin
                        best = distance;
                        nearest = k;
                    end
                end
        end
    endfunction

    task automatic show(input [8*10-1:0] label, input [63:0] record);
        $display("    %0s %016h  time %0d periods + %0d u  crystal %0d  energy %0d keV  untimed %0d late %0d pile-up %0d gate %0d",
                 label, record, record[62:36], record[35:26], record[25:14], record[13:4],
                 record[3], record[2], record[1], record[0]);
    endtask

    // =========================================================================
    // One received single
    // =========================================================================
    // The live and late queues are each in event order. A live single may
    // skip expected singles that are still in the backlog, and a late single
    // must be the oldest expected single not yet seen from its pointer on.
    task automatic single(input [63:0] record, input realtime at);
        integer k;
        integer start;
        integer found;
        reg [63:0] masked;
        real hit_to_bus_us;
        begin
            hit_to_bus_us = -1.0;
            received = received + 1;
            masked = record & ~64'h4;
            start = record[2] ? late_next : live_next;
            if (record[2])
                received_late = received_late + 1;
            found = -1;
            for (k = start; k < expected_count && found < 0; k = k + 1)
                if (!seen[k] && expected[k] == masked)
                    found = k;

            // Holdover singles: crystal, energy and untimed flag only, the
            // oldest open one near the queue pointer
            if (found < 0) begin
                for (k = (start > LOOSE_REACH ? start - LOOSE_REACH : 0);
                     k < expected_count && k < start + LOOSE_REACH && found < 0; k = k + 1)
                    if (!seen[k] && loose[k] && expected[k][25:3] == record[25:3])
                        found = k;
                if (found >= 0)
                    loose_matches = loose_matches + 1;
            end

            if (found < 0) begin
                if (in_window(record)) begin
                    unchecked = unchecked + 1;
                end else begin
                    errors = errors + 1;
                    if (errors <= SHOW) begin
                        $display("tb_checker: ERROR single %0d (%0s queue) at %t does not match",
                                 received, record[2] ? "late" : "live", at);
                        show("received", record);
                        for (k = start; k < expected_count && seen[k]; k = k + 1) ;
                        if (k < expected_count) show("next open", expected[k]);
                        else $display("    expected nothing more in this queue");
                        k = nearest(record);
                        if (k >= 0) show("nearest", expected[k]);
                    end
                end
            end else begin
                // Singles that the late queue passes can still be waiting in
                // the live queue, which the board had stalled. A single that
                // never arrives is found at the end, and one that arrives late
                // after its pointer has passed it finds no open match.
                if (record[2]) begin
                    for (k = late_next; k < found; k = k + 1)
                        if (!seen[k] && exact[k] && !in_window(expected[k]))
                            passed_by_late = passed_by_late + 1;
                    if (found + 1 > late_next)
                        late_next = found + 1;
                end else if (found + 1 > live_next) begin
                    live_next = found + 1;
                end
                seen[found] = 1'b1;
                if (last_hit_ns[found] >= 0.0)
                    hit_to_bus_us = (at - tb_top.model_to_sim(last_hit_ns[found] * 1.0e3)) / 1.0e3;
            end

            if (hit_to_bus_us >= 0.0) begin
                latency_count = latency_count + 1;
                latency_sum_us = latency_sum_us + hit_to_bus_us;
                if (hit_to_bus_us > latency_max_us)
                    latency_max_us = hit_to_bus_us;
            end
            if (latency_file != 0)
                $fdisplay(latency_file, "%016h %0d %0d %.3f %.3f", record, record[2], found,
                          (at - tb_top.zero_ns) / 1.0e3, hit_to_bus_us);
        end
    endtask

    // =========================================================================
    // End of run
    // =========================================================================
    task automatic finish(output integer failures);
        integer k;
        integer missing;
        integer excused;
        begin
            missing = 0;
            excused = 0;
            for (k = 0; k < expected_count; k = k + 1) begin
                if (!seen[k]) begin
                    if (!exact[k] || in_window(expected[k])) begin
                        excused = excused + 1;
                    end else begin
                        missing = missing + 1;
                        if (missing <= SHOW) begin
                            $display("tb_checker: ERROR expected single %0d never arrived", k);
                            show("expected", expected[k]);
                        end
                    end
                end
            end
            if (expected_count == 0) begin
                $display("tb_checker: ERROR no expected single, nothing was checked");
                errors = errors + 1;
            end
            $display("tb_checker: %0d received (%0d late), %0d expected, %0d missing, %0d excused, %0d unchecked, %0d mismatches",
                     received, received_late, expected_count, missing, excused, unchecked, errors);
            if (passed_by_late > 0)
                $display("tb_checker: %0d times a late single passed an open single of the live queue",
                         passed_by_late);
            if (loose_matches > 0)
                $display("tb_checker: %0d holdover singles matched on crystal, energy and untimed flag",
                         loose_matches);
            if (latency_count > 0)
                $display("tb_checker: latency from last hit to bus, mean %.2f us, max %.2f us over %0d singles",
                         latency_sum_us / latency_count, latency_max_us, latency_count);
            if (latency_file != 0)
                $fclose(latency_file);
            failures = errors + missing;
            if (traced) begin
                $display("tb_checker: the counts above are against the untraced model, and the singles are judged after the run");
                failures = 0;
            end
        end
    endtask

endmodule
