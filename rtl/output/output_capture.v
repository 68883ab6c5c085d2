// -----------------------------------------------------------------------------
// output_capture.v  Raw frame capture of one tile into bursts
// -----------------------------------------------------------------------------

module output_capture (
    input  wire          clk,
    input  wire          rst,

    input  wire          enable,
    input  wire [3:0]    tile,
    input  wire          region_full,

    input  wire          tap_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]   tap_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire          burst_ready,
    input  wire [3:0]    read_index,
    output reg  [63:0]   read_data,
    input  wire          burst_done,

    output reg           frame_lost,
    output reg           frame_taken
);

    // =========================================================================
    // Staging, two bursts
    // =========================================================================

    // Block RAM, read only on staged entries, never on the one being written
    (* ram_style = "block", no_rw_check *)
    reg  [63:0]  stage [0:31];
    reg  [5:0]   stage_wr;
    reg  [5:0]   stage_rd;
    reg  [5:0]   stage_count;
    reg          room;

    reg          stage_write;
    reg  [63:0]  stage_word;
    reg  [63:0]  stage_out;

    // The RAM output is registered once more, because its clock-to-out
    // leaves no room for the command multiplexer. The index runs a cycle
    // ahead to make up for it.
    always @(posedge clk) begin
        if (stage_write)
            stage[stage_wr[4:0]] <= stage_word;
        stage_out <= stage[stage_rd[4:0] + {1'b0, read_index}];
        read_data <= stage_out;
    end

    assign burst_ready = stage_count >= 6'd16;

    // =========================================================================
    // Frame assembly
    // =========================================================================

    // A frame is taken only when staging can hold it whole, header and eight
    // data records, so a frame in the capture region is never cut.
    reg  [31:0]  time_count;
    reg          in_frame;
    reg          half;
    reg  [31:0]  first_half;
    reg  [15:0]  lost_since;

    wire first_word = tap_data[35];
    wire last_word  = tap_data[34];
    wire mark       = tap_data[33];
    wire take_frame = tap_valid && first_word && enable && !region_full && room;
    wire [5:0] stage_next = stage_count + {5'd0, stage_write}
                            - (burst_done ? 6'd16 : 6'd0);

    always @(posedge clk)
        if (rst) begin
            time_count   <= 32'd0;
            in_frame     <= 1'b0;
            half         <= 1'b0;
            first_half   <= 32'd0;
            lost_since   <= 16'd0;
            stage_wr     <= 6'd0;
            stage_rd     <= 6'd0;
            stage_count  <= 6'd0;
            room         <= 1'b1;
            stage_write  <= 1'b0;
            stage_word   <= 64'd0;
            frame_lost   <= 1'b0;
            frame_taken  <= 1'b0;
        end else begin
            time_count  <= time_count + 32'd1;
            stage_write <= 1'b0;
            frame_lost  <= 1'b0;
            frame_taken <= 1'b0;
            if (stage_write)
                stage_wr <= stage_wr + 6'd1;
            if (burst_done)
                stage_rd <= stage_rd + 6'd16;

            // A frame needs nine records, and one more can still be in flight.
            stage_count <= stage_next;
            room        <= burst_done || (stage_write ? stage_count <= 6'd20
                                                          : stage_count <= 6'd21);

            // header
            if (take_frame) begin
                stage_write  <= 1'b1;
                stage_word   <= {4'hA, tile, mark, 7'd0, lost_since, time_count};
                lost_since   <= 16'd0;
                frame_taken  <= 1'b1;
                in_frame     <= 1'b1;
                half         <= 1'b1;
                first_half   <= tap_data[31:0];
            end else if (tap_valid && first_word && enable) begin
                frame_lost <= 1'b1;
                if (lost_since != 16'hFFFF)
                    lost_since <= lost_since + 16'd1;
            end

            // payload pairs
            if (tap_valid && in_frame && !first_word) begin
                if (half) begin
                    stage_write <= 1'b1;
                    stage_word  <= {first_half, tap_data[31:0]};
                    half        <= 1'b0;
                end else begin
                    first_half <= tap_data[31:0];
                    half       <= 1'b1;
                end
                if (last_word)
                    in_frame <= 1'b0;
            end
        end

endmodule
