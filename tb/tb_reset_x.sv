// -----------------------------------------------------------------------------
// tb_reset_x.sv  Four-state check of the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_x;

  // ---------------------------------------------------------------------------
  // Clocks and inputs
  // ---------------------------------------------------------------------------
  real         period_ns = 0.943;
  logic        clk       = 1'b0;
  logic        tck       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        arst_n    = 1'b1;
  logic        trst_n    = 1'b1;
  int          errors    = 0;
  int          checked   = 0;

  wire         aclk_phase;
  wire [7:0]   fab_req_valid;
  wire [1023:0] fab_req_data;
  wire [7:0]   fab_rsp_ready;
  wire         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0]   axi_bresp, axi_rresp;
  wire [31:0]  axi_rdata;
  wire         tap_tdo;
  wire [7:0]   scan_out;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #13.0ns;
    forever begin
      #20.0ns;
      tck = ~tck;
    end
  end

  jlte_top dut (
    .clk           (clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .arst_n        (arst_n),
    .trst_n        (trst_n),
    .aclk_phase    (aclk_phase),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (8'hFF),
    .fab_req_data  (fab_req_data),
    .fab_rsp_valid (8'h00),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (576'h0),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (20'h0),
    .axi_awprot    (3'h0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'h0),
    .axi_wstrb     (4'h0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (20'h0),
    .axi_arprot    (3'h0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .tap_sel       (1'b0),
    .tap_capture   (1'b0),
    .tap_shift     (1'b0),
    .tap_update    (1'b0),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  task automatic check_outputs();
    logic [31:0] control;
    control = {aclk_phase, fab_req_valid, fab_rsp_ready, axi_awready, axi_wready, axi_bvalid,
               axi_arready, axi_rvalid, tap_tdo, scan_out};
    checked++;
    if ($isunknown(control)) begin
      errors++;
      $display("ERROR %0t: unknown control output: aclk_phase %b fab_req_valid %b fab_rsp_ready %b",
               $time, aclk_phase, fab_req_valid, fab_rsp_ready);
      $display("       awready %b wready %b bvalid %b arready %b rvalid %b tdo %b scan_out %b",
               axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, tap_tdo, scan_out);
    end
    for (int k = 0; k < 8; k++)
      if (fab_req_valid[k] === 1'b1 && $isunknown(fab_req_data[128*k +: 128])) begin
        errors++;
        $display("ERROR %0t: fab_req_data of channel %0d unknown while valid", $time, k);
      end
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
      errors++;
      $display("ERROR %0t: axi_bresp unknown while valid", $time);
    end
    if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) begin
      errors++;
      $display("ERROR %0t: axi_rdata or axi_rresp unknown while valid", $time);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Every reset is held for its minimum (16 clk cycles for rst_n and arst_n,
  // 20 ns for trst_n) and released; the outputs are then read for 64 cycles,
  // once the release has passed the synchronizers and the reset pipeline.
  // The resets fall just after time 0, so that an asynchronous clear sees
  // its edge.
  initial begin
    automatic int tap_cycles = $rtoi(20.0 / period_ns) + 1;
    #0.1ns;
    {rst_n, arst_n, trst_n} = 3'b000;
    repeat (2) @(negedge clk);
    for (int n = 0; n < 16 || n < tap_cycles; n++) begin
      @(negedge clk);
      if (n == 15)
        {rst_n, arst_n} = 2'b11;
      if (n == tap_cycles - 1 || (n == 15 && tap_cycles < 16))
        trst_n = 1'b1;
    end
    repeat (32) @(negedge clk);
    repeat (64) begin
      @(negedge clk);
      check_outputs();
    end
    if (errors == 0 && checked == 64)
      $display("RESET X CHECK PASS");
    else
      $display("RESET X CHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000.0ns;
    $display("RESET X CHECK FAIL (watchdog)");
    $finish;
  end

endmodule
