// -----------------------------------------------------------------------------
// tb_registers.svh  Register map and host sequences of the testbench
// -----------------------------------------------------------------------------

// =============================================================================
// Addresses
// =============================================================================
localparam [23:0] IDENTIFICATION = 24'h000000;
localparam [23:0] SCRATCH        = 24'h000003;
localparam [23:0] SOFT_RESET     = 24'h000004;
localparam [23:0] STATUS         = 24'h000005;
localparam [23:0] BRIDGE_ERRORS  = 24'h000006;
localparam [23:0] SPI_BUSY       = 24'h700100;
localparam [31:0] BPET           = 32'h42504554;

function automatic [23:0] receiver_address(input integer tile, input [15:0] offset);
    receiver_address = 24'h600000 + (tile << 16) + offset;
endfunction

function automatic [23:0] tile_spi_address(input integer tile, input integer offset);
    tile_spi_address = 24'h700000 + 16 * tile + offset;
endfunction

// Counter names of the stimulus sets, read through the host and summed
// where one name covers several registers
task automatic read_counter(input string name, input integer tile, output bit found,
                            output reg [31:0] value, output reg [31:0] mask);
    reg [31:0] part;
    integer    lane;
    begin
        found = 1'b1;
        value = 32'd0;
        mask  = 32'hFFFF_FFFF;
        if (name == "events") begin
            host.config_read(24'h200003, value);
        end else if (name == "inactive_hits") begin
            host.config_read(24'h200100 + 16 * tile, value);
        end else if (name == "drops") begin
            host.config_read(24'h200101 + 16 * tile, value);
            mask = 32'h0000_FFFF;
        end else if (name == "out_of_window") begin
            host.config_read(24'h400011, value);
        end else if (name == "singles") begin
            host.config_read(24'h400018, value);
        end else if (name == "rx_frames") begin
            host.config_read(receiver_address(tile, 16'h0010), value);
        end else if (name == "rx_marks") begin
            host.config_read(receiver_address(tile, 16'h0011), value);
        end else if (name == "rx_crc_errors") begin
            host.config_read(receiver_address(tile, 16'h0012), value);
        end else if (name == "rx_cut_frames") begin
            host.config_read(receiver_address(tile, 16'h0014), value);
        end else if (name == "code_errors") begin
            host.config_read(receiver_address(tile, 16'h0013), value);
        end else if (name == "full_drops") begin
            host.config_read(receiver_address(tile, 16'h0015), value);
        end else if (name == "retrains") begin
            host.config_read(receiver_address(tile, 16'h0016), value);
        end else if (name == "lost_hits") begin
            host.config_read(24'h101003 + (tile << 16), value);
        end else if (name == "gate_overflows") begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                host.config_read(24'h300011 + 4 * lane, part);
                value = value + part;
            end
        end else begin
            found = 1'b0;
        end
        if (found && host.last_error) begin
            errors = errors + 1;
            $display("tb_top: ERROR reading counter %0s was refused", name);
        end
    end
endtask

// =============================================================================
// Output unit counters against what the board saw
// =============================================================================
localparam [23:0] CAPTURE_CONTROL = 24'h500000;
localparam [23:0] CAPTURE_ADDRESS = 24'h500001;
localparam [23:0] CAPTURE_HIGH    = 24'h500002;
localparam [23:0] CAPTURE_LOW     = 24'h500003;
localparam [23:0] OUTPUT_STATUS   = 24'h500004;
localparam [23:0] CAPTURE_FILL    = 24'h500005;
localparam [23:0] CAPTURE_FRAMES  = 24'h500006;
localparam [23:0] CAPTURE_LOST    = 24'h500007;
localparam [23:0] LIVE_SINGLES    = 24'h500010;
localparam [23:0] BACKLOG_SINGLES = 24'h500011;
localparam [23:0] RING_LEVEL      = 24'h500012;
localparam [23:0] RING_PEAK       = 24'h500013;
localparam [23:0] REJECTS         = 24'h500016;
localparam [23:0] PROTOCOL_ERRORS = 24'h500018;
localparam [23:0] HR_ERRORS       = 24'h500019;
localparam integer CAPTURE_TILE   = 5;
localparam integer CAPTURE_BASE   = 32'h40000;
localparam integer CAPTURE_SAMPLE = 8;

reg [31:0] output_before [0:7];
reg [31:0] after         [0:7];

task automatic read_output_counters(input bit closing);
    reg [23:0] address [0:7];
    reg [31:0] value;
    integer    k;
    begin
        address[0] = LIVE_SINGLES;
        address[1] = BACKLOG_SINGLES;
        address[2] = REJECTS;
        address[3] = PROTOCOL_ERRORS;
        address[4] = HR_ERRORS;
        address[5] = RING_PEAK;
        address[6] = CAPTURE_FRAMES;
        address[7] = CAPTURE_LOST;
        for (k = 0; k < 8; k = k + 1) begin
            host.config_read(address[k], value);
            if (closing)
                after[k] = value;
            else
                output_before[k] = value;
        end
    end
endtask

task automatic compare_output_counters;
    integer    k;
    integer    frames;
    begin
        read_output_counters(1'b1);
        check_increment("LIVE_SINGLES", after[0] - output_before[0],
                        singles.received - singles.received_late);
        check_increment("BACKLOG_SINGLES", after[1] - output_before[1], singles.received_late);
        check_increment("REJECTS", after[2] - output_before[2], board.rejects);
        check_increment("PROTOCOL_ERRORS", after[3] - output_before[3], 0);
        check_increment("HR_ERRORS", after[4] - output_before[4], 0);
        $display("tb_top: RING_PEAK %0d records, %0d frames captured, %0d lost",
                 after[5], after[6] - output_before[6], after[7] - output_before[7]);
        if (capture != 0) begin
            // Capture takes hit frames and time marks alike
            frames = 0;
            for (k = 0; k < counter_count; k = k + 1)
                if ((counter_name[k] == "rx_frames" || counter_name[k] == "rx_marks") &&
                    counter_tile[k] == CAPTURE_TILE)
                    frames = (frames < 0 || counter_expect[k] < 0) ? -1 : frames + counter_expect[k];
            if (frames >= 0)
                check_increment("CAPTURE_FRAMES + CAPTURE_LOST",
                                after[6] - output_before[6] + after[7] - output_before[7], frames);
        end
    end
endtask

task automatic check_increment(input string name, input integer got, input integer want);
    if (got != want) begin
        errors = errors + 1;
        $display("tb_top: ERROR %0s went up by %0d, expected %0d", name, got, want);
    end
endtask

// =============================================================================
// Host port checks
// =============================================================================
task automatic check_read(input [23:0] address, input [31:0] expected, input string what);
    reg [31:0] value;
    begin
        host.config_read(address, value);
        if (value !== expected || host.last_error) begin
            errors = errors + 1;
            $display("tb_top: ERROR %0s reads %08h (error %0d), expected %08h",
                     what, value, host.last_error, expected);
        end
    end
endtask

task automatic host_exercise;
    begin
        check_read(IDENTIFICATION, BPET, "IDENTIFICATION");
        host.config_write(SCRATCH, 32'h5A5A_0001);
        check_read(SCRATCH, 32'h5A5A_0001, "SCRATCH after a write");
        host.cut_frame(SCRATCH, 32'hDEAD_BEEF);
        check_read(SCRATCH, 32'h5A5A_0001, "SCRATCH after a cut frame");
    end
endtask

// One register of every block, read and where writable written back
task automatic register_blocks;
    reg [31:0] value;
    integer    tile;
    begin
        check_read(24'h000001, 32'h0001_0000, "VERSION");
        host.config_read(24'h000100, value);
        if (host.last_error) begin
            errors = errors + 1;
            $display("tb_top: ERROR reference monitor read refused");
        end
        for (tile = 0; tile < 16; tile = tile + 1) begin
            host.config_read(24'h100800 + (tile << 16), value);
            host.config_write(24'h100800 + (tile << 16), value ^ 32'h0000_0001);
            check_read(24'h100800 + (tile << 16), value ^ 32'h0000_0001, $sformatf("tile %0d GAIN 0", tile));
            host.config_write(24'h100800 + (tile << 16), value);
            check_read(24'h100800 + (tile << 16), value, $sformatf("tile %0d GAIN 0 restored", tile));
            check_read(receiver_address(tile, 16'h0000), 32'h0000_0007, $sformatf("tile %0d receiver STATUS", tile));
            host.config_read(24'h200100 + 16 * tile, value);
            if (host.last_error) begin
                errors = errors + 1;
                $display("tb_top: ERROR tile %0d builder LOST_HITS read refused", tile);
            end
        end
        check_read(24'h200000, 32'h0000_0004, "WINDOW");
        check_read(24'h200001, 32'h0000_0008, "PILEUP_GUARD");
        check_read(24'h200002, 32'h0000_0320, "SILENCE_TIMEOUT");
        host.config_write(24'h200001, 32'h0000_0009);
        check_read(24'h200001, 32'h0000_0009, "PILEUP_GUARD written");
        host.config_write(24'h200001, 32'h0000_0008);
        check_read(24'h300000, 32'h0000_0003, "GATE_M");
        check_read(24'h300001, 32'h0000_0100, "GATE_D");
        check_read(24'h400000, 32'h0000_00FA, "WINDOW_LOW");
        check_read(24'h400001, 32'h0000_02EE, "WINDOW_HIGH");
        host.config_write(CAPTURE_CONTROL, 32'h0000_00F0);
        check_read(CAPTURE_CONTROL, 32'h0000_00F0, "CAPTURE_CONTROL written");
        host.config_write(CAPTURE_CONTROL, 32'h0000_0000);
        check_read(SPI_BUSY, 32'h0000_0000, "SPI_BUSY");
        $display("tb_top: every register block reached over the host port");
    end
endtask

// Capture region dumped from the HyperRAM model, and a few records read
// through the capture registers for comparison with the dump
task automatic capture_readback;
    reg [31:0] fill;
    reg [31:0] status;
    reg [31:0] high;
    reg [31:0] low;
    integer    fd;
    integer    record;
    integer    polls;
    begin
        host.config_read(CAPTURE_FILL, fill);
        fd = $fopen({results, "capture_dump.txt"}, "w");
        for (record = 0; record < fill; record = record + 1)
            $fdisplay(fd, "%04h%04h%04h%04h", memory.memory[4 * (CAPTURE_BASE + record)],
                      memory.memory[4 * (CAPTURE_BASE + record) + 1],
                      memory.memory[4 * (CAPTURE_BASE + record) + 2],
                      memory.memory[4 * (CAPTURE_BASE + record) + 3]);
        $fclose(fd);
        fd = $fopen({results, "capture_registers.txt"}, "w");
        for (record = 0; record < fill && record < 2 * CAPTURE_SAMPLE; record = record + 1) begin
            host.config_write(CAPTURE_ADDRESS, (record < CAPTURE_SAMPLE) ? record : fill - 1 - (record - CAPTURE_SAMPLE));
            status = 32'd0;
            for (polls = 0; polls < 64 && !status[0]; polls = polls + 1)
                host.config_read(OUTPUT_STATUS, status);
            if (!status[0]) begin
                errors = errors + 1;
                $display("tb_top: ERROR capture read of record %0d never done", record);
            end
            host.config_read(CAPTURE_HIGH, high);
            host.config_read(CAPTURE_LOW, low);
            $fdisplay(fd, "%0d %08h%08h", (record < CAPTURE_SAMPLE) ? record : fill - 1 - (record - CAPTURE_SAMPLE),
                      high, low);
        end
        $fclose(fd);
        $display("tb_top: capture region holds %0d records, dumped", fill);
    end
endtask

// Two words per tile in step. The tile model answers with the previous word.
task automatic tile_spi_exercise;
    integer    tile;
    integer    round;
    reg [31:0] busy;
    begin
        for (round = 0; round < 2; round = round + 1) begin
            for (tile = 0; tile < 16; tile = tile + 1)
                host.config_write(tile_spi_address(tile, 0), {8'hC0 + round, 8'h00, 8'h00, tile[7:0]});
            busy = 32'hFFFF;
            while (busy[15:0] != 16'h0000) begin
                host.config_read(SPI_BUSY, busy);
                if (host.last_error) busy = 32'hFFFF;
            end
        end
        for (tile = 0; tile < 16; tile = tile + 1) begin
            check_read(tile_spi_address(tile, 1), {8'hC0, 8'h00, 8'h00, tile[7:0]},
                       $sformatf("tile %0d RX", tile));
            check_read(tile_spi_address(tile, 2), 32'h0000_0002, $sformatf("tile %0d TILE_STATUS", tile));
        end
    end
endtask

// =============================================================================
// Set-up
// =============================================================================
// Receiver STATUS bit 0 of every tile, read through the host
task automatic wait_aligned(input real deadline_ns);
    reg [15:0] aligned;
    reg [31:0] value;
    integer    tile;
    begin
        aligned = 16'h0000;
        while (aligned != 16'hFFFF && $realtime < deadline_ns) begin
            for (tile = 0; tile < 16; tile = tile + 1)
                if (!aligned[tile]) begin
                    host.config_read(receiver_address(tile, 16'h0000), value);
                    aligned[tile] = value[0] && !host.last_error;
                end
        end
        if (aligned != 16'hFFFF) begin
            errors = errors + 1;
            $display("tb_top: ERROR tiles %016b not aligned %.1f us before time zero",
                     ~aligned, (zero_ns - $realtime) / 1.0e3);
        end else begin
            $display("tb_top: all receivers aligned at %.2f us", $realtime / 1.0e3);
        end
        #(5.0e3);
    end
endtask

// =============================================================================
// Domain resets in mid-traffic
// =============================================================================
// Each domain is reset alone through SOFT_RESET while singles are in flight.
// Singles of events from 25 us before the reset to 15 us after the design
// is aligned and out of reset again may be lost, and are excused by a window.
// A tile whose receiver or merge state was reset rejoins only at its next
// time mark, so for dp and link resets the window runs to 15 us after the
// last of those tiles has sent one.
localparam real    LOSS_BEFORE_NS = 25.0e3;
localparam real    LOSS_AFTER_NS  = 15.0e3;
localparam real    MARK_WAIT_NS   = 200.0e3;

function automatic integer reset_bit(input integer step);
    case (step)
        0: reset_bit = 0;      // dp
        1: reset_bit = 1;      // bus
        2: reset_bit = 3;      // reg
        3: reset_bit = 2;      // hr
        4: reset_bit = 4;      // link bank 7
        5: reset_bit = 5;      // link bank 6
        6: reset_bit = 6;      // link bank 2
        default: reset_bit = 7; // link bank 3
    endcase
endfunction

function automatic integer periods_of(input real sim_ns);
    periods_of = $rtoi((sim_ns - zero_ns) / 10.0);
endfunction

`ifndef TB_NETLIST
// Reset line of the domain of one SOFT_RESET bit
function automatic bit domain_reset(input integer number);
    case (number)
        0: domain_reset = dut.dp_rst;
        1: domain_reset = dut.bus_rst;
        2: domain_reset = dut.hr_rst;
        3: domain_reset = dut.reg_rst;
        default: domain_reset = dut.link_rst[number - 4];
    endcase
endfunction

// Access at the port of a domain right after its reset ends. A host frame
// lasts 2.56 us, longer than the 640 ns of SOFT_RESET, so the reg case is
// made by reg_first_cycle_write with a stretched reset request.
task automatic first_cycle_access(input integer number);
    real release_ns;
    begin
        wait (domain_reset(number) == 1'b1);
        wait (domain_reset(number) == 1'b0);
        release_ns = $realtime;
        if (number == 0) begin
            host.config_write(24'h200000, 32'h0000_0004);
            check_read(24'h200000, 32'h0000_0004, "WINDOW written just after a dp reset");
            $display("tb_top: dp access %.0f ns after the release", host.last_request_ns - release_ns);
        end else if (number == 1) begin
            board.flip_ready_at_next_edge = 1'b1;
        end
    end
endtask

// Time from the end of a stretched reg reset request to the fall of reg_rst
real reg_release_latency_ns = -1.0;

task automatic stretched_reg_reset(input real request_ns, output real fall_ns);
    real release_at;
    begin
        force dut.soft_reset[3] = 1'b1;
        wait (dut.reg_rst == 1'b1);
        if (reg_release_latency_ns < 0.0)
            release_at = $realtime + 1.0e3;
        else
            release_at = request_ns - reg_release_latency_ns - 15.0;
        if (release_at > $realtime)
            #(release_at - $realtime);
        release dut.soft_reset[3];
        release_at = $realtime;
        wait (dut.reg_rst == 1'b0);
        fall_ns = $realtime;
        reg_release_latency_ns = fall_ns - release_at;
    end
endtask

// A write whose request point is in the first reg_clk cycle after reg_rst
// falls must be served. Up to four tries absorb the synchronizer phase.
task automatic reg_first_cycle_write;
    real    fall_ns;
    real    request_ns;
    real    start_ns;
    integer attempt;
    bit     placed;
    begin
        stretched_reg_reset(-1.0, fall_ns);
        placed = 1'b0;
        for (attempt = 0; attempt < 4 && !placed; attempt = attempt + 1) begin
            while (host.busy) #(40.0);
            start_ns = $realtime + 3.0e3;
            request_ns = start_ns + host.SETUP_NS + 63.5 * host.SCK_NS;
            fork
                host.config_write_at(SCRATCH, 32'h0000_3A00 + attempt, request_ns);
                stretched_reg_reset(request_ns, fall_ns);
            join
            placed = (request_ns >= fall_ns && request_ns < fall_ns + 40.0);
            $display("tb_top: reg request point %.1f ns after reg_rst fell", request_ns - fall_ns);
            if (placed)
                check_read(SCRATCH, 32'h0000_3A00 + attempt, "SCRATCH written in the first cycle after a reg reset");
        end
        if (!placed) begin
            errors = errors + 1;
            $display("tb_top: ERROR no write reached the first cycle after a reg reset");
        end
    end
endtask
`endif

task automatic run_resets;
    integer step;
    integer number;
    integer tile;
    integer first_tile;
    integer last_tile;
    real    start_ns;
    real    back_ns;
    real    rejoin_ns;
    begin
        if (resets != 0) begin
`ifdef TB_NETLIST
            $display("tb_top: ERROR domain resets need the RTL reset nets");
            errors = errors + 1;
`else
            reg_first_cycle_write;
            for (step = 0; step < reset_domains; step = step + 1) begin
                number = reset_bit(step);
                wait_model(reset_first_us * 1.0e3 + step * reset_spacing_us * 1.0e3);
                while (board.ready == 1'b0)
                    #(100.0);
                start_ns = $realtime;

                // Open the window at once, because singles of events in
                // flight can reach the bus before the domain is back.
                singles.add_window(periods_of(start_ns - LOSS_BEFORE_NS),
                                   periods_of(start_ns + 1.2e6));
                // A record on the wire when the bus domain resets is cut short
                if (number == 1)
                    board.cut_allowed = 1'b1;
                fork
                    host.config_write(SOFT_RESET, 32'd1 << number);
                    first_cycle_access(number);
                join
                #(2.0e3);
                while ((dut.rx_aligned != 16'hFFFF || dut.dp_rst) && $realtime - start_ns < 1.2e6)
                    #(100.0);
                back_ns = $realtime;
                board.cut_allowed = 1'b0;
                if (back_ns - start_ns >= 1.2e6) begin
                    errors = errors + 1;
                    $display("tb_top: ERROR not aligned 1.2 ms after the reset of domain bit %0d", number);
                end
                rejoin_ns = back_ns;
                if (number == 0 || number >= 4) begin
                    first_tile = (number == 0) ? 0 : 4 * (number - 4);
                    last_tile  = (number == 0) ? 15 : first_tile + 3;
                    for (tile = first_tile; tile <= last_tile; tile = tile + 1)
                        while (tb_top.last_mark_ns[tile] < back_ns && $realtime - back_ns < MARK_WAIT_NS)
                            #(100.0);
                    if ($realtime - back_ns >= MARK_WAIT_NS) begin
                        errors = errors + 1;
                        $display("tb_top: ERROR no time mark from tiles %0d to %0d within %.0f us of the reset of domain bit %0d",
                                 first_tile, last_tile, MARK_WAIT_NS / 1.0e3, number);
                    end
                    rejoin_ns = $realtime;
                end
                singles.close_window(periods_of(rejoin_ns + LOSS_AFTER_NS));
                $display("tb_top: reset of domain bit %0d at %.2f us, back at %.2f us, rejoined at %.2f us",
                         number, (start_ns - zero_ns) / 1.0e3, (back_ns - zero_ns) / 1.0e3,
                         (rejoin_ns - zero_ns) / 1.0e3);
            end
`endif
        end
    end
endtask

// =============================================================================
// Domain resets with no traffic
// =============================================================================
// REJECTS counts records that the board rejected and HR_ERRORS read
// time-outs and stray words, so a reset of the bus or hr domain alone in a
// quiet interval must leave both as they are. Each case is made after an
// odd number of events, so that an event toggle cleared by the reset would
// show as one more event.
localparam real QUIET_RESET_WAIT_NS = 20.0e3;

task automatic wait_domain_reset(input integer number);
    real start_ns;
    begin
`ifdef TB_NETLIST
        errors = errors + 1;
        $display("tb_top: ERROR the quiet domain resets need the RTL reset nets");
`else
        start_ns = $realtime;
        while (domain_reset(number) !== 1'b1 && $realtime - start_ns < QUIET_RESET_WAIT_NS)
            #(10.0);
        while (domain_reset(number) !== 1'b0 && $realtime - start_ns < QUIET_RESET_WAIT_NS)
            #(10.0);
        if ($realtime - start_ns >= QUIET_RESET_WAIT_NS) begin
            errors = errors + 1;
            $display("tb_top: ERROR the reset of domain bit %0d did not rise and fall within %.0f us", number,
                     QUIET_RESET_WAIT_NS / 1.0e3);
        end
`endif
        #(QUIET_RESET_WAIT_NS);
    end
endtask

task automatic quiet_domain_resets;
    reg [31:0] previous;
    reg [31:0] value;
    reg [31:0] status;
    integer    polls;
    begin
        // REJECTS across a bus reset
        if (board.rejects % 2 != 1 || board.rejects != board.reject_limit) begin
            errors = errors + 1;
            $display("tb_top: ERROR the board rejected %0d records before the bus reset, the case needs %0d (odd)",
                     board.rejects, board.reject_limit);
        end
        host.config_read(REJECTS, previous);
        host.config_write(SOFT_RESET, 32'd1 << 1);
        wait_domain_reset(1);
        host.config_read(REJECTS, value);
        $display("tb_top: REJECTS %0d before and %0d after a bus reset alone, %0d records rejected by the board",
                 previous, value, board.rejects);
        if (value != previous) begin
            errors = errors + 1;
            $display("tb_top: ERROR REJECTS went from %0d to %0d across a bus reset with no traffic", previous, value);
        end

        // One read time-out, then HR_ERRORS across an hr reset
        host.config_read(HR_ERRORS, previous);
        memory.mute_reads = 1;
        host.config_write(CAPTURE_ADDRESS, 32'd0);
        status = 32'd0;
        for (polls = 0; polls < 64 && !status[0]; polls = polls + 1)
            host.config_read(OUTPUT_STATUS, status);
        host.config_read(HR_ERRORS, value);
        if (memory.muted_reads != 1 || !status[0] || value != previous + 1 || value % 2 != 1) begin
            errors = errors + 1;
            $display("tb_top: ERROR %0d read bursts left without data, read-back %0s, HR_ERRORS from %0d to %0d, the case needs one time-out counted and an odd total",
                     memory.muted_reads, status[0] ? "done" : "not done", previous, value);
        end
        previous = value;
        host.config_write(SOFT_RESET, 32'd1 << 2);
        wait_domain_reset(2);
        status = 32'd0;
        for (polls = 0; polls < 64 && !status[4]; polls = polls + 1)
            host.config_read(OUTPUT_STATUS, status);
        host.config_read(HR_ERRORS, value);
        $display("tb_top: HR_ERRORS %0d before and %0d after an hr reset alone, %0d read time-out made by the memory",
                 previous, value, memory.muted_reads);
        if (value != previous) begin
            errors = errors + 1;
            $display("tb_top: ERROR HR_ERRORS went from %0d to %0d across an hr reset with no traffic", previous, value);
        end
    end
endtask
