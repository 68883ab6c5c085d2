// -----------------------------------------------------------------------------
// output_unit.v  Output bus, list-mode FIFO, spill and capture
// -----------------------------------------------------------------------------

module output_unit (
    input  wire           dp_clk,
    input  wire           dp_rst,
    input  wire           bus_clk,
    input  wire           bus_rst,
    input  wire           hr_clk,
    input  wire           hr_rst,
    input  wire           hr_ck_clk,
    input  wire           hr_rd_clk,
    output wire           hr_rd_phase_step,
    output wire           hr_rd_phase_late,

    // configuration bus
    input  wire           cfg_wr,
    input  wire           cfg_rd,
    input  wire [23:0]    cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]    cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]    cfg_rdata,

    // singles from completion
    input  wire           single_valid,
    input  wire [63:0]    single_data,
    output wire           single_ready,

    // link FIFO reads of the captured tile, selected outside
    output wire [3:0]     capture_select,
    input  wire           tap_pop,
    input  wire [35:0]    tap_word,

    // coincidence board bus
    output wire           bus_clk_out,
    output wire [15:0]    bus_data,
    output wire           bus_valid,
    output wire           bus_first,
    input  wire           bus_ready,
    input  wire           bus_reject,

    // HyperRAM
    output wire           hr_ck,
    output wire           hr_ck_n,
    output wire           hr_cs_n,
    output wire           hr_reset_n,
    inout  wire           hr_rwds,
    inout  wire [7:0]     hr_dq
);

    // =========================================================================
    // Reset bridges
    // =========================================================================

    wire queue_dp_rst;
    wire queue_bus_rst;
    wire link_dp_rst;
    // link_hr_rst also starts the hr_rd reset synchronizer asynchronously
    /* verilator lint_off SYNCASYNCNET */
    wire link_hr_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire read_rst;

    reset_bridge queue_bridge (
        .clk_a      (dp_clk),
        .rst_a      (dp_rst),
        .clk_b      (bus_clk),
        .rst_b      (bus_rst),
        .rst_a_side (queue_dp_rst),
        .rst_b_side (queue_bus_rst)
    );

    reset_bridge link_bridge (
        .clk_a      (dp_clk),
        .rst_a      (dp_rst),
        .clk_b      (hr_clk),
        .rst_b      (hr_rst),
        .rst_a_side (link_dp_rst),
        .rst_b_side (link_hr_rst)
    );

    // The bridge asserts its resets asynchronously. dp takes them through
    // two more flops, so the FIFO write sides and the spill engine leave and
    // enter reset on the same dp edge.
    wire queue_dp_hold;
    wire link_dp_hold;

    level_sync #(
        .WIDTH (2)
    ) bridge_sync (
        .clk (dp_clk),
        .d   ({link_dp_rst, queue_dp_rst}),
        .q   ({link_dp_hold, queue_dp_hold})
    );

    reset_sync read_reset (
        .clk         (hr_rd_clk),
        .async_reset (link_hr_rst),
        .rst         (read_rst)
    );

    // =========================================================================
    // Registers
    // =========================================================================

    wire        selected = cfg_addr[23:20] == 4'h5;
    reg         capture_enable;
    reg  [3:0]  capture_tile;
    reg  [19:0] capture_addr;
    reg         capture_read;

    always @(posedge dp_clk)
        if (dp_rst) begin
            capture_enable <= 1'b0;
            capture_tile   <= 4'd0;
            capture_addr   <= 20'd0;
            capture_read   <= 1'b0;
        end else begin
            capture_read <= 1'b0;
            if (cfg_wr && selected && cfg_addr[19:0] == 20'h00000) begin
                capture_enable <= cfg_wdata[0];
                capture_tile   <= cfg_wdata[7:4];
            end
            if (cfg_wr && selected && cfg_addr[19:0] == 20'h00001) begin
                capture_addr <= cfg_wdata[19:0];
                capture_read <= 1'b1;
            end
        end

    // =========================================================================
    // Capture tap
    // =========================================================================

    reg         tap_valid;
    reg  [35:0] tap_data;

    always @(posedge dp_clk)
        if (dp_rst) begin
            tap_valid <= 1'b0;
            tap_data  <= 36'd0;
        end else begin
            tap_valid <= tap_pop;
            tap_data  <= tap_word;
        end

    assign capture_select = capture_tile;

    // =========================================================================
    // Input stage
    // =========================================================================

    // Singles pass a two-entry register stage before they are routed. The
    // routing reaches several LUT levels into the spill flags, so it starts
    // from flops of this unit, and single_ready comes from a flop of the stage.
    reg         entry_valid;
    reg  [63:0] entry_data;
    reg         entry_spare_valid;
    reg  [63:0] entry_spare;
    wire        entry_ready;

    wire        entry_arrive = single_valid && single_ready;
    wire        entry_free   = !entry_valid || entry_ready;

    assign single_ready = !dp_rst && !entry_spare_valid;

    always @(posedge dp_clk)
        if (dp_rst) begin
            entry_valid       <= 1'b0;
            entry_spare_valid <= 1'b0;
        end else if (entry_free) begin
            entry_valid       <= entry_spare_valid || entry_arrive;
            entry_spare_valid <= 1'b0;
        end else if (entry_arrive)
            entry_spare_valid <= 1'b1;

    always @(posedge dp_clk) begin
        if (entry_free)
            entry_data <= entry_spare_valid ? entry_spare : single_data;
        if (!entry_spare_valid)
            entry_spare <= single_data;
    end

    // =========================================================================
    // Live queue and list-mode FIFO
    // =========================================================================

    wire        live_room;
    wire [4:0]  live_level;
    wire        live_wr;
    wire [11:0] list_free;
    wire [11:0] list_level;
    wire        list_wr;
    wire [63:0] list_wdata;

    wire        live_valid;
    wire [63:0] live_data;
    wire        live_take;
    wire        live_commit;
    wire        back_valid;
    wire [63:0] back_data;
    wire        back_take;
    wire        back_commit;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH       (64),
        .DEPTH_LOG2  (4),
        .READ_COMMIT (1),
        .TAKE_REFILL (0)
    ) live_queue (
        .wr_clk     (dp_clk),
        .wr_rst     (queue_dp_hold),
        .wr_en      (live_wr),
        .wr_data    (entry_data),
        .wr_commit  (1'b0),
        .wr_discard (1'b0),
        .wr_full    (),
        .wr_free    (),
        .wr_level   (live_level),
        .wr_room    (live_room),
        .rd_clk     (bus_clk),
        .rd_rst     (queue_bus_rst),
        .rd_freeze  (1'b0),
        .rd_valid   (live_valid),
        .rd_data    (live_data),
        .rd_take    (live_take),
        .rd_commit  (live_commit),
        .rd_level   ()
    );

    async_fifo #(
        .WIDTH       (64),
        .DEPTH_LOG2  (11),
        .LATE_DATA   (1),
        .READ_COMMIT (1),
        .TAKE_REFILL (0)
    ) list_fifo (
        .wr_clk     (dp_clk),
        .wr_rst     (queue_dp_hold),
        .wr_en      (list_wr),
        .wr_data    (list_wdata),
        .wr_commit  (1'b0),
        .wr_discard (1'b0),
        .wr_full    (),
        .wr_free    (list_free),
        .wr_level   (list_level),
        .wr_room    (),
        .rd_clk     (bus_clk),
        .rd_rst     (queue_bus_rst),
        .rd_freeze  (1'b0),
        .rd_valid   (back_valid),
        .rd_data    (back_data),
        .rd_take    (back_take),
        .rd_commit  (back_commit),
        .rd_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =========================================================================
    // Bus sender and pins
    // =========================================================================

    wire [15:0] word_data;
    wire        word_valid;
    wire        word_first;
    wire        rejected;

    output_bus_sender sender (
        .clk         (bus_clk),
        .rst         (bus_rst),
        .live_rst    (queue_bus_rst),
        .live_valid  (live_valid),
        .live_data   (live_data),
        .live_take   (live_take),
        .live_commit (live_commit),
        .back_rst    (queue_bus_rst),
        .back_valid  (back_valid),
        .back_data   (back_data),
        .back_take   (back_take),
        .back_commit (back_commit),
        .ready_pin   (bus_ready),
        .reject_pin  (bus_reject),
        .word_data   (word_data),
        .word_valid  (word_valid),
        .word_first  (word_first),
        .rejected    (rejected)
    );

    // Data leave through ODDRX1F with both halves equal, so every bus output
    // has the same cell delay as the forwarded clock, which rises mid-word.
    ODDRX1F bus_clock_cell (.SCLK(bus_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(bus_clk_out));
    ODDRX1F bus_valid_cell (.SCLK(bus_clk), .RST(1'b0), .D0(word_valid), .D1(word_valid), .Q(bus_valid));
    ODDRX1F bus_first_cell (.SCLK(bus_clk), .RST(1'b0), .D0(word_first), .D1(word_first), .Q(bus_first));

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : bus_cells
            ODDRX1F data_cell (.SCLK(bus_clk), .RST(1'b0), .D0(word_data[i]),
                               .D1(word_data[i]), .Q(bus_data[i]));
        end
    endgenerate

    // =========================================================================
    // Spill engine and crossings to hr
    // =========================================================================

    wire [5:0]  cmd_free;
    wire        cmd_wr;
    wire [65:0] cmd_data;
    wire        rsp_valid;
    wire [65:0] rsp_data;
    wire        rsp_take;

    wire        capture_ready;
    wire [3:0]  capture_index;
    wire [63:0] capture_data;
    wire        capture_done;
    wire        capture_full;
    wire [19:0] capture_fill;
    wire [63:0] capture_read_data;
    wire        capture_read_done;
    wire [18:0] ring_level;
    wire [5:0]  stage_level;
    wire        protocol_error;

    output_spill spill (
        .clk               (dp_clk),
        .rst               (dp_rst),
        .single_valid      (entry_valid),
        .single_data       (entry_data),
        .single_ready      (entry_ready),
        .live_room         (live_room),
        .live_wr           (live_wr),
        .list_free         (queue_dp_hold ? 12'd0 : list_free),
        .list_wr           (list_wr),
        .list_wdata        (list_wdata),
        .link_rst          (link_dp_hold),
        .cmd_free          (cmd_free),
        .cmd_wr            (cmd_wr),
        .cmd_data          (cmd_data),
        .rsp_valid         (rsp_valid),
        .rsp_data          (rsp_data),
        .rsp_take          (rsp_take),
        .capture_ready     (capture_ready),
        .capture_index     (capture_index),
        .capture_data      (capture_data),
        .capture_done      (capture_done),
        .capture_full      (capture_full),
        .capture_fill      (capture_fill),
        .capture_read      (capture_read),
        .capture_read_addr (capture_addr),
        .capture_read_data (capture_read_data),
        .capture_read_done (capture_read_done),
        .ring_level        (ring_level),
        .stage_level       (stage_level),
        .protocol_error    (protocol_error)
    );

    wire        frame_lost;
    wire        frame_taken;

    output_capture capture (
        .clk          (dp_clk),
        .rst          (dp_rst),
        .enable       (capture_enable),
        .tile         (capture_tile),
        .region_full  (capture_full),
        .tap_valid    (tap_valid),
        .tap_data     (tap_data),
        .burst_ready  (capture_ready),
        .read_index   (capture_index),
        .read_data    (capture_data),
        .burst_done   (capture_done),
        .frame_lost   (frame_lost),
        .frame_taken  (frame_taken)
    );

    wire        hr_cmd_valid;
    wire [65:0] hr_cmd_data;
    wire [5:0]  hr_cmd_level;
    wire        hr_cmd_take;
    wire [5:0]  hr_rsp_free;
    wire        hr_rsp_wr;
    wire [65:0] hr_rsp_data;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (66),
        .DEPTH_LOG2 (5),
        .LATE_DATA  (1)
    ) commands (
        .wr_clk     (dp_clk),
        .wr_rst     (link_dp_hold),
        .wr_en      (cmd_wr),
        .wr_data    (cmd_data),
        .wr_commit  (1'b0),
        .wr_discard (1'b0),
        .wr_full    (),
        .wr_free    (cmd_free),
        .wr_level   (),
        .wr_room    (),
        .rd_clk     (hr_clk),
        .rd_rst     (link_hr_rst),
        .rd_freeze  (1'b0),
        .rd_valid   (hr_cmd_valid),
        .rd_data    (hr_cmd_data),
        .rd_take    (hr_cmd_take),
        .rd_commit  (1'b0),
        .rd_level   (hr_cmd_level)
    );

    async_fifo #(
        .WIDTH      (66),
        .DEPTH_LOG2 (5)
    ) responses (
        .wr_clk     (hr_clk),
        .wr_rst     (link_hr_rst),
        .wr_en      (hr_rsp_wr),
        .wr_data    (hr_rsp_data),
        .wr_commit  (1'b0),
        .wr_discard (1'b0),
        .wr_full    (),
        .wr_free    (hr_rsp_free),
        .wr_level   (),
        .wr_room    (),
        .rd_clk     (dp_clk),
        .rd_rst     (link_dp_hold),
        .rd_freeze  (1'b0),
        .rd_valid   (rsp_valid),
        .rd_data    (rsp_data),
        .rd_take    (rsp_take),
        .rd_commit  (1'b0),
        .rd_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire read_timeout;
    wire stray_data;
    wire trained;
    wire train_failed;

    output_hyperram hyperram (
        .clk          (hr_clk),
        .rst          (link_hr_rst),
        .ck_clk       (hr_ck_clk),
        .rd_clk       (hr_rd_clk),
        .rd_rst       (read_rst),
        .cmd_valid    (hr_cmd_valid),
        .cmd_data     (hr_cmd_data),
        .cmd_level    (hr_cmd_level),
        .cmd_take     (hr_cmd_take),
        .rsp_free     (hr_rsp_free),
        .rsp_wr       (hr_rsp_wr),
        .rsp_data     (hr_rsp_data),
        .phase_step   (hr_rd_phase_step),
        .phase_late   (hr_rd_phase_late),
        .read_timeout (read_timeout),
        .stray_data   (stray_data),
        .trained      (trained),
        .train_failed (train_failed),
        .hr_ck        (hr_ck),
        .hr_ck_n      (hr_ck_n),
        .hr_cs_n      (hr_cs_n),
        .hr_reset_n   (hr_reset_n),
        .hr_rwds      (hr_rwds),
        .hr_dq        (hr_dq)
    );

    // =========================================================================
    // Event toggles into dp
    // =========================================================================

    // Rejects come at most once per four bus cycles and timeouts once per
    // burst, so a toggle per event is always seen by dp.
    // The toggles keep their value through the reset of their own domain,
    // because dp keeps its copy and would count a cleared toggle as an
    // event. An event in a reset cycle is not counted, and the start values
    // match the copy in dp.
    reg reject_toggle;
    reg timeout_toggle;

    initial {reject_toggle, timeout_toggle} = 2'b00;

    always @(posedge bus_clk)
        if (rejected && !bus_rst)
            reject_toggle <= !reject_toggle;

    always @(posedge hr_clk)
        if ((read_timeout || stray_data) && !link_hr_rst)
            timeout_toggle <= !timeout_toggle;

    wire [1:0] toggles_seen;

    level_sync #(
        .WIDTH (2)
    ) toggle_sync (
        .clk (dp_clk),
        .d   ({timeout_toggle, reject_toggle}),
        .q   (toggles_seen)
    );

    // training state, quasi-static
    wire [1:0] train_seen;

    level_sync #(
        .WIDTH (2)
    ) train_sync (
        .clk (dp_clk),
        .d   ({train_failed, trained}),
        .q   (train_seen)
    );

    reg [1:0] toggles_last;

    initial toggles_last = 2'b00;

    always @(posedge dp_clk)
        toggles_last <= toggles_seen;

    wire reject_event  = toggles_seen[0] != toggles_last[0];
    wire timeout_event = toggles_seen[1] != toggles_last[1];

    // =========================================================================
    // Counter bank
    // =========================================================================

    // Every event counter of the register map keeps a few bits of its own
    // and is folded into a 32-bit word of one LUT RAM by a sweep that
    // visits one counter per cycle, reading it in one cycle and writing the
    // sum in the next. The host reads the RAM through a read port of its
    // own and never holds the sweep, so a counter is folded every nine
    // cycles, and no source gives more than one event per cycle, so the
    // 4-bit counts never wrap. BUS_RESET_DROPS adds a whole queue level at
    // once and keeps 13 bits.
    localparam SOURCES = 9;

    localparam [3:0] BANK_LIVE     = 4'd0,
                     BANK_BACKLOG  = 4'd1,
                     BANK_DROPS    = 4'd5,
                     BANK_REJECTS  = 4'd6,
                     BANK_HR       = 4'd7,
                     BANK_PROTOCOL = 4'd8,
                     BANK_ERRORS   = 4'd9,
                     BANK_FRAMES   = 4'd14,
                     BANK_LOST     = 4'd15;

    reg  [18:0] ring_peak;
    reg  [12:0] queue_level;
    reg         queue_rise;
    reg         queue_swallow;
    reg         queue_rst_last;
    reg         link_rst_last;

    always @(posedge dp_clk)
        if (dp_rst) begin
            ring_peak      <= 19'd0;
            queue_level    <= 13'd0;
            queue_rise     <= 1'b0;
            queue_swallow  <= 1'b0;
            queue_rst_last <= 1'b1;
            link_rst_last  <= 1'b1;
        end else begin
            queue_rst_last <= queue_dp_hold;
            link_rst_last  <= link_dp_hold;

            // The FIFO levels in the first reset cycle still hold every
            // earlier write, and a write during the reset is swallowed.
            queue_level    <= {8'd0, live_level} + {1'd0, list_level};
            queue_rise     <= queue_dp_hold && !queue_rst_last;
            queue_swallow  <= queue_dp_hold && (live_wr || list_wr);
            if (ring_level > ring_peak)
                ring_peak <= ring_level;
        end

    // Events, in sweep order
    wire [SOURCES-1:0] events = {
        frame_lost,
        frame_taken,
        timeout_event,
        protocol_error,
        link_dp_hold && !link_rst_last,
        reject_event,
        entry_valid && entry_ready && !live_wr,
        live_wr,
        1'b0
    };

    wire [3:0] bank_index [0:SOURCES-1];
    assign bank_index[0] = BANK_DROPS;
    assign bank_index[1] = BANK_LIVE;
    assign bank_index[2] = BANK_BACKLOG;
    assign bank_index[3] = BANK_REJECTS;
    assign bank_index[4] = BANK_HR;
    assign bank_index[5] = BANK_PROTOCOL;
    assign bank_index[6] = BANK_ERRORS;
    assign bank_index[7] = BANK_FRAMES;
    assign bank_index[8] = BANK_LOST;

    reg  [3:0]  pending [0:SOURCES-1];
    reg  [12:0] drops_pending;
    reg  [SOURCES-1:0] sweep;
    reg  [3:0]  fold_index;
    reg  [15:0] bank_live;
    reg  [31:0] bank [0:15];

    // Second stage of the fold
    reg         fold_valid;
    reg  [3:0]  fold_at;
    reg  [31:0] fold_old;
    reg  [12:0] fold_add;

    // Host address to bank word: 0x10 to 0x19 keep their low bits, 0x06 and
    // 0x07 move to 14 and 15
    wire [3:0]  host_index = cfg_addr[4] ? cfg_addr[3:0] : {1'b1, cfg_addr[2:0]};
    wire [31:0] bank_word  = bank_live[fold_index] ? bank[fold_index] : 32'd0;
    wire [31:0] host_word  = bank_live[host_index] ? bank[host_index] : 32'd0;

    // The sweep is one-hot, so the clear of a count and the select of the
    // folded count are one AND-OR deep. A binary sweep put nine LUT levels
    // in front of fold_add.
    integer     term;
    reg  [12:0] swept;
    reg  [3:0]  fold_next;

    always @(*) begin
        swept     = sweep[0] ? drops_pending : 13'd0;
        fold_next = sweep[SOURCES-1] ? bank_index[0] : 4'd0;
        for (term = 1; term < SOURCES; term = term + 1) begin
            swept     = swept | (sweep[term] ? {9'd0, pending[term]} : 13'd0);
            fold_next = fold_next | (sweep[term - 1] ? bank_index[term] : 4'd0);
        end
    end

    always @(posedge dp_clk) begin
        if (fold_valid)
            bank[fold_at] <= fold_old + {19'd0, fold_add};
        fold_at  <= fold_index;
        fold_old <= bank_word;
        fold_add <= swept;
    end

    integer source;

    always @(posedge dp_clk)
        if (dp_rst) begin
            for (source = 0; source < SOURCES; source = source + 1)
                pending[source] <= 4'd0;
            drops_pending <= 13'd0;
            sweep         <= {{(SOURCES - 1){1'b0}}, 1'b1};
            fold_index    <= bank_index[0];
            fold_valid    <= 1'b0;
            bank_live     <= 16'd0;
        end else begin
            for (source = 0; source < SOURCES; source = source + 1)
                pending[source] <= (sweep[source] ? 4'd0 : pending[source]) + {3'd0, events[source]};
            drops_pending <= (sweep[0] ? 13'd0 : drops_pending)
                             + (queue_rise ? queue_level : 13'd0)
                             + {12'd0, queue_swallow};
            fold_valid <= 1'b1;
            if (fold_valid)
                bank_live[fold_at] <= 1'b1;
            sweep      <= {sweep[SOURCES-2:0], sweep[SOURCES-1]};
            fold_index <= fold_next;
        end

    // =========================================================================
    // Read port
    // =========================================================================

    // The upper address bits and the word index are decoded apart, so the
    // clear of cfg_rdata stays a few LUT levels from the bus copy.
    wire read_here = cfg_rd && selected && cfg_addr[19:5] == 15'd0;

    always @(posedge dp_clk)
        if (dp_rst || !read_here)
            cfg_rdata <= 32'd0;
        else
            case (cfg_addr[4:0])
                5'h00: cfg_rdata <= {24'd0, capture_tile, 3'd0, capture_enable};
                5'h01: cfg_rdata <= {12'd0, capture_addr};
                5'h02: cfg_rdata <= capture_read_data[63:32];
                5'h03: cfg_rdata <= capture_read_data[31:0];
                5'h04: cfg_rdata <= {26'd0, train_seen, stage_level != 6'd0,
                                     ring_level != 19'd0, capture_full, capture_read_done};
                5'h05: cfg_rdata <= {12'd0, capture_fill};
                5'h12: cfg_rdata <= {13'd0, ring_level};
                5'h13: cfg_rdata <= {13'd0, ring_peak};
                5'h14: cfg_rdata <= {20'd0, list_level};
                5'h06, 5'h07, 5'h10, 5'h11, 5'h15,
                5'h16, 5'h17, 5'h18, 5'h19:
                       cfg_rdata <= host_word;
                default: cfg_rdata <= 32'd0;
            endcase

endmodule
