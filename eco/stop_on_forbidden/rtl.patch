diff -ruN a/rtl/jlte_cfg_port.sv b/rtl/jlte_cfg_port.sv
--- a/rtl/jlte_cfg_port.sv
+++ b/rtl/jlte_cfg_port.sv
@@ -34,6 +34,7 @@
   output logic [COUNT_WIDTH-1:0]              iteration_limit,
   output logic                                run_start,
   output logic                                run_stop,
+  output logic                                stop_on_forbidden,
   output logic [GENERATION_WIDTH-1:0]         generation,
   output logic [RUN_NUMBER_WIDTH-1:0]         run_number
 );
@@ -80,6 +81,7 @@
   logic run_hit;
   logic start_hit;
   logic stop_hit;
+  logic mode_hit;
 
   assign hit           = valid_q && (all_q || tile_q == tile_id);
   assign length_hit    = hit && address_q[11:2] == CFG_LENGTH[11:2];
@@ -91,6 +93,7 @@
   assign run_hit       = hit && address_q == CFG_RUN;
   assign start_hit     = run_hit && data_q[1:0] == RUN_START;
   assign stop_hit      = run_hit && data_q[1:0] == RUN_STOP;
+  assign mode_hit      = hit && address_q == CFG_MODE;
 
   // Program and CAM writes
   assign write_data = data_q;
@@ -155,6 +158,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stop_on_forbidden <= 1'b0;
+    end else if (mode_hit) begin
+      stop_on_forbidden <= data_q[0];
+    end
+  end
+
   // Run commands leave here as one-cycle pulses
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/jlte_pkg.sv b/rtl/jlte_pkg.sv
--- a/rtl/jlte_pkg.sv
+++ b/rtl/jlte_pkg.sv
@@ -92,6 +92,7 @@
   localparam logic [11:0] CFG_BASE_HIGH  = 12'h04A;
   localparam logic [11:0] CFG_ITER_LIMIT = 12'h04B;
   localparam logic [11:0] CFG_RUN        = 12'h04C;
+  localparam logic [11:0] CFG_MODE       = 12'h04D;
   localparam logic [11:0] CFG_CAM        = 12'h100;
 
   // CAM field within an entry (address bits [2:0])
diff -ruN a/rtl/jlte_regs.sv b/rtl/jlte_regs.sv
--- a/rtl/jlte_regs.sv
+++ b/rtl/jlte_regs.sv
@@ -34,6 +34,7 @@
   output logic [11:0]      start_run_number,
   output logic [1:0]       generation,
   output logic             stop_request,
+  output logic             stop_on_forbidden,
   output logic             clear_pending,
   output logic [5:0]       clear_test,
 
@@ -43,6 +44,7 @@
   input  logic             run_finished,
   input  logic             clear_started,
   input  logic             clear_finished,
+  input  logic             forbidden_stopped,
 
   // Drain and feedback settings
   output logic [15:0]      drain_interval,
@@ -72,6 +74,7 @@
   logic              clear_taken;
   logic              done;
   logic              aborted;
+  logic              forbidden_stop;
 
   logic              in_low;
   logic              in_bias;
@@ -105,7 +108,8 @@
   assign total_tile  = access_addr[4:2];
   assign total_field = access_addr[1:0];
 
