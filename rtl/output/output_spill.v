// -----------------------------------------------------------------------------
// output_spill.v  Single routing, spill ring and HyperRAM commands
// -----------------------------------------------------------------------------

module output_spill #(
    parameter RING_LOG2    = 18,
    parameter CAPTURE_BASE = 20'h40000,
    parameter CAPTURE_END  = 20'hFFFEF
) (
    input  wire          clk,
    input  wire          rst,

    // singles from completion
    input  wire          single_valid,
    input  wire [63:0]   single_data,
    output wire          single_ready,

    // live and list-mode FIFO write sides, list data a cycle after list_wr
    input  wire          live_room,
    output wire          live_wr,
    input  wire [11:0]   list_free,
    output wire          list_wr,
    output wire [63:0]   list_wdata,

    // dp to hr commands with data a cycle after cmd_wr, hr to dp responses
    input  wire          link_rst,
    input  wire [5:0]    cmd_free,
    output wire          cmd_wr,
    output wire [65:0]   cmd_data,
    input  wire          rsp_valid,
    input  wire [65:0]   rsp_data,
    output wire          rsp_take,

    // raw capture
    input  wire          capture_ready,
    output wire [3:0]    capture_index,
    input  wire [63:0]   capture_data,
    output wire          capture_done,
    output wire          capture_full,
    output wire [19:0]   capture_fill,
    input  wire          capture_read,
    input  wire [19:0]   capture_read_addr,
    output reg  [63:0]   capture_read_data,
    output reg           capture_read_done,

    // status
    output wire [RING_LOG2:0] ring_level,
    output wire [5:0]    stage_level,
    output reg           protocol_error
);

    localparam [RING_LOG2:0] RING = 1 << RING_LOG2;

    localparam [1:0] CMD_DATA  = 2'd0;
    localparam [1:0] CMD_WRITE = 2'd1;
    localparam [1:0] CMD_READ  = 2'd2;

    localparam [1:0] RSP_SPILL_DATA  = 2'd0;
    localparam [1:0] RSP_SPILL_DONE  = 2'd1;
    localparam [1:0] RSP_CAPTURE_DONE = 2'd2;
    localparam [1:0] RSP_CAPTURE_DATA = 2'd3;

    // =========================================================================
    // Ring pointers and staging
    // =========================================================================

    // ring_wr counts bursts and moves only on the write-done response. ring_rd
    // counts records and moves only when a read-back record enters the FIFO.
    reg  [RING_LOG2-4:0] ring_wr;
    reg  [RING_LOG2:0]   ring_rd;

    // Block RAM, read only on staged entries, never on the one being written
    (* ram_style = "block", no_rw_check *)
    reg  [63:0]  stage [0:31];
    reg  [5:0]   stage_wr;
    reg  [5:0]   stage_rd;

    // =========================================================================
    // Pipeline registers
    // =========================================================================

    reg          bypass_valid;
    reg  [63:0]  stage_q;
    reg          back_valid;
    reg  [63:0]  back_data;
    reg          write_busy;
    reg  [4:0]   stream_left;
    reg  [4:0]   stream_addr;
    reg          stream_source;
    reg          stream_valid;
    reg  [4:0]   read_left;
    reg          read_idle;

    reg          header_valid;
    reg  [1:0]   header_kind;
    reg          header_tag;
    reg  [3:0]   header_len;
    reg  [19:0]  header_addr;

    reg          capture_busy;
    reg  [19:0]  capture_wr;

    // The region fills from its base, so the fill count is the write
    // address less the base
    assign capture_fill = capture_wr - CAPTURE_BASE;
    reg  [19:0]  capture_lookup;
    reg          capture_read_wait;
    reg          capture_read_issued;

    // =========================================================================
    // Fill counts and flags
    // =========================================================================

    // The counts are kept as registers, and every flag is computed from the
    // next count, so the decisions below start from flops.
    reg  [RING_LOG2:0] ring_count;
    reg  [5:0]         stage_count;
    reg                ring_empty;
    reg                ring_room;
    reg                stage_empty;
    reg                stage_burst;
    reg                stage_full;
    reg                list_room;
    reg                list_room_burst;
    reg                cmd_room;
    reg                cmd_room_burst;

    assign ring_level  = ring_count;
    assign stage_level = stage_count;

    // =========================================================================
    // Routing
    // =========================================================================

    // A stalled single goes to the FIFO only while ring and staging are empty
    // and no bypass record is in flight, so it never overtakes the backlog.
    wire stage_clear = stage_empty && !bypass_valid;
    wire direct_ok   = ring_empty && stage_clear && list_room;
    wire stage_ok    = !stage_full;

    assign single_ready = !rst && (live_room || direct_ok || stage_ok);

    wire offer       = single_valid && !rst;
    wire route_live  = offer && live_room;
    wire route_list  = offer && !live_room && direct_ok;
    wire route_stage = offer && !live_room && !direct_ok && stage_ok;

    assign live_wr = route_live;

    // =========================================================================
    // Spill decisions
    // =========================================================================

    reg  stream_idle;

    wire take_bypass = ring_empty && !write_busy && !stage_empty && list_room;

    // The read-back register holds the last record of a burst for one cycle
    // before ring_rd moves, so a new read waits for it to empty. A read asks
    // for the rest of the burst at ring_rd but always reserves a whole burst.
    wire [4:0] read_len = 5'd16 - {1'b0, ring_rd[3:0]};

    reg  capture_at_end;
    assign capture_full = capture_at_end;

    wire want_write   = !write_busy && stage_burst && !take_bypass && ring_room
                        && cmd_room_burst;
    wire want_read    = read_idle && !back_valid && !ring_empty
                        && list_room_burst && cmd_room;
    wire want_lookup  = capture_read_wait && !capture_read_issued && cmd_room;
    wire want_capture = !capture_busy && capture_ready && !capture_full
                        && cmd_room_burst;

    // Capture traffic comes last: host reads, then capture bursts.
    wire command_slot       = stream_idle && !link_rst;
    wire issue_write        = command_slot && want_write;
    wire issue_read         = command_slot && want_read && !want_write;
    wire issue_capture_read = command_slot && want_lookup && !want_write && !want_read;
    wire issue_capture      = command_slot && want_capture && !want_write && !want_read
                              && !want_lookup;

    // =========================================================================
    // Response decode
    // =========================================================================

    assign rsp_take = rsp_valid;

    wire [1:0] rsp_kind = rsp_data[65:64];
    wire spill_data   = rsp_valid && rsp_kind == RSP_SPILL_DATA;
    wire spill_done   = rsp_valid && rsp_kind == RSP_SPILL_DONE;
    wire capture_ack  = rsp_valid && rsp_kind == RSP_CAPTURE_DONE;
    wire capture_back = rsp_valid && rsp_kind == RSP_CAPTURE_DATA;

    // A response still seen in the first cycle of an hr reset was sent
    // before it and is taken as usual.
    wire spill_data_ok   = spill_data && !read_idle;
    wire spill_done_ok   = spill_done && write_busy;
    wire capture_ack_ok  = capture_ack && capture_busy;
    wire capture_back_ok = capture_back && capture_read_issued;

    assign capture_done  = capture_ack_ok;

    // Capture records are read two cycles ahead of the stream word
    assign capture_index = stream_left == 5'd0 ? 4'd0 : 4'd1 - stream_left[3:0];

    // =========================================================================
    // List-mode FIFO port
    // =========================================================================

    assign list_wr    = bypass_valid || back_valid || route_list;
    // The FIFO takes its data a cycle after list_wr, so the staging RAM
    // output goes straight into a flop and the choice is made after it
    reg  [63:0]  stage_hold;
    reg  [63:0]  list_hold;
    reg          list_staged;

    always @(posedge clk) begin
        stage_hold  <= stage_q;
        list_hold   <= back_valid ? back_data : single_data;
        list_staged <= bypass_valid;
    end

    assign list_wdata = list_staged ? stage_hold : list_hold;

    // =========================================================================
    // Command port
    // =========================================================================

    // A header is written in the cycle after its issue, and stream words
    // follow from the cycle after that, so the two never meet.
    assign cmd_wr   = (header_valid || stream_valid) && !link_rst;
    // Command data also follow cmd_wr by a cycle
    reg  [65:0]  command_hold;
    reg          command_staged;

    always @(posedge clk) begin
        command_hold   <= header_valid ? {header_kind, header_tag, 27'd0, header_len,
                                          12'd0, header_addr}
                                       : {CMD_DATA, capture_data};
        command_staged <= !header_valid && !stream_source;
    end

    assign cmd_data = command_staged ? {CMD_DATA, stage_hold} : command_hold;

    // =========================================================================
    // Staging memory
    // =========================================================================

    wire [4:0] stage_read_addr = take_bypass ? stage_rd[4:0] : stream_addr;
    always @(posedge clk) begin
        if (route_stage)
            stage[stage_wr[4:0]] <= single_data;
        stage_q <= stage[stage_read_addr];
    end

    // =========================================================================
    // Count updates
    // =========================================================================

    // The ring flags are compared on the present count, and the response
    // and read-back strobes only select.
    wire ring_is_zero  = ring_count == {(RING_LOG2+1){1'b0}};
    wire ring_is_one   = ring_count == {{RING_LOG2{1'b0}}, 1'b1};
    wire ring_below_16 = ring_count <= RING - 16;
    wire ring_below_15 = ring_count <= RING - 15;
    wire ring_below_32 = ring_count <= RING - 32;
    wire ring_below_31 = ring_count <= RING - 31;

    wire [RING_LOG2:0] ring_next = ring_count
                                   + (spill_done_ok ? 16 : 0)
                                   - {{RING_LOG2{1'b0}}, back_valid};

    // The staging count moves by +1, -1, -16 or a sum of them. Every flag is
    // compared on the present count for each move, and the strobes select.
    wire [1:0] stage_move = spill_done_ok ? 2'd2 : take_bypass ? 2'd1 : 2'd0;
    wire [5:0] stage_next = stage_count + {5'd0, route_stage}
                            - {5'd0, take_bypass} - (spill_done_ok ? 6'd16 : 6'd0);

    reg  stage_empty_next;
    reg  stage_burst_next;
    reg  stage_full_next;

    always @(*)
        case ({stage_move, route_stage})
            3'b000:  {stage_empty_next, stage_burst_next, stage_full_next} =
                         {stage_count == 6'd0,  stage_count >= 6'd16, stage_count == 6'd32};
            3'b001:  {stage_empty_next, stage_burst_next, stage_full_next} =
                         {1'b0,                 stage_count >= 6'd15, stage_count == 6'd31};
            3'b010:  {stage_empty_next, stage_burst_next, stage_full_next} =
                         {stage_count == 6'd1,  stage_count >= 6'd17, 1'b0};
            3'b011:  {stage_empty_next, stage_burst_next, stage_full_next} =
                         {stage_count == 6'd0,  stage_count >= 6'd16, stage_count == 6'd32};
            3'b100:  {stage_empty_next, stage_burst_next, stage_full_next} =
                         {stage_count == 6'd16, stage_count >= 6'd32, 1'b0};
            default: {stage_empty_next, stage_burst_next, stage_full_next} =
                         {stage_count == 6'd15, stage_count >= 6'd31, 1'b0};
        endcase

    // The FIFO free count lags by a cycle. One write in this cycle and at most
    // 17 reserved records in the next (a read burst in flight and a bypass
    // record) come off it, so the room flags hold 18 entries back.
    localparam [11:0] HELD_BACK = 12'd18;

    always @(posedge clk)
        if (rst) begin
            ring_count      <= {(RING_LOG2+1){1'b0}};
            stage_count     <= 6'd0;
            ring_empty      <= 1'b1;
            ring_room       <= 1'b1;
            stage_empty     <= 1'b1;
            stage_burst     <= 1'b0;
            stage_full      <= 1'b0;
            list_room       <= 1'b0;
            list_room_burst <= 1'b0;
            cmd_room        <= 1'b0;
            cmd_room_burst  <= 1'b0;
        end else begin
            ring_count      <= ring_next;
            stage_count     <= stage_next;
            ring_empty      <= !spill_done_ok && (back_valid ? ring_is_one : ring_is_zero);
            ring_room       <= spill_done_ok ? (back_valid ? ring_below_31 : ring_below_32)
                                             : (back_valid ? ring_below_15 : ring_below_16);
            stage_empty     <= stage_empty_next;
            stage_burst     <= stage_burst_next;
            stage_full      <= stage_full_next;
            list_room       <= list_free >= HELD_BACK + 12'd1;
            list_room_burst <= list_free >= HELD_BACK + 12'd16;

            // two command words may be written after cmd_free was formed
            cmd_room        <= cmd_free >= 6'd3;
            cmd_room_burst  <= cmd_free >= 6'd19;
        end

    // =========================================================================
    // Sequencing
    // =========================================================================

    // The kind of command is noted in every cycle in the priority of the
    // issue signals, and the header is formed from it in the next cycle,
    // when header_valid follows an issue. The fields it takes do not move
    // at the issue edge, because each is held by the busy or valid flag
    // that its issue requires to be clear. The one exception is a new host
    // capture address in the issue cycle, and that read is issued again.
    localparam [1:0] PICK_WRITE   = 2'd0,
                     PICK_READ    = 2'd1,
                     PICK_LOOKUP  = 2'd2,
                     PICK_CAPTURE = 2'd3;

    reg  [1:0] header_pick;

    always @(posedge clk)
        header_pick <= want_write  ? PICK_WRITE  :
                       want_read   ? PICK_READ   :
                       want_lookup ? PICK_LOOKUP : PICK_CAPTURE;

    always @(*)
        case (header_pick)
            PICK_WRITE: begin
                header_kind = CMD_WRITE;
                header_tag  = 1'b0;
                header_len  = 4'd15;
                header_addr = {{(20-RING_LOG2){1'b0}}, ring_wr[RING_LOG2-5:0], 4'd0};
            end
            PICK_READ: begin
                header_kind = CMD_READ;
                header_tag  = 1'b0;
                header_len  = read_len[3:0] - 4'd1;
                header_addr = {{(20-RING_LOG2){1'b0}}, ring_rd[RING_LOG2-1:0]};
            end
            PICK_LOOKUP: begin
                header_kind = CMD_READ;
                header_tag  = 1'b1;
                header_len  = 4'd0;
                header_addr = capture_lookup;
            end
            default: begin
                header_kind = CMD_WRITE;
                header_tag  = 1'b1;
                header_len  = 4'd15;
                header_addr = capture_wr;
            end
        endcase

    always @(posedge clk)
        if (rst) begin
            ring_wr             <= {(RING_LOG2-3){1'b0}};
            ring_rd             <= {(RING_LOG2+1){1'b0}};
            stage_wr            <= 6'd0;
            stage_rd            <= 6'd0;
            bypass_valid        <= 1'b0;
            back_valid          <= 1'b0;
            write_busy          <= 1'b0;
            stream_left         <= 5'd0;
            stream_addr         <= 5'd0;
            stream_source       <= 1'b0;
            stream_valid        <= 1'b0;
            read_left           <= 5'd0;
            read_idle           <= 1'b1;
            capture_busy        <= 1'b0;
            capture_wr          <= CAPTURE_BASE;
            capture_lookup      <= CAPTURE_BASE;
            capture_at_end      <= 1'b0;
            capture_read_wait   <= 1'b0;
            capture_read_issued <= 1'b0;
            capture_read_done   <= 1'b0;
            capture_read_data   <= 64'd0;
            stream_idle         <= 1'b1;
            header_valid        <= 1'b0;
            protocol_error      <= 1'b0;
        end else begin
            header_valid   <= 1'b0;
            protocol_error <= rsp_valid
                              && !(spill_data_ok || spill_done_ok
                                   || capture_ack_ok || capture_back_ok);

            // list-mode FIFO writes
            if (back_valid)
                ring_rd <= ring_rd + {{RING_LOG2{1'b0}}, 1'b1};
            if (route_stage)
                stage_wr <= stage_wr + 6'd1;

            // bypass
            bypass_valid <= take_bypass;
            if (take_bypass)
                stage_rd <= stage_rd + 6'd1;

            // command streams
            stream_valid <= stream_left != 5'd0;
            stream_idle  <= link_rst || (stream_left == 5'd0 && !issue_write && !issue_capture);
            if (stream_left != 5'd0) begin
                stream_left <= stream_left - 5'd1;
                stream_addr <= stream_addr + 5'd1;
            end

            header_valid <= issue_write || issue_read || issue_capture_read
                            || issue_capture;
            if (issue_write) begin
                write_busy    <= 1'b1;
                stream_left   <= 5'd16;
                stream_addr   <= stage_rd[4:0];
                stream_source <= 1'b0;
            end else if (issue_read) begin
                read_left <= read_len;
                read_idle <= 1'b0;
            end else if (issue_capture_read) begin
                capture_read_issued <= 1'b1;
            end else if (issue_capture) begin
                capture_busy  <= 1'b1;
                stream_left   <= 5'd16;
                stream_source <= 1'b1;
            end

            // responses
            back_valid <= spill_data_ok;
            if (spill_data_ok) begin
                back_data <= rsp_data[63:0];
                read_left <= read_left - 5'd1;
                read_idle <= read_left == 5'd1;
            end
            if (spill_done_ok) begin
                write_busy <= 1'b0;
                stage_rd   <= stage_rd + 6'd16;
                ring_wr    <= ring_wr + {{(RING_LOG2-4){1'b0}}, 1'b1};
            end
            if (capture_ack_ok) begin
                capture_busy <= 1'b0;
                capture_wr     <= capture_wr + 20'd16;
                capture_at_end <= capture_wr + 20'd16 > CAPTURE_END - 20'd15;
            end
            if (capture_back_ok) begin
                capture_read_data   <= rsp_data[63:0];
                capture_read_done   <= 1'b1;
                capture_read_wait   <= 1'b0;
                capture_read_issued <= 1'b0;
            end
            if (capture_read) begin
                capture_lookup      <= CAPTURE_BASE + capture_read_addr;
                capture_read_wait   <= 1'b1;
                capture_read_issued <= 1'b0;
                capture_read_done   <= 1'b0;
            end

            // hr reset seen through the bridge
            if (link_rst) begin
                write_busy          <= 1'b0;
                stream_left         <= 5'd0;
                stream_valid        <= 1'b0;
                read_left           <= 5'd0;
                read_idle           <= 1'b1;
                capture_busy        <= 1'b0;
                capture_read_issued <= 1'b0;
                header_valid        <= 1'b0;
            end
        end

endmodule
