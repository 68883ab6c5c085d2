// -----------------------------------------------------------------------------
// control.v  Host SPI, registers, tile SPI and reference monitor
// -----------------------------------------------------------------------------
module control #(
    parameter SWITCH_CYCLES = 64,
    parameter RESET_CYCLES  = 1024
) (
    // Host SPI
    input          host_sck,
    input          host_cs_n,
    input          host_mosi,
    output         host_miso,

    // reg_clk domain
    input          reg_clk,
    input          reg_rst,
    output [7:0]   soft_reset,
    input  [1:0]   link_pll_lock,

    output [15:0]  tile_spi_sck,
    output [15:0]  tile_spi_cs_n,
    output [15:0]  tile_spi_mosi,
    input  [15:0]  tile_spi_miso,

    // dp_clk domain
    input          dp_clk,
    input          dp_rst,
    output         cfg_wr,
    output         cfg_rd,
    output [23:0]  cfg_addr,
    output [31:0]  cfg_wdata,
    input  [31:0]  cfg_rdata,
    output         epoch_valid,
    output [31:0]  ref_phase,
    output         sync_seen,
    output [31:0]  sync_jump,
    output         sync_known,
    output         dcsc_sel,
    output         link_pll_rst,

    // ref_clk domain
    input          ref_clk,
    input          sync_p
);

    // =====================================================================
    // Host SPI slave
    // =====================================================================
    wire [7:0]  host_count;
    wire        host_write;
    wire [23:0] host_addr;
    wire [31:0] host_wdata;
    wire [7:0]  response_count;
    wire [31:0] response_rdata;
    wire        response_error;

    control_host_spi host_spi (
        .host_sck       (host_sck),
        .host_cs_n      (host_cs_n),
        .host_mosi      (host_mosi),
        .host_miso      (host_miso),
        .request_count  (host_count),
        .request_write  (host_write),
        .request_addr   (host_addr),
        .request_wdata  (host_wdata),
        .response_count (response_count),
        .response_rdata (response_rdata),
        .response_error (response_error)
    );

    // =====================================================================
    // Register file
    // =====================================================================
    wire         bridge_request;
    wire         bridge_write;
    wire [23:0]  bridge_addr;
    wire [31:0]  bridge_wdata;
    wire         bridge_ack;
    wire         bridge_ready;
    wire [31:0]  bridge_rdata;
    wire [15:0]  spi_start;
    wire [31:0]  spi_tx_data;
    wire         spi_rx_write;
    wire [3:0]   spi_rx_tile;
    wire [31:0]  spi_rx_word;
    wire [15:0]  spi_busy;
    wire [15:0]  spi_done;
    wire [15:0]  spi_overrun;
    wire         ref_present;
    wire         force_local;

    control_regs regs (
        .clk            (reg_clk),
        .rst            (reg_rst),
        .host_count     (host_count),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .response_count (response_count),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .bridge_request (bridge_request),
        .bridge_write   (bridge_write),
        .bridge_addr    (bridge_addr),
        .bridge_wdata   (bridge_wdata),
        .bridge_ack     (bridge_ack),
        .bridge_ready   (bridge_ready),
        .bridge_rdata   (bridge_rdata),
        .spi_start      (spi_start),
        .spi_tx_data    (spi_tx_data),
        .spi_rx_write   (spi_rx_write),
        .spi_rx_tile    (spi_rx_tile),
        .spi_rx_word    (spi_rx_word),
        .spi_busy       (spi_busy),
        .spi_done       (spi_done),
        .spi_overrun    (spi_overrun),
        .ref_present    (ref_present),
        .epoch_valid    (epoch_valid),
        .dcsc_sel       (dcsc_sel),
        .link_pll_rst   (link_pll_rst),
        .link_pll_lock  (link_pll_lock),
        .force_local    (force_local),
        .soft_reset     (soft_reset)
    );

    // =====================================================================
    // Tile SPI masters
    // =====================================================================
    control_tile_spi tile_spi (
        .clk      (reg_clk),
        .rst      (reg_rst),
        .start    (spi_start),
        .tx_data  (spi_tx_data),
        .rx_write (spi_rx_write),
        .rx_tile  (spi_rx_tile),
        .rx_word  (spi_rx_word),
        .busy     (spi_busy),
        .done     (spi_done),
        .overrun  (spi_overrun),
        .spi_sck  (tile_spi_sck),
        .spi_cs_n (tile_spi_cs_n),
        .spi_mosi (tile_spi_mosi),
        .spi_miso (tile_spi_miso)
    );

    // =====================================================================
    // Configuration bridge, dp side
    // =====================================================================
    wire [31:0] monitor_rdata;
    wire        monitor_select;

    // The monitor's read data is delayed to meet the units' data, which
    // passes two bus registers in the top level
    reg  [31:0] monitor_held;
    reg  [31:0] monitor_late;

    always @(posedge dp_clk) begin
        monitor_held <= monitor_rdata;
        monitor_late <= monitor_held;
    end

    control_bridge_dp bridge (
        .clk         (dp_clk),
        .rst         (dp_rst),
        .request     (bridge_request),
        .write       (bridge_write),
        .addr        (bridge_addr),
        .wdata       (bridge_wdata),
        .ack         (bridge_ack),
        .ready       (bridge_ready),
        .rdata       (bridge_rdata),
        .cfg_wr      (cfg_wr),
        .cfg_rd      (cfg_rd),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_monitor (monitor_select),
        .cfg_rdata   (cfg_rdata | monitor_late)
    );

    // =====================================================================
    // Reference monitor
    // =====================================================================
    control_ref_monitor #(
        .SWITCH_CYCLES (SWITCH_CYCLES),
        .RESET_CYCLES  (RESET_CYCLES)
    ) monitor (
        .ref_clk      (ref_clk),
        .sync_p       (sync_p),
        .clk          (dp_clk),
        .rst          (dp_rst),
        .force_local  (force_local),
        .cfg_rd       (cfg_rd),
        .cfg_select   (monitor_select),
        .cfg_addr     (cfg_addr[2:0]),
        .cfg_rdata    (monitor_rdata),
        .dcsc_sel     (dcsc_sel),
        .link_pll_rst (link_pll_rst),
        .epoch_valid  (epoch_valid),
        .ref_present  (ref_present),
        .ref_phase    (ref_phase),
        .sync_seen    (sync_seen),
        .sync_jump    (sync_jump),
        .sync_known   (sync_known)
    );

endmodule