-  assign status = {7'd0,
+  assign status = {6'd0,
+                   forbidden_stop,
                    mbist_active,
                    tile_forbidden,
                    generation,
@@ -164,6 +168,11 @@
           readable   = 1'b1;
           read_value = {23'd0, last_valid, 3'd0, last_bin};
         end
+        REG_RUN_MODE: begin
+          readable   = 1'b1;
+          writable   = 1'b1;
+          read_value = {31'd0, stop_on_forbidden};
+        end
         default: begin
         end
       endcase
@@ -237,6 +246,7 @@
       drain_interval  <= 16'd0;
       feedback_enable <= 1'b0;
       feedback_mask   <= 32'd0;
+      stop_on_forbidden <= 1'b0;
     end else if (local_write && in_low) begin
       case (access_addr)
         REG_TEST:           test            <= access_wdata[5:0];
@@ -244,6 +254,7 @@
         REG_DRAIN_INTERVAL: drain_interval  <= access_wdata[15:0];
         REG_FB_CONTROL:     feedback_enable <= access_wdata[0];
         REG_FB_MASK:        feedback_mask   <= access_wdata;
+        REG_RUN_MODE:       stop_on_forbidden <= access_wdata[0];
         default: begin
         end
       endcase
@@ -358,4 +369,15 @@
     end
   end
 
+  // Kept across a core reset, like done
+  always_ff @(posedge aclk) begin
+    if (!rst_n) begin
+      forbidden_stop <= 1'b0;
+    end else if (start_issued) begin
+      forbidden_stop <= 1'b0;
+    end else if (forbidden_stopped) begin
+      forbidden_stop <= 1'b1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/jlte_run_control.sv b/rtl/jlte_run_control.sv
--- a/rtl/jlte_run_control.sv
+++ b/rtl/jlte_run_control.sv
@@ -20,9 +20,11 @@
   input  logic             clear_pending,
   input  logic [15:0]      drain_interval,
   input  logic             feedback_enable,
+  input  logic             stop_on_forbidden,
 
   // Tiles and shared resources
   input  logic [TILES-1:0] tile_busy,
+  input  logic [TILES-1:0] tile_forbidden,
   input  logic             histogram_idle,
   input  logic             mbist_busy,
 
@@ -42,7 +44,8 @@
   output logic             running,
   output logic             run_active,
   output logic             start_issued,
-  output logic             run_finished
+  output logic             run_finished,
+  output logic             forbidden_stopped
 );
 
   typedef enum logic [1:0] {
@@ -66,6 +69,10 @@
   logic [1:0]  finish_pulse;
   logic        start_now;
   logic        stop_now;
+  logic        forbidden_seen;
+  logic        forbidden_sent;
+  logic        forbidden_now;
+  logic [1:0]  forbidden_pulse;
   logic        run_end;
   logic        final_done;
   logic        periodic_due;
@@ -100,8 +107,8 @@
                   && !mbist_busy;
 
   // The stop request is one aclk cycle long and is taken in the second of
-  // its two clk cycles only.
-  assign stop_now = state == RUN_ACTIVE && stop_request && aclk_phase;
+  // its two clk cycles only. A forbidden stop shares its run word.
+  assign stop_now = state == RUN_ACTIVE && ((stop_request && aclk_phase) || forbidden_now);
 
   assign run_valid = start_now || stop_now;
 
@@ -146,6 +153,30 @@
   end
 
   assign run_end    = state == RUN_ACTIVE && holdoff_done && tile_busy == '0;
+
+  // ---------------------------------------------------------------------------
+  // Forbidden stop
+  // ---------------------------------------------------------------------------
+
+  // The flags are read only after the holdoff, when the START's clear has
+  // come back from every tile, and one stop word is sent per run.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      forbidden_seen <= 1'b0;
+    end else begin
+      forbidden_seen <= state == RUN_ACTIVE && holdoff_done && tile_forbidden != '0;
+    end
+  end
+
+  assign forbidden_now = state == RUN_ACTIVE && stop_on_forbidden && forbidden_seen && !forbidden_sent;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || start_now) begin
+      forbidden_sent <= 1'b0;
+    end else if (forbidden_now) begin
+      forbidden_sent <= 1'b1;
+    end
+  end
   assign final_done = state == RUN_FINAL && drain_done && in_flight_final;
 
   always_ff @(posedge clk) begin
@@ -179,16 +210,19 @@
   // edge sees each of them.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      start_pulse  <= 2'b00;
-      finish_pulse <= 2'b00;
+      start_pulse     <= 2'b00;
+      finish_pulse    <= 2'b00;
+      forbidden_pulse <= 2'b00;
     end else begin
-      start_pulse  <= {start_pulse[0], start_now};
-      finish_pulse <= {finish_pulse[0], final_done};
+      start_pulse     <= {start_pulse[0], start_now};
+      finish_pulse    <= {finish_pulse[0], final_done};
+      forbidden_pulse <= {forbidden_pulse[0], forbidden_now};
     end
   end
 
-  assign start_issued = |start_pulse;
-  assign run_finished = |finish_pulse;
+  assign start_issued      = |start_pulse;
+  assign run_finished      = |finish_pulse;
+  assign forbidden_stopped = |forbidden_pulse;
 
   // ---------------------------------------------------------------------------
   // Drain scheduling
diff -ruN a/rtl/jlte_tile.sv b/rtl/jlte_tile.sv
--- a/rtl/jlte_tile.sv
+++ b/rtl/jlte_tile.sv
@@ -68,6 +68,7 @@
   logic [COUNT_WIDTH-1:0]                  iteration_limit;
   logic                                    run_start;
   logic                                    run_stop;
+  logic                                    stop_on_forbidden;
   logic [GENERATION_WIDTH-1:0]             generation;
   logic [RUN_NUMBER_WIDTH-1:0]             run_number;
 
@@ -93,6 +94,7 @@
     .iteration_limit (iteration_limit),
     .run_start       (run_start),
     .run_stop        (run_stop),
+    .stop_on_forbidden (stop_on_forbidden),
     .generation      (generation),
     .run_number      (run_number)
   );
@@ -267,6 +269,7 @@
     .rst_n            (rst_n),
     .run_start        (run_start),
     .run_stop         (run_stop),
+    .stop_on_forbidden (stop_on_forbidden),
     .iteration_limit  (iteration_limit),
     .base             (base),
     .done             (done),
diff -ruN a/rtl/jlte_tile_control.sv b/rtl/jlte_tile_control.sv
--- a/rtl/jlte_tile_control.sv
+++ b/rtl/jlte_tile_control.sv
@@ -11,6 +11,7 @@
   // Commands and settings
   input  logic                        run_start,
   input  logic                        run_stop,
+  input  logic                        stop_on_forbidden,
   input  logic [COUNT_WIDTH-1:0]      iteration_limit,
   input  logic [ADDRESS_WIDTH-1:0]    base,
 
@@ -48,10 +49,14 @@
   logic reduce_token;
   logic count_token;
   logic final_iteration;
+  logic forbidden_stop;
 
   assign launch     = running && open && done == '1 && table_empty_next;
-  assign classified = count_token;
-  assign restart    = count_token && running && !final_iteration;
+  // A forbidden tuple under MODE ends the run with its own count, like a
+  // final iteration, so the failing iteration is the last one counted.
+  assign forbidden_stop = stop_on_forbidden && forbidden;
+  assign classified     = count_token;
+  assign restart        = count_token && running && !final_iteration && !forbidden_stop;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -85,7 +90,7 @@
       running <= 1'b0;
     end else if (run_start) begin
       running <= 1'b1;
-    end else if (run_stop || (count_token && final_iteration)) begin
+    end else if (run_stop || (count_token && (final_iteration || forbidden_stop))) begin
       running <= 1'b0;
     end
   end
diff -ruN a/rtl/jlte_top.sv b/rtl/jlte_top.sv
--- a/rtl/jlte_top.sv
+++ b/rtl/jlte_top.sv
@@ -139,6 +139,8 @@
   logic [11:0]                  start_run_number;
   logic [1:0]                   generation;
   logic                         stop_request;
+  logic                         stop_on_forbidden;
+  logic                         forbidden_stopped;
   logic                         clear_pending;
   logic [5:0]                   clear_test;
   logic [15:0]                  drain_interval;
@@ -294,6 +296,7 @@
     .start_run_number (start_run_number),
     .generation       (generation),
     .stop_request     (stop_request),
+    .stop_on_forbidden (stop_on_forbidden),
     .clear_pending    (clear_pending),
     .clear_test       (clear_test),
     .core_rst_n       (core_rst_n),
@@ -301,6 +304,7 @@
     .run_finished     (run_finished),
     .clear_started    (clear_started),
     .clear_finished   (clear_finished),
+    .forbidden_stopped (forbidden_stopped),
     .drain_interval   (drain_interval),
     .feedback_enable  (feedback_enable),
     .feedback_mask    (feedback_mask),
@@ -354,10 +358,12 @@
     .start_run_number (start_run_number),
     .generation       (generation),
     .stop_request     (stop_request),
+    .stop_on_forbidden (stop_on_forbidden),
     .clear_pending    (clear_pending),
     .drain_interval   (drain_interval),
     .feedback_enable  (feedback_enable),
     .tile_busy        (tile_busy),
+    .tile_forbidden   (tile_forbidden),
     .histogram_idle   (histogram_idle),
     .mbist_busy       (mbist_pending || mbist_active),
     .run_valid        (run_valid),
@@ -371,7 +377,8 @@
     .running          (running),
     .run_active       (run_active),
     .start_issued     (start_issued),
-    .run_finished     (run_finished)
+    .run_finished     (run_finished),
+    .forbidden_stopped (forbidden_stopped)
   );
 
   jlte_broadcast u_broadcast (
diff -ruN a/rtl/jlte_top_pkg.sv b/rtl/jlte_top_pkg.sv
--- a/rtl/jlte_top_pkg.sv
+++ b/rtl/jlte_top_pkg.sv
@@ -29,6 +29,7 @@
   localparam logic [17:0] REG_FB_CONTROL     = 18'h00006;
   localparam logic [17:0] REG_FB_MASK        = 18'h00007;
   localparam logic [17:0] REG_FB_LAST        = 18'h00008;
+  localparam logic [17:0] REG_RUN_MODE       = 18'h00009;
 
   // Windows, matched on the upper word address bits
   localparam logic [12:0] WINDOW_FB_BIAS   = 13'h0001;   // 0x00080-0x000FF
