// -----------------------------------------------------------------------------
// betimes_pet_top.v  Detector-module back end, board top level
// -----------------------------------------------------------------------------
`default_nettype none

module betimes_pet_top #(
    parameter TABLE_DIR = "data/tables"
) (
    // reference and oscillator
    input  wire        ref_clk_p,
    input  wire        sync_p,
    input  wire        osc_25,

    // tile links and tile SPI
    input  wire [31:0] tile_lane_p,
    output wire [15:0] tile_spi_sck,
    output wire [15:0] tile_spi_cs_n,
    output wire [15:0] tile_spi_mosi,
    input  wire [15:0] tile_spi_miso,

    // HyperRAM
    output wire        hr_ck,
    output wire        hr_ck_n,
    output wire        hr_cs_n,
    output wire        hr_reset_n,
    inout  wire        hr_rwds,
    inout  wire [7:0]  hr_dq,

    // output bus
    output wire        bus_clk_out,
    output wire [15:0] bus_data,
    output wire        bus_valid,
    output wire        bus_first,
    input  wire        bus_ready,
    input  wire        bus_reject,

    // host SPI
    input  wire        host_sck,
    input  wire        host_cs_n,
    input  wire        host_mosi,
    output wire        host_miso
);

    // =========================================================================
    // Clocks and resets
    // =========================================================================
    wire       dp_clk, bus_clk, reg_clk, hr_clk, hr_ck_clk, hr_rd_clk;
    wire       link_eclk_left, link_eclk_right, link_clk_left, link_clk_right;
    wire       dp_rst, bus_rst, hr_rst, reg_rst;
    wire [3:0] link_rst;
    wire [1:0] link_pll_lock;
    wire [7:0] soft_reset;
    wire       link_pll_rst, dcsc_sel;
    wire       hr_rd_phase_step, hr_rd_phase_late;

    clock_reset clocks (
        .ref_clk             (ref_clk_p),
        .osc_25              (osc_25),
        .link_pll_rst        (link_pll_rst),
        .dcsc_sel            (dcsc_sel),
        .soft_reset          (soft_reset),
        .hr_rd_phase_step    (hr_rd_phase_step),
        .hr_rd_phase_late    (hr_rd_phase_late),
        .dp_clk              (dp_clk),
        .bus_clk             (bus_clk),
        .reg_clk             (reg_clk),
        .hr_clk              (hr_clk),
        .hr_ck_clk           (hr_ck_clk),
        .hr_rd_clk           (hr_rd_clk),
        .link_eclk_left      (link_eclk_left),
        .link_eclk_right     (link_eclk_right),
        .link_clk_left       (link_clk_left),
        .link_clk_right      (link_clk_right),
        .dp_rst              (dp_rst),
        .bus_rst             (bus_rst),
        .hr_rst              (hr_rst),
        .reg_rst             (reg_rst),
        .link_rst            (link_rst),
        .link_pll_lock_left  (link_pll_lock[0]),
        .link_pll_lock_right (link_pll_lock[1])
    );

    // =========================================================================
    // Configuration bus, every unit answers its own range
    // =========================================================================
    wire        cfg_wr, cfg_rd;
    wire [23:0] cfg_addr;
    wire [31:0] cfg_wdata;
    wire [31:0] cfg_rdata_rx      [0:15];
    wire [31:0] cfg_rdata_builder, cfg_rdata_estimator, cfg_rdata_pce;
    wire [31:0] cfg_rdata_completion, cfg_rdata_output, cfg_rdata_link_counters;

    wire [31:0] cfg_rdata_chain [0:16];
    reg  [31:0] cfg_rdata;

    wire [31:0] cfg_rdata_correct [0:3];

    assign cfg_rdata_chain[0] = cfg_rdata_builder | cfg_rdata_estimator | cfg_rdata_pce |
                                cfg_rdata_completion | cfg_rdata_output |
                                cfg_rdata_correct[0] | cfg_rdata_correct[1] |
                                cfg_rdata_correct[2] | cfg_rdata_correct[3];

    // =========================================================================
    // dp reset copies
    // =========================================================================
    // Every dp unit, receiver and configuration stage takes its own copy of
    // dp_rst through two registers, the second placed beside its loads. One
    // reset net across the die was the worst dp_clk path, and with a single
    // register a receiver's copy still sat halfway to the synchronizer. The
    // floorplan holds the receivers' second registers in their bank regions.
    // Every copy is two cycles late alike, so the units still enter and leave
    // reset together. The first register of a copy is its next value, which
    // the receivers and the builder's room flops take, so their FIFO valid
    // and hit_room ports are low in every cycle of the reset without a gate.
    localparam COPY_RX = 0, COPY_GROUP = 16, COPY_COUNTERS = 20, COPY_BUILDER = 21,
               COPY_ESTIMATOR = 22, COPY_PCE = 23, COPY_COMPLETION = 24,
               COPY_OUTPUT = 25, COPY_CONTROL = 26, COPY_STAGE = 27;
    localparam COPIES = 41;

    // Yosys merges the bits of one vector register with equal inputs even
    // under keep, so each register has an always block of its own.
    wire [COPIES-1:0] dp_rst_copy;
    wire [COPIES-1:0] dp_rst_next;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : dp_resets
            reg dp_rst_q;
            reg dp_rst_unit;

            initial dp_rst_q    = 1'b1;
            initial dp_rst_unit = 1'b1;

            (* keep *)
            always @(posedge dp_clk)
                dp_rst_q <= dp_rst;

            (* keep *)
            always @(posedge dp_clk)
                dp_rst_unit <= dp_rst_q;

            assign dp_rst_copy[copy] = dp_rst_unit;
            assign dp_rst_next[copy] = dp_rst_q;
        end
    endgenerate

    // The bus is registered once on the way to each group of units and once
    // on the way back, because the units span the die. The bridge waits two
    // more cycles for read data to match.
    localparam STAGES = 14;
    localparam STAGE_COUNTERS = 8, STAGE_BUILDER = 9, STAGE_ESTIMATOR = 10,
               STAGE_PCE = 11, STAGE_COMPLETION = 12, STAGE_OUTPUT = 13;

    wire [STAGES-1:0]    stage_wr, stage_rd;
    wire [24*STAGES-1:0] stage_addr;
    // the counter bank takes no write data
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32*STAGES-1:0] stage_wdata;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : cfg_stages
            cfg_stage copy (
                .clk       (dp_clk),
                .rst       (dp_rst_copy[COPY_STAGE + stage]),
                .in_wr     (cfg_wr),
                .in_rd     (cfg_rd),
                .in_addr   (cfg_addr),
                .in_wdata  (cfg_wdata),
                .out_wr    (stage_wr[stage]),
                .out_rd    (stage_rd[stage]),
                .out_addr  (stage_addr[24 * stage +: 24]),
                .out_wdata (stage_wdata[32 * stage +: 32])
            );
        end
    endgenerate

    // The counter bank answers from a block RAM output without its output
    // register, 4.1 ns after the clock, so it is ORed in last. keep holds the
    // other units' OR as one net, which stops synthesis from folding the
    // bank into the tree.
    (* keep *) wire [31:0] cfg_rdata_units = cfg_rdata_chain[16];

    always @(posedge dp_clk)
        cfg_rdata <= cfg_rdata_units | cfg_rdata_link_counters;

    // =========================================================================
    // Registers, tile SPI and reference monitor
    // =========================================================================
    wire        epoch_valid;
    wire [31:0] ref_phase;
    wire        sync_seen;
    wire [31:0] sync_jump;
    wire        sync_known;
    wire        host_miso_data;

    control registers (
        .host_sck      (host_sck),
        .host_cs_n     (host_cs_n),
        .host_mosi     (host_mosi),
        .host_miso     (host_miso_data),
        .reg_clk       (reg_clk),
        .reg_rst       (reg_rst),
        .soft_reset    (soft_reset),
        .link_pll_lock (link_pll_lock),
        .tile_spi_sck  (tile_spi_sck),
        .tile_spi_cs_n (tile_spi_cs_n),
        .tile_spi_mosi (tile_spi_mosi),
        .tile_spi_miso (tile_spi_miso),
        .dp_clk        (dp_clk),
        .dp_rst        (dp_rst_copy[COPY_CONTROL]),
        .cfg_wr        (cfg_wr),
        .cfg_rd        (cfg_rd),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .epoch_valid   (epoch_valid),
        .ref_phase     (ref_phase),
        .sync_seen     (sync_seen),
        .sync_jump     (sync_jump),
        .sync_known    (sync_known),
        .dcsc_sel      (dcsc_sel),
        .link_pll_rst  (link_pll_rst),
        .ref_clk       (ref_clk_p),
        .sync_p        (sync_p)
    );

    assign host_miso = host_cs_n ? 1'bz : host_miso_data;

    // Each correction engine and the builder take their own registered copy
    // of epoch_valid, placed beside the loads, because the one net from the
    // monitor to the four engines missed dp_clk. All copies are one cycle
    // late alike, so the engines and the builder still see the epoch change
    // in the same cycle.
    localparam EPOCH_BUILDER = 4;
    wire [4:0] epoch_valid_copy;

    genvar epoch;
    generate
        for (epoch = 0; epoch < 5; epoch = epoch + 1) begin : epoch_copies
            reg epoch_valid_q;

            initial epoch_valid_q = 1'b1;

            (* keep *)
            always @(posedge dp_clk)
                epoch_valid_q <= epoch_valid;

            assign epoch_valid_copy[epoch] = epoch_valid_q;
        end
    endgenerate

    // Each engine takes the reference phase through a copy of its own, one
    // cycle late like its epoch_valid
    wire [127:0] ref_phase_copy;

    generate
        for (epoch = 0; epoch < 4; epoch = epoch + 1) begin : phase_copies
            reg [31:0] ref_phase_q;

            initial ref_phase_q = 32'd0;

            (* keep *)
            always @(posedge dp_clk)
                ref_phase_q <= ref_phase;

            assign ref_phase_copy[32 * epoch +: 32] = ref_phase_q;
        end
    endgenerate

    // The sync jump reaches each engine a cycle late too
    wire [3:0]   sync_seen_copy;
    wire [127:0] sync_jump_copy;
    wire [3:0]   sync_known_copy;

    generate
        for (epoch = 0; epoch < 4; epoch = epoch + 1) begin : sync_copies
            reg        sync_seen_q;
            reg [31:0] sync_jump_q;
            reg        sync_known_q;

            initial begin
                sync_seen_q  = 1'b0;
                sync_jump_q  = 32'd0;
                sync_known_q = 1'b0;
            end

            (* keep *)
            always @(posedge dp_clk) begin
                sync_seen_q  <= sync_seen;
                sync_jump_q  <= sync_jump;
                sync_known_q <= sync_known;
            end

            assign sync_seen_copy[epoch]              = sync_seen_q;
            assign sync_jump_copy[32 * epoch +: 32]   = sync_jump_q;
            assign sync_known_copy[epoch]             = sync_known_q;
        end
    endgenerate

    // =========================================================================
    // Tile receivers and correction
    // =========================================================================
    wire [15:0]   rx_aligned;
    wire [15:0]   hit_wr, hit_room;
    wire [1727:0] hit_wdata;
    wire [15:0]   link_fifo_valid, link_fifo_ready;
    wire [575:0]  link_fifo_data;
    wire [15:0]   link_events_take, link_events_ready;
    wire [575:0]  link_events_counts;

    // One relay register per bank between the link reset synchronizer and
    // the bank's receivers, because the route across the die exceeds a link
    // clock period. keep stops the relays from merging.
    reg [1:0] link_rst_relay_left;
    reg [1:0] link_rst_relay_right;
    wire [3:0] link_rst_relay = {link_rst_relay_right, link_rst_relay_left};

    initial begin
        link_rst_relay_left  = 2'b11;
        link_rst_relay_right = 2'b11;
    end

    (* keep *)
    always @(posedge link_clk_left)
        link_rst_relay_left <= link_rst[1:0];

    (* keep *)
    always @(posedge link_clk_right)
        link_rst_relay_right <= link_rst[3:2];

    genvar tile;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : tiles
            // tiles 0 to 7 on the left (banks 7 and 6), 8 to 15 on the right
            tile_rx #(
                .TILE (tile)
            ) receiver (
                .tile_lane_p (tile_lane_p[2 * tile + 1 : 2 * tile]),
                .eclk        (tile < 8 ? link_eclk_left : link_eclk_right),
                .link_clk    (tile < 8 ? link_clk_left : link_clk_right),
                .link_rst       (link_rst[tile / 4]),
                .link_rst_relay (link_rst_relay[tile / 4]),
                .dp_clk      (dp_clk),
                .dp_rst      (dp_rst_copy[COPY_RX + tile]),
                .dp_rst_next (dp_rst_next[COPY_RX + tile]),
                .fifo_valid  (link_fifo_valid[tile]),
                .fifo_data   (link_fifo_data[36 * tile + 35 : 36 * tile]),
                .fifo_ready  (link_fifo_ready[tile]),
                .rx_aligned    (rx_aligned[tile]),
                .events_take   (link_events_take[tile]),
                .events_counts (link_events_counts[36 * tile + 35 : 36 * tile]),
                .events_ready  (link_events_ready[tile]),
                .cfg_wr        (stage_wr[tile / 4]),
                .cfg_rd        (stage_rd[tile / 4]),
                .cfg_addr      (stage_addr[24 * (tile / 4) +: 24]),
                .cfg_wdata     (stage_wdata[32 * (tile / 4) +: 32]),
                .cfg_rdata     (cfg_rdata_rx[tile])
            );

            assign cfg_rdata_chain[tile + 1] = cfg_rdata_chain[tile] | cfg_rdata_rx[tile];
        end
    endgenerate

    // counters of all sixteen receivers
    link_counters receiver_counters (
        .clk           (dp_clk),
        .rst           (dp_rst_copy[COPY_COUNTERS]),
        .events_take   (link_events_take),
        .events_counts (link_events_counts),
        .events_ready  (link_events_ready),
        .cfg_wr        (stage_wr[STAGE_COUNTERS]),
        .cfg_rd        (stage_rd[STAGE_COUNTERS]),
        .cfg_addr      (stage_addr[24 * (STAGE_COUNTERS) +: 24]),
        .cfg_rdata     (cfg_rdata_link_counters)
    );

    // four tiles per correction engine
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : groups
            correct_group #(
                .FIRST_TILE (4 * group),
                .TABLE_DIR  (TABLE_DIR)
            ) correction (
                .dp_clk      (dp_clk),
                .dp_rst      (dp_rst_copy[COPY_GROUP + group]),
                .fifo_valid  (link_fifo_valid[4 * group + 3 : 4 * group]),
                .fifo_data   (link_fifo_data[144 * group + 143 : 144 * group]),
                .fifo_ready  (link_fifo_ready[4 * group + 3 : 4 * group]),
                .rx_aligned  (rx_aligned[4 * group + 3 : 4 * group]),
                .epoch_valid (epoch_valid_copy[group]),
                .ref_phase   (ref_phase_copy[32 * group +: 32]),
                .sync_seen   (sync_seen_copy[group]),
                .sync_jump   (sync_jump_copy[32 * group +: 32]),
                .sync_known  (sync_known_copy[group]),
                .hit_wr      (hit_wr[4 * group + 3 : 4 * group]),
                .hit_wdata   (hit_wdata[432 * group + 431 : 432 * group]),
                .hit_room    (hit_room[4 * group + 3 : 4 * group]),
                .cfg_wr      (stage_wr[4 + group]),
                .cfg_rd      (stage_rd[4 + group]),
                .cfg_addr    (stage_addr[24 * (4 + group) +: 24]),
                .cfg_wdata   (stage_wdata[32 * (4 + group) +: 32]),
                .cfg_rdata   (cfg_rdata_correct[group])
            );
        end
    endgenerate

    // =========================================================================
    // Event builder, estimator lanes, position and completion
    // =========================================================================
    wire [3:0]   key_valid, key_ready;
    wire [103:0] key_beat;
    wire         head_valid, head_ready;
    wire [114:0] head_data;
    wire [3:0]   bin_valid, bin_ready;
    wire [11:0]  bin;
    wire [3:0]   res_valid, res_ready;
    wire [67:0]  res_data;
    wire         info_valid, info_ready;
    wire [52:0]  info_data;
    wire         single_valid, single_ready;
    wire [63:0]  single_data;

    event_builder builder (
        .clk        (dp_clk),
        .rst        (dp_rst_copy[COPY_BUILDER]),
        .room_rst_next (dp_rst_next[COPY_GROUP +: 4]),
        .cfg_wr     (stage_wr[STAGE_BUILDER]),
        .cfg_rd     (stage_rd[STAGE_BUILDER]),
        .cfg_addr   (stage_addr[24 * (STAGE_BUILDER) +: 24]),
        .cfg_wdata  (stage_wdata[32 * (STAGE_BUILDER) +: 32]),
        .cfg_rdata  (cfg_rdata_builder),
        .rx_aligned  (rx_aligned),
        .epoch_valid (epoch_valid_copy[EPOCH_BUILDER]),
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

    estimator #(
        .TABLE_DIR (TABLE_DIR)
    ) lanes (
        .clk       (dp_clk),
        .rst       (dp_rst_copy[COPY_ESTIMATOR]),
        .cfg_wr    (stage_wr[STAGE_ESTIMATOR]),
        .cfg_rd    (stage_rd[STAGE_ESTIMATOR]),
        .cfg_addr  (stage_addr[24 * (STAGE_ESTIMATOR) +: 24]),
        .cfg_wdata (stage_wdata[32 * (STAGE_ESTIMATOR) +: 32]),
        .cfg_rdata (cfg_rdata_estimator),
        .key_valid (key_valid),
        .key_beat  (key_beat),
        .key_ready (key_ready),
        .bin_valid (bin_valid),
        .bin       (bin),
        .bin_ready (bin_ready),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_ready (res_ready)
    );

    pce #(
        .TABLE_DIR (TABLE_DIR)
    ) position (
        .clk        (dp_clk),
        .rst        (dp_rst_copy[COPY_PCE]),
        .cfg_wr     (stage_wr[STAGE_PCE]),
        .cfg_rd     (stage_rd[STAGE_PCE]),
        .cfg_addr   (stage_addr[24 * (STAGE_PCE) +: 24]),
        .cfg_wdata  (stage_wdata[32 * (STAGE_PCE) +: 32]),
        .cfg_rdata  (cfg_rdata_pce),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_ready (head_ready),
        .bin_valid  (bin_valid),
        .bin        (bin),
        .bin_ready  (bin_ready),
        .info_valid (info_valid),
        .info_data  (info_data),
        .info_ready (info_ready)
    );

    completion join_results (
        .clk          (dp_clk),
        .rst          (dp_rst_copy[COPY_COMPLETION]),
        .cfg_wr       (stage_wr[STAGE_COMPLETION]),
        .cfg_rd       (stage_rd[STAGE_COMPLETION]),
        .cfg_addr     (stage_addr[24 * (STAGE_COMPLETION) +: 24]),
        .cfg_wdata    (stage_wdata[32 * (STAGE_COMPLETION) +: 32]),
        .cfg_rdata    (cfg_rdata_completion),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (res_ready),
        .info_valid   (info_valid),
        .info_data    (info_data),
        .info_ready   (info_ready),
        .single_valid (single_valid),
        .single_data  (single_data),
        .single_ready (single_ready)
    );

    // =========================================================================
    // Output bus, list-mode FIFO, spill and capture
    // =========================================================================
    // The capture tap selects its tile in registered stages, beside each
    // receiver and then per group of four, because a 16-way select across
    // the die missed dp_clk. Only the selected tile's words pass, so the
    // stages are ORs.
    wire [3:0] capture_select;
    reg  [15:0]  tap_mine;
    reg  [15:0]  tap_pop_tile;
    reg  [575:0] tap_word_tile;
    reg  [3:0]   tap_pop_group;
    reg  [143:0] tap_word_group;
    reg          tap_pop;
    reg  [35:0]  tap_word;

    initial {tap_pop_tile, tap_pop_group, tap_pop} = 21'd0;

    genvar tap;
    generate
        for (tap = 0; tap < 16; tap = tap + 1) begin : tap_tiles
            always @(posedge dp_clk) begin
                tap_mine[tap]                <= capture_select == tap;
                tap_pop_tile[tap]            <= link_fifo_valid[tap] && link_fifo_ready[tap] && tap_mine[tap];
                tap_word_tile[36*tap +: 36]  <= tap_mine[tap] ? link_fifo_data[36*tap +: 36] : 36'd0;
            end
        end

        for (tap = 0; tap < 4; tap = tap + 1) begin : tap_groups
            always @(posedge dp_clk) begin
                tap_pop_group[tap]          <= |tap_pop_tile[4*tap +: 4];
                tap_word_group[36*tap +: 36] <= tap_word_tile[144*tap +: 36] | tap_word_tile[144*tap+36 +: 36] |
                                                tap_word_tile[144*tap+72 +: 36] | tap_word_tile[144*tap+108 +: 36];
            end
        end
    endgenerate

    always @(posedge dp_clk) begin
        tap_pop  <= |tap_pop_group;
        tap_word <= tap_word_group[35:0] | tap_word_group[71:36] |
                    tap_word_group[107:72] | tap_word_group[143:108];
    end

    output_unit output_path (
        .dp_clk           (dp_clk),
        .dp_rst           (dp_rst_copy[COPY_OUTPUT]),
        .bus_clk          (bus_clk),
        .bus_rst          (bus_rst),
        .hr_clk           (hr_clk),
        .hr_rst           (hr_rst),
        .hr_ck_clk        (hr_ck_clk),
        .hr_rd_clk        (hr_rd_clk),
        .hr_rd_phase_step (hr_rd_phase_step),
        .hr_rd_phase_late (hr_rd_phase_late),
        .cfg_wr           (stage_wr[STAGE_OUTPUT]),
        .cfg_rd           (stage_rd[STAGE_OUTPUT]),
        .cfg_addr         (stage_addr[24 * (STAGE_OUTPUT) +: 24]),
        .cfg_wdata        (stage_wdata[32 * (STAGE_OUTPUT) +: 32]),
        .cfg_rdata        (cfg_rdata_output),
        .single_valid     (single_valid),
        .single_data      (single_data),
        .single_ready     (single_ready),
        .capture_select   (capture_select),
        .tap_pop          (tap_pop),
        .tap_word         (tap_word),
        .bus_clk_out      (bus_clk_out),
        .bus_data         (bus_data),
        .bus_valid        (bus_valid),
        .bus_first        (bus_first),
        .bus_ready        (bus_ready),
        .bus_reject       (bus_reject),
        .hr_ck            (hr_ck),
        .hr_ck_n          (hr_ck_n),
        .hr_cs_n          (hr_cs_n),
        .hr_reset_n       (hr_reset_n),
        .hr_rwds          (hr_rwds),
        .hr_dq            (hr_dq)
    );

endmodule

`default_nettype wire
