// -----------------------------------------------------------------------------
// tb_scan_tile.sv  Scan shift testbench of the tile netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan_tile;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional inputs are held at 0, reset asserted, since shift ignores them
  jlte_tile dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .tile_id    (3'd0),
    .cfg_valid  (1'b0),
    .cfg_all    (1'b0),
    .cfg_tile   (3'd0),
    .cfg_addr   (12'd0),
    .cfg_data   (32'd0),
    .freq_ready (1'b0),
    .frsp_valid (1'b0),
    .frsp_data  (72'd0),
    .drn_req    (1'b0),
    .drn_index  (6'd0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_checker #(.CHAINS(8)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
