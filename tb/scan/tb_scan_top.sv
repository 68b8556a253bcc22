// -----------------------------------------------------------------------------
// tb_scan_top.sv  Scan shift testbench of the top netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan_top;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional inputs are held at 0, every reset asserted, since shift
  // ignores them
  jlte_top dut (
    .clk           (clk),
    .tck           (1'b0),
    .rst_n         (1'b0),
    .arst_n        (1'b0),
    .trst_n        (1'b0),
    .fab_req_ready (8'd0),
    .fab_rsp_valid (8'd0),
    .fab_rsp_data  (576'd0),
    .axi_awvalid   (1'b0),
    .axi_awaddr    (20'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bready    (1'b0),
    .axi_arvalid   (1'b0),
    .axi_araddr    (20'd0),
    .axi_arprot    (3'd0),
    .axi_rready    (1'b0),
    .tap_sel       (1'b0),
    .tap_capture   (1'b0),
    .tap_shift     (1'b0),
    .tap_update    (1'b0),
    .tap_tdi       (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_checker #(.CHAINS(8)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
