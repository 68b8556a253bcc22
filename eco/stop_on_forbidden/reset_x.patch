--- a/tb/tb_reset_x.sv
+++ b/tb/tb_reset_x.sv
@@ -25,6 +25,14 @@
   wire         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
   wire [1:0]   axi_bresp, axi_rresp;
   wire [31:0]  axi_rdata;
+  wire         axi_arvalid, axi_rready;
+  wire [19:0]  axi_araddr;
+  wire [2:0]   axi_arprot;
+  wire         master_awvalid, master_wvalid, master_bready;
+  wire [19:0]  master_awaddr;
+  wire [2:0]   master_awprot;
+  wire [31:0]  master_wdata;
+  wire [3:0]   master_wstrb;
   wire         tap_tdo;
   wire [7:0]   scan_out;
 
@@ -80,12 +88,12 @@
     .axi_bvalid    (axi_bvalid),
     .axi_bready    (1'b1),
     .axi_bresp     (axi_bresp),
-    .axi_arvalid   (1'b0),
+    .axi_arvalid   (axi_arvalid),
     .axi_arready   (axi_arready),
-    .axi_araddr    (20'h0),
-    .axi_arprot    (3'h0),
+    .axi_araddr    (axi_araddr),
+    .axi_arprot    (axi_arprot),
     .axi_rvalid    (axi_rvalid),
-    .axi_rready    (1'b1),
+    .axi_rready    (axi_rready),
     .axi_rdata     (axi_rdata),
     .axi_rresp     (axi_rresp),
     .tap_sel       (1'b0),
@@ -100,6 +108,33 @@
     .scan_out      (scan_out)
   );
 
+  // The write across the release has its own driver, so the master's write
+  // channel stays open and sees no handshake.
+  jlte_axi_master u_axi (
+    .clk        (clk),
+    .aclk_phase (aclk_phase),
+    .arst_n     (arst_n),
+    .awvalid    (master_awvalid),
+    .awready    (1'b0),
+    .awaddr     (master_awaddr),
+    .awprot     (master_awprot),
+    .wvalid     (master_wvalid),
+    .wready     (1'b0),
+    .wdata      (master_wdata),
+    .wstrb      (master_wstrb),
+    .bvalid     (1'b0),
+    .bready     (master_bready),
+    .bresp      (2'b00),
+    .arvalid    (axi_arvalid),
+    .arready    (axi_arready),
+    .araddr     (axi_araddr),
+    .arprot     (axi_arprot),
+    .rvalid     (axi_rvalid),
+    .rready     (axi_rready),
+    .rdata      (axi_rdata),
+    .rresp      (axi_rresp)
+  );
+
   // ---------------------------------------------------------------------------
   // Start state
   // ---------------------------------------------------------------------------
@@ -243,6 +278,42 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Forbidden stop state
+  // ---------------------------------------------------------------------------
+  // STATUS and RUN_MODE are read at the port. The tiles' MODE is write only,
+  // and run control's flags reach no port until a run, so both are read
+  // inside the design.
+  task automatic check_registers();
+    logic [31:0] data;
+    logic [1:0]  result;
+    logic [7:0]  tile_mode;
+    logic [3:0]  run_flags;
+
+    u_axi.read(20'h00008, data, result);
+    if (result !== 2'b00 || $isunknown(data) || data[25] !== 1'b0) begin
+      errors++;
+      $display("ERROR %0t: STATUS reads %h (resp %b), expected known with bit 25 at 0", $time, data, result);
+    end
+    u_axi.read(20'h00024, data, result);
+    if (result !== 2'b00 || data !== 32'd0) begin
+      errors++;
+      $display("ERROR %0t: RUN_MODE reads %h (resp %b), expected 0 with OKAY", $time, data, result);
+    end
+
+    tile_mode = {dut.u_tile7.u_cfg_port.stop_on_forbidden, dut.u_tile6.u_cfg_port.stop_on_forbidden,
+                 dut.u_tile5.u_cfg_port.stop_on_forbidden, dut.u_tile4.u_cfg_port.stop_on_forbidden,
+                 dut.u_tile3.u_cfg_port.stop_on_forbidden, dut.u_tile2.u_cfg_port.stop_on_forbidden,
+                 dut.u_tile1.u_cfg_port.stop_on_forbidden, dut.u_tile0.u_cfg_port.stop_on_forbidden};
+    run_flags = {dut.u_run_control.forbidden_seen, dut.u_run_control.forbidden_sent,
+                 dut.u_run_control.forbidden_pulse};
+    if (tile_mode !== 8'd0 || run_flags !== 4'd0) begin
+      errors++;
+      $display("ERROR %0t: tile MODE %b and run control's forbidden flags %b, expected all 0",
+               $time, tile_mode, run_flags);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
   // Every reset is held for its minimum (16 clk cycles for rst_n and arst_n,
@@ -269,6 +340,7 @@
       @(negedge clk);
       check_outputs();
     end
+    check_registers();
     if (!write_done) begin
       errors++;
       $display("ERROR %0t: the write presented after the release did not complete", $time);
