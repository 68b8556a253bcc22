// -----------------------------------------------------------------------------
// port_list_changed.v  jlte_top ports with one port narrowed
// -----------------------------------------------------------------------------

module jlte_top (
  input           clk,
  input           tck,
  input           rst_n,
  input           arst_n,
  input           trst_n,
  output          aclk_phase,

  // Fabric channels
  output [7:0]    fab_req_valid,
  input  [7:0]    fab_req_ready,
  output [1023:0] fab_req_data,
  // One bit short of release 1.1's [7:0]
  input  [6:0]    fab_rsp_valid,
  output [7:0]    fab_rsp_ready,
  input  [575:0]  fab_rsp_data,

  // AXI4-Lite
  input           axi_awvalid,
  output          axi_awready,
  input  [19:0]   axi_awaddr,
  input  [2:0]    axi_awprot,
  input           axi_wvalid,
  output          axi_wready,
  input  [31:0]   axi_wdata,
  input  [3:0]    axi_wstrb,
  output          axi_bvalid,
  input           axi_bready,
  output [1:0]    axi_bresp,
  input           axi_arvalid,
  output          axi_arready,
  input  [19:0]   axi_araddr,
  input  [2:0]    axi_arprot,
  output          axi_rvalid,
  input           axi_rready,
  output [31:0]   axi_rdata,
  output [1:0]    axi_rresp,

  // TAP user data register
  input           tap_sel,
  input           tap_capture,
  input           tap_shift,
  input           tap_update,
  input           tap_tdi,
  output          tap_tdo,

  // Scan
  input           scan_en,
  input           test_mode,
  input  [7:0]    scan_in,
  output [7:0]    scan_out
);
endmodule
