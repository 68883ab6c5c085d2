// -----------------------------------------------------------------------------
// tb_board.sv  Coincidence-board model with stalls and rejects
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps
`include "tb_defines.svh"

module tb_board #(
    parameter integer SEED       = 23,
    parameter real    CLOCK_TO_Q = 4.0,
    parameter integer SKID_EDGES = 5
) (
    input  wire        clk,
    input  wire        valid,
    input  wire        first,
    input  wire [15:0] data,
    output reg         ready,
    output reg         reject
);

    // =========================================================================
    // Settings from the scenario
    // =========================================================================
    integer stall_per_mille    = 0;     // chance per cycle that a short stall starts
    integer stall_max_cycles   = 40;
    integer reject_per_mille   = 0;     // chance that a complete record is rejected
    integer reject_limit       = -1;    // rejects after which every record is taken, -1 for none
    real    long_stall_from_ns = -1.0;
    real    long_stall_to_ns   = -1.0;
    bit     hold               = 1'b0;  // bus stall of the scenario's control file
    bit     flip_ready_at_next_edge = 1'b0;
    bit     cut_allowed        = 1'b0;  // set by the testbench around a bus reset
    bit     watching           = 1'b0;  // set once the power-up resets are over
    integer power_up_words     = 0;

    integer words         = 0;
    integer singles_taken = 0;
    integer rejects       = 0;
    integer cut_records   = 0;
    integer stall_cycles  = 0;
    integer errors        = 0;
    real    last_word_ns  = 0.0;

    integer    seed = SEED;
    integer    stall_left = 0;
    integer    edges_since_ready_low = 0;
    integer    word_index = -1;
    reg [63:0] record;
    real       first_word_ns;
    reg [63:0] rejected_record [0:1];
    reg        replay_due      [0:1];
    reg        next_ready;

    initial begin
        ready  = 1'b1;
        reject = 1'b0;
        replay_due[0] = 1'b0;
        replay_due[1] = 1'b0;
    end

    task automatic error(input string text);
        begin
            errors = errors + 1;
            if (errors <= 8)
                $display("%t tb_board: ERROR %0s", $realtime, text);
        end
    endtask

    // =========================================================================
    // Words, sampled on the rising edge of the forwarded clock
    // =========================================================================
    always @(posedge clk) begin
        reject <= #(CLOCK_TO_Q) 1'b0;

        // Skid after ready low
        if (!ready)
            edges_since_ready_low = edges_since_ready_low + 1;
        else
            edges_since_ready_low = 0;

        if (!watching) begin
            if (valid !== 1'b0)
                power_up_words = power_up_words + 1;
        end else if (valid === 1'b1) begin
            words = words + 1;
            last_word_ns = $realtime;
            if (`UNKNOWN({first, data}))
                error("unknown bus word");
            if (!ready && edges_since_ready_low > SKID_EDGES)
                error($sformatf("word %0d edges after ready went low", edges_since_ready_low));
            if (first) begin
                if (word_index >= 1 && word_index <= 3) begin
                    cut_records = cut_records + 1;
                    if (!cut_allowed)
                        error($sformatf("record cut after %0d words outside a bus reset", word_index));
                end
                word_index = 0;
                first_word_ns = $realtime;
            end else if (word_index < 0 || word_index >= 4) begin
                error("word without a first word");
            end
            if (word_index >= 0 && word_index < 4) begin
                record = {record[47:0], data};
                word_index = word_index + 1;
                if (word_index == 4)
                    complete_record;
            end
        end else if (word_index >= 1 && word_index <= 3) begin
            cut_records = cut_records + 1;
            if (!cut_allowed)
                error($sformatf("gap inside a record after %0d words", word_index));
            word_index = -1;
        end

        // Ready for the next edge
        if (flip_ready_at_next_edge) begin
            flip_ready_at_next_edge = 1'b0;
            next_ready = ~ready;
        end else if (hold || (long_stall_from_ns >= 0.0 && $realtime >= long_stall_from_ns &&
                              $realtime < long_stall_to_ns)) begin
            next_ready = 1'b0;
        end else if (stall_left > 0) begin
            stall_left = stall_left - 1;
            next_ready = 1'b0;
        end else begin
            next_ready = 1'b1;
            if (stall_per_mille > 0 && ($unsigned($random(seed)) % 1000) < stall_per_mille)
                stall_left = 1 + ($unsigned($random(seed)) % stall_max_cycles);
        end
        if (!next_ready)
            stall_cycles = stall_cycles + 1;
        ready <= #(CLOCK_TO_Q) next_ready;
    end

    // A rejected record must come back before any later record of its queue
    task automatic complete_record;
        integer queue;
        begin
            queue = record[2];
            if (replay_due[queue]) begin
                replay_due[queue] = 1'b0;
                if (record !== rejected_record[queue])
                    error($sformatf("%0s queue sent %016h after rejecting %016h",
                                    queue ? "late" : "live", record, rejected_record[queue]));
            end
            if (reject_per_mille > 0 && ($unsigned($random(seed)) % 1000) < reject_per_mille &&
                (reject_limit < 0 || rejects < reject_limit)) begin
                rejects = rejects + 1;
                reject <= #(CLOCK_TO_Q) 1'b1;
                rejected_record[queue] = record;
                replay_due[queue] = 1'b1;
            end else begin
                singles_taken = singles_taken + 1;
                tb_top.singles.single(record, first_word_ns);
            end
        end
    endtask

endmodule
