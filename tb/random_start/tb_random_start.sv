// -----------------------------------------------------------------------------
// tb_random_start.sv  Top-level run with calibration tables checked
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_random_start;

    parameter TABLE_DIR = "data/tables";

    // The instance takes the module's name, so the names that the top-level
    // testbench gives from its own top (tb_top.errors) still resolve.
    tb_top tb_top ();

    // =========================================================================
    // Tables of the files
    // =========================================================================
    logic [17:0] tdc_file          [0:16*2048-1];
    logic [17:0] gain_file         [0:16*16-1];
    logic [17:0] weight_file       [0:127];
    logic [11:0] crystal_map_file  [0:16383];
    logic [17:0] crystal_gain_file [0:4095];

    initial begin
        for (int tile = 0; tile < 16; tile++) begin
            $readmemh($sformatf("%s/tdc_tile%0d.hex", TABLE_DIR, tile), tdc_file,
                      tile * 2048, tile * 2048 + 2047);
            $readmemh($sformatf("%s/gain_tile%0d.hex", TABLE_DIR, tile), gain_file,
                      tile * 16, tile * 16 + 15);
        end
        $readmemh({TABLE_DIR, "/weights.hex"}, weight_file);
        $readmemh({TABLE_DIR, "/crystal_map.hex"}, crystal_map_file);
        $readmemh({TABLE_DIR, "/crystal_gain.hex"}, crystal_gain_file);
    end

    // =========================================================================
    // Comparison
    // =========================================================================
    // No host write reaches a table in the scenarios run here, so every entry
    // must hold its file value at every check.
    event check;
    int   checks = 0;
    int   differences = 0;
    real  check_us = 100.0;

    task automatic differ(input string name, input int entry, input logic [17:0] held,
                          input logic [17:0] expected);
        if (differences < 20)
            $display("tb_random_start: ERROR %0s entry %0d holds %05h, the file %05h at %.1f us",
                     name, entry, held, expected, $realtime / 1.0e3);
        differences++;
    endtask

    genvar group, tile, lane;
    generate
        for (group = 0; group < 4; group++) begin : groups
            for (tile = 0; tile < 4; tile++) begin : tiles
                localparam int NUMBER = 4 * group + tile;
                always @(check) begin
                    for (int entry = 0; entry < 2048; entry++)
                        if (tb_top.dut.groups[group].correction.tile_tables[tile].tdc_table[entry]
                                !== tdc_file[NUMBER * 2048 + entry])
                            differ($sformatf("tdc_tile%0d", NUMBER), entry,
                                   tb_top.dut.groups[group].correction.tile_tables[tile].tdc_table[entry],
                                   tdc_file[NUMBER * 2048 + entry]);
                    for (int entry = 0; entry < 16; entry++)
                        if (tb_top.dut.groups[group].correction.tile_tables[tile].gain_table[entry]
                                !== gain_file[NUMBER * 16 + entry])
                            differ($sformatf("gain_tile%0d", NUMBER), entry,
                                   tb_top.dut.groups[group].correction.tile_tables[tile].gain_table[entry],
                                   gain_file[NUMBER * 16 + entry]);
                end
            end
        end

        for (lane = 0; lane < 4; lane++) begin : lanes
            always @(check)
                for (int entry = 0; entry < 128; entry++)
                    if (tb_top.dut.lanes.lanes[lane].estimator_lane.weight_table[entry] !== weight_file[entry])
                        differ($sformatf("weights of lane %0d", lane), entry,
                               tb_top.dut.lanes.lanes[lane].estimator_lane.weight_table[entry],
                               weight_file[entry]);
        end
    endgenerate

    always @(check) begin
        for (int entry = 0; entry < 16384; entry++)
            if (tb_top.dut.position.crystal_map[entry] !== crystal_map_file[entry])
                differ("crystal_map", entry, {6'd0, tb_top.dut.position.crystal_map[entry]},
                       {6'd0, crystal_map_file[entry]});
        for (int entry = 0; entry < 4096; entry++)
            if (tb_top.dut.position.crystal_gain[entry] !== crystal_gain_file[entry])
                differ("crystal_gain", entry, tb_top.dut.position.crystal_gain[entry],
                       crystal_gain_file[entry]);
    end

    // From the first check on, once per period until the run ends
    initial begin
        if ($value$plusargs("table_check_us=%f", check_us)) ;
        forever begin
            #(check_us * 1.0e3);
            -> check;
            #1;
            checks++;
        end
    end

    final
        $display("tb_random_start: %0d table checks, %0d entries differ from the files",
                 checks, differences);

endmodule
