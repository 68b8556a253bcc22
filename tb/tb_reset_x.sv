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

  logic        axi_awvalid   = 1'b0;
  logic [19:0] axi_awaddr    = 20'h0;
  logic        axi_wvalid    = 1'b0;
  logic [31:0] axi_wdata     = 32'h0;
  logic [3:0]  axi_wstrb     = 4'h0;
  int          cycle         = 0;
  int          release_cycle = -1;
  string       start         = "unknown";

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle++;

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
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'h0),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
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
  // Start state
  // ---------------------------------------------------------------------------
  // +start=directed powers up with both reset synchronizers asserted, a full
  // entry history, the divider held and three AXI handshake outputs high.
  // Every other flop starts unknown, or random when the simulator is given a
  // random start (+start=random then only names the run).
  initial begin
    if ($value$plusargs("start=%s", start)) ;
    if (start == "directed") begin
      force dut.u_reset.u_core_sync.first_stage = 1'b0;
      force dut.u_reset.u_core_sync.rst_out_n   = 1'b0;
      force dut.u_reset.u_axi_sync.first_stage  = 1'b0;
      force dut.u_reset.u_axi_sync.rst_out_n    = 1'b0;
      force dut.u_reset.entry_history           = 4'b1111;
      force dut.u_clkdiv.hold                   = 1'b1;
      force dut.u_axi_slave.axi_awready         = 1'b1;
      force dut.u_axi_slave.axi_wready          = 1'b0;
      force dut.u_axi_slave.axi_arready         = 1'b0;
      force dut.u_axi_slave.axi_bvalid          = 1'b1;
      force dut.u_axi_slave.axi_rvalid          = 1'b1;
      release dut.u_reset.u_core_sync.first_stage;
      release dut.u_reset.u_core_sync.rst_out_n;
      release dut.u_reset.u_axi_sync.first_stage;
      release dut.u_reset.u_axi_sync.rst_out_n;
      release dut.u_reset.entry_history;
      release dut.u_clkdiv.hold;
      release dut.u_axi_slave.axi_awready;
      release dut.u_axi_slave.axi_wready;
      release dut.u_axi_slave.axi_arready;
      release dut.u_axi_slave.axi_bvalid;
      release dut.u_axi_slave.axi_rvalid;
    end
    $display("NOTE  %0t: start state %s", $time, start);
  end

  // ---------------------------------------------------------------------------
  // AXI handshakes across the reset
  // ---------------------------------------------------------------------------
  // The handshake outputs must read 0 in every cycle from the eighth of the
  // reset until the ready outputs may rise, 7 cycles after the cycle in which
  // arst_n is sampled high. From an unknown start the divider and the AXI
  // flops stay unknown up to the first aclk edge after the release, so that
  // run only requires that no output is 1.
  localparam int RESET_SETTLE   = 8;
  localparam int READY_EARLIEST = 7;

  always @(negedge clk) begin
    logic [4:0] handshakes;
    bit         wrong;

    handshakes = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
    wrong = (start == "unknown") ? ($countones(handshakes) != 0) : (handshakes !== 5'b0);
    if (cycle >= RESET_SETTLE && (release_cycle < 0 || cycle < release_cycle + READY_EARLIEST)) begin
      if (wrong) begin
        errors++;
        $display("ERROR %0t: cycle %0d (release %0d): aclk_phase %b awready %b wready %b arready %b bvalid %b rvalid %b",
                 $time, cycle, release_cycle, aclk_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write across the release
  // ---------------------------------------------------------------------------
  // A write of TEST is presented in the first cycle after arst_n is sampled
  // high, with address and data together, and each channel is held until it
  // is taken at an aclk edge. bready stays 1.
  localparam logic [19:0] TEST_ADDRESS = 20'h0000C;
  localparam logic [31:0] TEST_VALUE   = 32'h0000_002A;
  bit write_done = 1'b0;

  initial begin
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;

    wait (release_cycle >= 0);
    @(negedge clk);
    {axi_awaddr, axi_wdata, axi_wstrb} = {TEST_ADDRESS, TEST_VALUE, 4'hF};
    {axi_awvalid, axi_wvalid} = 2'b11;

    while (!write_done) begin
      if (aclk_phase === 1'b1) begin
        if (axi_bvalid === 1'b1 && address_taken && data_taken) begin
          write_done = 1'b1;
          if (axi_bresp !== 2'b00) begin
            errors++;
            $display("ERROR %0t: write response %b, expected 00", $time, axi_bresp);
          end
        end else if (axi_bvalid === 1'b1) begin
          errors++;
          $display("ERROR %0t: write response with address taken %b and data taken %b",
                   $time, address_taken, data_taken);
        end
        if (axi_awvalid && axi_awready === 1'b1)
          address_taken = 1'b1;
        if (axi_wvalid && axi_wready === 1'b1)
          data_taken = 1'b1;
      end
      @(negedge clk);
      axi_awvalid = !address_taken;
      axi_wvalid  = !data_taken;
    end

    $display("NOTE  %0t: write response in cycle %0d, %0d cycles after the release", $time, cycle - 1,
             cycle - 1 - release_cycle);
    if (dut.u_regs.test !== TEST_VALUE[5:0]) begin
      errors++;
      $display("ERROR %0t: TEST holds %h after the write, expected %h", $time, dut.u_regs.test, TEST_VALUE[5:0]);
    end
  end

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
      if (n == 15) begin
        {rst_n, arst_n} = 2'b11;
        release_cycle = cycle;
      end
      if (n == tap_cycles - 1 || (n == 15 && tap_cycles < 16))
        trst_n = 1'b1;
    end
    repeat (32) @(negedge clk);
    repeat (64) begin
      @(negedge clk);
      check_outputs();
    end
    if (!write_done) begin
      errors++;
      $display("ERROR %0t: the write presented after the release did not complete", $time);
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
