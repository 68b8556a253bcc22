diff -ruN a/tb/jlte_scoreboard.sv b/tb/jlte_scoreboard.sv
--- a/tb/jlte_scoreboard.sv
+++ b/tb/jlte_scoreboard.sv
@@ -18,6 +18,9 @@
   logic [4:0]  cam_bin   [0:ENTRIES-1];
   bit          cam_valid [0:ENTRIES-1];
 
+  // entries switched off in one tile alone by a write to that tile
+  bit          tile_off  [0:7][0:ENTRIES-1];
+
   // entries that the tile holds; words for entries above are ignored
   int          entries   = ENTRIES;
 
@@ -37,6 +40,8 @@
       cam_mask[e]  = 64'h0;
       cam_bin[e]   = 5'd0;
       cam_valid[e] = 1'b0;
+      for (int k = 0; k < 8; k++)
+        tile_off[k][e] = 1'b0;
     end
     for (int t = 0; t < TESTS; t++) begin
       row_known[t] = 1'b0;
@@ -47,8 +52,16 @@
   end
 
   function automatic void cam_reset();
-    for (int e = 0; e < ENTRIES; e++)
+    for (int e = 0; e < ENTRIES; e++) begin
       cam_valid[e] = 1'b0;
+      for (int k = 0; k < 8; k++)
+        tile_off[k][e] = 1'b0;
+    end
+  endfunction
+
+  // A valid bit of 0 written to one tile; a later write to all tiles restores it
+  function automatic void cam_tile_off(int tile, int entry);
+    tile_off[tile][entry] = 1'b1;
   endfunction
 
   function automatic void cam_field(int entry, int field, logic [31:0] word);
@@ -60,6 +73,8 @@
       4: begin
         cam_bin[entry]   = word[4:0];
         cam_valid[entry] = word[5];
+        for (int k = 0; k < 8; k++)
+          tile_off[k][entry] = 1'b0;
       end
       default: ;
     endcase
@@ -80,8 +95,15 @@
       run_forbidden[k] = 0;
   endfunction
 
+  function automatic logic [5:0] classify_tile(int tile, logic [63:0] tuple);
+    for (int e = 0; e < entries && e < ENTRIES; e++)
+      if (cam_valid[e] && !tile_off[tile][e] && ((tuple ^ cam_value[e]) & cam_mask[e]) == 64'h0)
+        return {1'b0, cam_bin[e]};
+    return {1'b1, 5'd31};
+  endfunction
+
   function automatic void count(int tile, logic [63:0] tuple);
-    logic [5:0] result = classify(tuple);
+    logic [5:0] result = classify_tile(tile, tuple);
     run_bins[result[4:0]]++;
     if (result[5])
       run_forbidden[tile]++;
diff -ruN a/tb/tb_jlte.sv b/tb/tb_jlte.sv
--- a/tb/tb_jlte.sv
+++ b/tb/tb_jlte.sv
@@ -18,6 +18,7 @@
   localparam logic [19:0] REG_FB_CONTROL     = 20'h00018;
   localparam logic [19:0] REG_FB_MASK        = 20'h0001C;
   localparam logic [19:0] REG_FB_LAST        = 20'h00020;
+  localparam logic [19:0] REG_RUN_MODE       = 20'h00024;
   localparam logic [19:0] REG_FB_BIAS        = 20'h00080;
   localparam logic [19:0] REG_TILE_ITER      = 20'h00100;
   localparam logic [19:0] REG_TILE_DROP      = 20'h00104;
@@ -36,6 +37,7 @@
   localparam int CFG_BASE_LO = 12'h049;
   localparam int CFG_BASE_HI = 12'h04A;
   localparam int CFG_ITER    = 12'h04B;
+  localparam int CFG_MODE    = 12'h04D;
   localparam int CFG_CAM     = 12'h100;
   localparam int ALL_TILES   = 8;
 
@@ -53,6 +55,7 @@
   localparam int STATUS_DONE     = 12;
   localparam int STATUS_ABORTED  = 13;
   localparam int STATUS_MBIST    = 24;
+  localparam int STATUS_STOPPED  = 25;
 
   // core reset lengths and settling, in clk cycles
   localparam int RESET_CYCLES   = 16;
@@ -834,7 +837,7 @@
       for (int f = 0; f < 5; f++)
         cfg(ALL_TILES, alias_high[$urandom_range(3)] + e * 8 + f, $urandom);
     end
-    for (int a = 12'h04D; a < 12'h100; a += 1 + $urandom_range(6))
+    for (int a = 12'h04E; a < 12'h100; a += 1 + $urandom_range(6))
       cfg(ALL_TILES, a, $urandom);
 
     // exact, all unmasked bits flipped, and one masked flip in each half
@@ -2196,6 +2199,524 @@
   endtask
 
   // ===========================================================================
+  // Run: forbidden_stop
+  // ===========================================================================
+  // Every thread loads two tuple bytes with zero skew, so the eight tiles run
+  // in step. In the long program each thread then stores 14 times, and every
+  // tile grants in 64 consecutive cycles of an iteration, which shows the
+  // cycle of a stop word. Tuples are 0 before the failing iteration and
+  // STOP_TUPLE from it on. Entry 0 takes 0 and entry 1 takes everything,
+  // except in the failing tile, whose entry 1 is switched off, so that only
+  // it classifies into bin 31.
+  localparam logic [63:0] STOP_TUPLE = 64'h3C5A_0F96_A5C3_6987;
+
+  // The failing tile writes its bin 31 counter 6 cycles after the fabric
+  // takes the iteration's last response (2 cycles of spine and 4 of
+  // classification), and the stop word reaches every cfg_ port 5 cycles
+  // later.
+  localparam int COUNT_DELAY = 6;
+  localparam int STOP_DELAY  = 5;
+
+  // A stop word at the cfg_ port in cycle s is in its register at the end of
+  // s + 1 and ends the run at the end of s + 2, so the last grant is in s + 2,
+  // which the fabric sees 3 cycles later.
+  localparam int LAST_GRANT  = 2;
+  localparam int GRANT_DELAY = 3;
+
+  task automatic stop_setup(bit long_program);
+    default_fabric();
+    u_fabric.tuple_mode = 1'b1;
+    program_clear();
+    for (int t = 0; t < 4; t++) begin
+      op(t, LOAD, 3'(2 * t), 3'(2 * t));
+      op(t, LOAD, 3'(2 * t + 1), 3'(2 * t + 1));
+      if (long_program)
+        for (int o = 2; o < 16; o++)
+          op(t, STORE, 3'(2 * t + o % 2), 3'd0, 8'(16 * t + o));
+    end
+    write_program();
+    write_bases(1'b1);
+    for (int e = 2; e < u_score.ENTRIES; e++)
+      if (u_score.cam_valid[e]) begin
+        cfg(ALL_TILES, CFG_CAM + e * 8 + 4, 32'h0);
+        u_score.cam_field(e, 4, 32'h0);
+      end
+    cam_entry(0, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF, 5'd3);
+    cam_entry(1, 64'h0, 64'h0, 5'd4);
+  endtask
+
+  // Tuples of the next run, with entry 1 back in every tile and then off in
+  // the failing one; a failing tile of -1 gives a run without a forbidden tuple
+  task automatic stop_tuples(int failing, int first);
+    cfg(ALL_TILES, CFG_CAM + 8 + 4, {26'h0, 1'b1, 5'd4});
+    u_score.cam_field(1, 4, {26'h0, 1'b1, 5'd4});
+    for (int i = 0; i < u_fabric.MAX_ITER; i++)
+      u_fabric.case_tuple[i] = (failing >= 0 && i >= first) ? STOP_TUPLE : 64'h0;
+    if (failing >= 0) begin
+      cfg(failing, CFG_CAM + 8 + 4, 32'h0);
+      u_score.cam_tile_off(failing, 1);
+    end
+  endtask
+
+  task automatic set_modes(bit tile_mode, bit top_mode);
+    cfg(ALL_TILES, CFG_MODE, {31'h0, tile_mode});
+    axi_write(REG_RUN_MODE, {31'h0, top_mode});
+  endtask
+
+  // Write put on the bus at the first rising edge of aclk from fabric cycle
+  // 'target' on; returns the cycle of that edge, from which the path to the
+  // tiles has a fixed length.
+  task automatic write_at(longint target, logic [19:0] address, logic [31:0] data,
+                          output longint edge_cycle);
+    do
+      @(negedge clk);
+    while (u_fabric.cycle + 1 < target || !aclk_phase);
+    edge_cycle = u_fabric.cycle + 1;
+    fork
+      axi_write(address, data);
+    join_none
+  endtask
+
+  task automatic wait_first_request();
+    while (u_fabric.first_request[0] < 0)
+      @(posedge clk);
+  endtask
+
+  function automatic longint stop_word_cycle(int failing, int first);
+    return u_fabric.iter_last_rsp[failing][first] + COUNT_DELAY + STOP_DELAY;
+  endfunction
+
+  task automatic expect_stopped(int tile, longint word, int iteration, string what);
+    longint last = word + LAST_GRANT + GRANT_DELAY;
+    if (u_fabric.last_request[tile] != last)
+      fail($sformatf("%s: tile %0d last request at cycle %0d, expected %0d from the stop word in %0d",
+                     what, tile, u_fabric.last_request[tile], last, word));
+    if (u_fabric.cur_iter[tile] != iteration)
+      fail($sformatf("%s: tile %0d stopped in iteration %0d, expected %0d", what, tile,
+                     u_fabric.cur_iter[tile], iteration));
+  endtask
+
+  // The failing tile under MODE issues nothing after the failing iteration
+  task automatic expect_ended(int tile, int iteration, string what);
+    if (u_fabric.cur_iter[tile] != iteration || u_fabric.iter_requests[tile] != u_fabric.ops_per_iteration())
+      fail($sformatf("%s: tile %0d issued %0d requests of iteration %0d after its forbidden iteration %0d",
+                     what, tile, u_fabric.iter_requests[tile], u_fabric.cur_iter[tile], iteration));
+  endtask
+
+  task automatic expect_iterations(int tile, int count, string what);
+    expect_read(REG_TILE_ITER + 20'(16 * tile), count, $sformatf("%s: TILE_ITER[%0d]", what, tile));
+  endtask
+
+  task automatic expect_stop_bit(bit value, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_STOPPED] !== value)
+      fail($sformatf("%s: STATUS %08x, forbidden stop bit expected %0d", what, status, value));
+  endtask
+
+  task automatic expect_bin(int test, int bin, int count, string what);
+    if (u_score.hist[test][bin] != count)
+      fail($sformatf("%s: bin %0d counts %0d, expected %0d", what, bin, u_score.hist[test][bin], count));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // CAM word against a classification
+  // ---------------------------------------------------------------------------
+  // With MODE set, a tile stops at its first forbidden tuple, so TILE_ITER
+  // names the first iteration that saw the changed entry. Every tile runs in
+  // step, so all must agree, and a compare in cycle x + 1 of a word at the
+  // cfg_ port in x must see the old entry, one in x + 2 the new one.
+  localparam int CAM_LIMIT = 12;
+
+  longint      cam_delay = -1;
+  longint      cam_edge  = 0;
+  longint      cam_compare [0:3];
+
+  // Compare cycle of an iteration: 2 cycles of spine and 2 of tuple and compare
+  function automatic longint compare_cycle(int iteration);
+    return u_fabric.iter_last_rsp[0][iteration] + 4;
+  endfunction
+
+  // One run with one CAM word written during it. With 'late' of -1 the word
+  // leaves at the given offset from the first request, otherwise it is aimed
+  // so that an iteration's compare falls in x + 1 (late 0) or x + 2 (late 1),
+  // and the outcome is judged when 'judge' is set.
+  task automatic cam_word_run(int entry, int field, logic [31:0] old_word, logic [31:0] new_word,
+                              int offset, int late, bit judge, output longint edge_cycle,
+                              output int first_new);
+    logic [31:0] data;
+    longint      target;
+    longint      word;
+    longint      start;
+    longint      period;
+    int          expected;
+
+    cfg(ALL_TILES, CFG_CAM + entry * 8 + field, old_word);
+    u_score.cam_field(entry, field, old_word);
+    start_run(50, 12'h650);
+    wait_first_request();
+    target = u_fabric.first_request[0] + offset;
+    if (late >= 0)
+      for (int i = 2; i < 4; i++) begin
+        target = u_fabric.first_request[0] + cam_compare[i] - 1 - late - cam_delay;
+        if ((target - cam_edge) % 2 == 0)
+          break;
+      end
+    write_at(target, REG_CONFIG + 20'(ALL_TILES << 14) + 20'((CFG_CAM + entry * 8 + field) << 2),
+             new_word, edge_cycle);
+    u_score.cam_field(entry, field, new_word);
+    wait_done(20000, data);
+
+    first_new = CAM_LIMIT;
+    for (int k = 0; k < 8; k++) begin
+      axi_read(REG_TILE_ITER + 20'(16 * k), data);
+      if (k == 0 && data < CAM_LIMIT)
+        first_new = int'(data) - 1;
+      else if (k != 0 && data != ((first_new < CAM_LIMIT) ? first_new + 1 : CAM_LIMIT))
+        fail($sformatf("CAM entry %0d field %0d written at edge %0d: tile %0d stopped after %0d iterations, tile 0 after %0d",
+                       entry, field, edge_cycle, k, data, first_new + 1));
+    end
+    u_score.forget_row(50);
+    for (int k = 0; k < 8; k++)
+      drop_base[k] = u_fabric.dropped_total[k];
+
+    if (!judge)
+      return;
+
+    // compares of this run, which follow the calibration's by the period
+    start = u_fabric.first_request[0];
+    period = cam_compare[1] - cam_compare[0];
+    for (int i = 0; i <= first_new && i < CAM_LIMIT; i++)
+      if (compare_cycle(i) != start + cam_compare[0] + i * period)
+        fail($sformatf("CAM entry %0d field %0d: compare of iteration %0d in cycle %0d, expected %0d",
+                       entry, field, i, compare_cycle(i), start + cam_compare[0] + i * period));
+    word = edge_cycle + cam_delay;
+    expected = 0;
+    while (start + cam_compare[0] + expected * period < word + 2)
+      expected++;
+    if (first_new != expected)
+      fail($sformatf("CAM entry %0d field %0d at the cfg_ port in cycle %0d: iteration %0d saw it first, expected %0d, which compares in cycle %0d",
+                     entry, field, word, first_new, expected, start + cam_compare[0] + expected * period));
+    if (start + cam_compare[0] + (expected - 1 + late) * period != word + 1 + late)
+      fail($sformatf("CAM entry %0d field %0d at the cfg_ port in cycle %0d: no compare in cycle %0d",
+                     entry, field, word, word + 1 + late));
+  endtask
+
+  task automatic run_cam_timing();
+    logic [63:0] value = STOP_TUPLE ^ 64'h0000_0001_0000_0001;
+    logic [63:0] mask  = ~64'h0000_0001_0000_0001;
+    logic [31:0] broken [0:4];
+    logic [31:0] kept   [0:4];
+    longint      edge_cycle;
+    longint      low  = -1000000;
+    longint      high = 1000000;
+    longint      bound;
+    int          first_new;
+
+    // entry 0 takes every tuple for the calibration, entry 17 matches the
+    // tuple until one of its words changes
+    stop_setup(1'b0);
+    stop_tuples(-1, 0);
+    for (int i = 0; i < u_fabric.MAX_ITER; i++)
+      u_fabric.case_tuple[i] = STOP_TUPLE;
+    cfg(ALL_TILES, CFG_CAM + 8 + 4, 32'h0);
+    u_score.cam_field(1, 4, 32'h0);
+    cam_entry(0, 64'h0, 64'h0, 5'd5);
+    cam_entry(17, value, mask, 5'd6, 1'b0);
+    set_modes(1'b1, 1'b0);
+    write_iteration_limit(CAM_LIMIT);
+
+    // Calibration: the valid bit of entry 0 cleared at every aclk edge of one
+    // iteration; each run bounds the delay from the edge to the cfg_ port.
+    for (int offset = 30; offset < 30 + 22; offset += 2) begin
+      cam_word_run(0, 4, {26'h0, 1'b1, 5'd5}, 32'h0, offset, -1, 1'b0, edge_cycle, first_new);
+      if (first_new >= 1 && first_new < CAM_LIMIT) begin
+        bound = compare_cycle(first_new - 1) - 1 - edge_cycle;
+        if (bound > low)
+          low = bound;
+        bound = compare_cycle(first_new) - 2 - edge_cycle;
+        if (bound < high)
+          high = bound;
+      end
+    end
+    for (int i = 0; i < 4; i++)
+      cam_compare[i] = compare_cycle(i) - u_fabric.first_request[0];
+    cam_edge = edge_cycle;
+
+    // Edges come every second cycle, so one period can leave two delays. A
+    // word aimed at a compare in x + 1 for the longer one tells them apart,
+    // since for the shorter one that compare falls in x + 2.
+    if (high == low + 1) begin
+      cam_delay = high;
+      cam_word_run(0, 4, {26'h0, 1'b1, 5'd5}, 32'h0, 0, 0, 1'b0, edge_cycle, first_new);
+      for (int i = 0; i < CAM_LIMIT; i++)
+        if (compare_cycle(i) == edge_cycle + high + 1) begin
+          low = (first_new == i + 1) ? high : high - 1;
+          high = low;
+        end
+    end
+    note($sformatf("CAM word: CONFIG edge to cfg_ port in %0d to %0d cycles, iterations of %0d cycles",
+                   low, high, cam_compare[1] - cam_compare[0]));
+    if (low != high || low < 0) begin
+      fail($sformatf("CAM word: calibration left the CONFIG path delay between %0d and %0d cycles",
+                     low, high));
+      return;
+    end
+    cam_delay = low;
+
+    // each field of entry 17 against a compare in x + 1 and one in x + 2
+    cam_entry(0, 64'h0, 64'h0, 5'd5, 1'b0);
+    cam_entry(17, value, mask, 5'd6);
+    kept[0] = value[31:0];
+    kept[1] = value[63:32];
+    kept[2] = mask[31:0];
+    kept[3] = mask[63:32];
+    kept[4] = {26'h0, 1'b1, 5'd6};
+    broken[0] = value[31:0] ^ 32'h2;
+    broken[1] = value[63:32] ^ 32'h2;
+    broken[2] = 32'hFFFF_FFFF;
+    broken[3] = 32'hFFFF_FFFF;
+    broken[4] = {26'h0, 1'b0, 5'd6};
+    for (int f = 0; f < 5; f++) begin
+      for (int late = 0; late < 2; late++)
+        cam_word_run(17, f, kept[f], broken[f], 0, late, 1'b1, edge_cycle, first_new);
+      cfg(ALL_TILES, CFG_CAM + 17 * 8 + f, kept[f]);
+      u_score.cam_field(17, f, kept[f]);
+    end
+    cam_entry(17, value, mask, 5'd6, 1'b0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Stop cases
+  // ---------------------------------------------------------------------------
+  task automatic run_forbidden_stop();
+    logic [31:0] status;
+    longint      edge_cycle;
+    longint      word;
+    longint      stop_path;
+    longint      predicted;
+    longint      target;
+    int          period;
+    int          met = 0;
+
+    note("forbidden_stop: registers after reset");
+    power_up();
+    u_axi.random_skew = 1'b0;
+    u_axi.random_ready = 1'b0;
+
+    // RUN_MODE and STATUS bit 25 after arst_n; RUN_MODE keeps bit 0 alone
+    expect_read(REG_RUN_MODE, 32'h0, "RUN_MODE after reset");
+    expect_stop_bit(1'b0, "after reset");
+    axi_write(REG_RUN_MODE, 32'hFFFF_FFFF);
+    expect_read(REG_RUN_MODE, 32'h1, "RUN_MODE after writing all ones");
+    axi_write(REG_RUN_MODE, 32'hFFFF_FFFE);
+    expect_read(REG_RUN_MODE, 32'h0, "RUN_MODE after writing bit 0 as 0");
+    read_status(status);
+    if (status[31:26] !== 6'h0)
+      fail($sformatf("STATUS %08x: bits [31:26] not 0", status));
+
+    note("forbidden_stop: CAM word against a classification");
+    run_cam_timing();
+
+    note("forbidden_stop: both bits 0");
+
+    // release 1.0 behaviour: tile 3 counts every forbidden tuple to the limit
+    stop_setup(1'b1);
+    stop_tuples(3, 2);
+    set_modes(1'b0, 1'b0);
+    write_iteration_limit(4);
+    start_run(40, 12'h640);
+    finish_run(4);
+    expect_bin(40, 31, 2, "both bits 0");
+    expect_stop_bit(1'b0, "both bits 0");
+
+    note("forbidden_stop: START with the last run's flags set");
+
+    // The flags of tile 3 stand until the next START reaches it, and run
+    // control must not take them for this run's.
+    stop_tuples(-1, 0);
+    set_modes(1'b1, 1'b1);
+    read_status(status);
+    if (status[23:16] !== 8'h08)
+      fail($sformatf("STATUS %08x: flags of the last run expected at the START", status));
+    cycles(40);
+    expect_stop_bit(1'b0, "RUN_MODE set between runs with flags standing");
+    write_iteration_limit(2);
+    start_run(41, 12'h641);
+    finish_run(2);
+    expect_stop_bit(1'b0, "START after flags");
+
+    note("forbidden_stop: both bits 1, periodic drains and feedback");
+
+    // Tile 5 fails in iteration 3 while drains and feedback passes run back
+    // to back; the bias of every bin is 0, so feedback keeps the timing.
+    stop_tuples(5, 3);
+    axi_write(REG_FB_MASK, 32'h0000_0018);
+    axi_write(REG_FB_CONTROL, 32'h1);
+    write_iteration_limit(8);
+    start_run(42, 12'h642, 1);
+    wait_first_request();
+    expect_stop_bit(1'b0, "cleared by START");
+
+    // Thread 0's loads after the failing iteration are answered 300 cycles
+    // late, so the stopped tiles stay busy. A CONFIG word waits one cycle
+    // behind the stop word, so a write meanwhile is answered within the run.
+    while (u_fabric.cur_iter[5] != 3 || u_fabric.run_outstanding[5] != 0 ||
+           u_fabric.iter_requests[5] != u_fabric.ops_per_iteration())
+      @(posedge clk);
+    u_fabric.slow_thread = 0;
+    u_fabric.slow_kind = 1;
+    u_fabric.slow_extra = 300;
+    word = stop_word_cycle(5, 3);
+    while (u_fabric.cycle < word + 8)
+      @(posedge clk);
+    cfg(ALL_TILES, CFG_BIAS, 32'h0);
+    read_status(status);
+    if (!status[STATUS_RUNNING])
+      fail($sformatf("CONFIG write after the forbidden stop answered after the run ended, STATUS %08x",
+                     status));
+    u_fabric.slow_thread = -1;
+    u_fabric.slow_extra = 0;
+    finish_run(0, 1'b1);
+    axi_write(REG_FB_CONTROL, 32'h0);
+    expect_ended(5, 3, "both bits 1");
+    for (int k = 0; k < 8; k++) begin
+      if (k != 5)
+        expect_stopped(k, word, 4, "both bits 1");
+      expect_iterations(k, 4, "both bits 1");
+    end
+    expect_bin(42, 31, 1, "both bits 1");
+    expect_bin(42, 4, 7, "both bits 1");
+    expect_stop_bit(1'b1, "both bits 1");
+
+    note("forbidden_stop: STOP write alone");
+
+    // A STOP write in the middle of an iteration's grants gives the length
+    // of its path to the tiles; bit 25 stays 0.
+    stop_tuples(-1, 0);
+    start_run(43, 12'h643);
+    while (u_fabric.cur_iter[0] < 1)
+      @(posedge clk);
+    write_at(u_fabric.cycle + 8, REG_CONTROL, CMD_STOP, edge_cycle);
+    finish_run(0, 1'b1);
+    stop_path = u_fabric.last_request[0] - LAST_GRANT - GRANT_DELAY - edge_cycle;
+    for (int k = 1; k < 8; k++)
+      if (u_fabric.last_request[k] != u_fabric.last_request[0])
+        fail($sformatf("STOP write: tile %0d last request at %0d, tile 0 at %0d", k,
+                       u_fabric.last_request[k], u_fabric.last_request[0]));
+    if (u_fabric.iter_requests[0] >= u_fabric.ops_per_iteration() - 1)
+      fail($sformatf("STOP write: %0d requests of the stopped iteration, the stop fell outside its grants",
+                     u_fabric.iter_requests[0]));
+    expect_stop_bit(1'b0, "STOP write alone");
+    note($sformatf("STOP write: edge to cfg_ port in %0d cycles", stop_path));
+
+    note("forbidden_stop: STOP write meeting the forbidden stop");
+
+    // Tile 2 fails in iteration 2, and a STOP write is aimed at the cycle in
+    // which the forbidden stop word reaches the tiles. A STOP edge comes every
+    // second cycle, and the second latency moves the forbidden stop by an odd
+    // number of cycles, so one of the two runs meets it and the other sends
+    // its word one cycle earlier.
+    for (int latency = 4; latency < 6; latency++) begin
+      u_fabric.latency = latency;
+      stop_tuples(2, 2);
+      start_run(44 + latency - 4, 12'(12'h644 + latency));
+      while (u_fabric.iter_start[2][1] < 0)
+        @(posedge clk);
+      period = int'(u_fabric.iter_start[2][1] - u_fabric.iter_start[2][0]);
+      predicted = u_fabric.iter_last_rsp[2][0] + 2 * period + COUNT_DELAY + STOP_DELAY;
+      target = predicted - stop_path;
+      if ((target - edge_cycle) % 2 != 0)
+        target--;
+      write_at(target, REG_CONTROL, CMD_STOP, edge_cycle);
+      finish_run(0, 1'b1);
+      word = stop_word_cycle(2, 2);
+      if (word != predicted)
+        fail($sformatf("STOP meeting the forbidden stop: forbidden stop in %0d, predicted %0d", word,
+                       predicted));
+      if (edge_cycle + stop_path == word)
+        met++;
+      if (edge_cycle + stop_path < word)
+        word = edge_cycle + stop_path;
+      expect_ended(2, 2, "STOP meeting the forbidden stop");
+      for (int k = 0; k < 8; k++) begin
+        if (k != 2)
+          expect_stopped(k, word, 3, "STOP meeting the forbidden stop");
+        expect_iterations(k, 3, "STOP meeting the forbidden stop");
+      end
+      expect_bin(44 + latency - 4, 31, 1, "STOP meeting the forbidden stop");
+      expect_stop_bit(1'b1, "STOP meeting the forbidden stop");
+    end
+    u_fabric.latency = 4;
+    if (met != 1)
+      fail($sformatf("%0d of 2 STOP writes reached the tiles in the cycle of the forbidden stop", met));
+
+    note("forbidden_stop: forbidden iteration that is also the last");
+
+    // tile 6 fails in the last iteration by ITER_LIMIT: the stop word still leaves
+    stop_tuples(6, 2);
+    write_iteration_limit(3);
+    start_run(46, 12'h646);
+    finish_run(3);
+    expect_bin(46, 31, 1, "last iteration");
+    expect_stop_bit(1'b1, "last iteration");
+
+    note("forbidden_stop: rst_n alone");
+
+    // RUN_MODE and bit 25 stay, MODE returns to 0, so tile 0 goes on into the
+    // next iteration until the stop word reaches it
+    pulse_resets(1'b1, 1'b0, 1'b0);
+    expect_stop_bit(1'b1, "after rst_n");
+    expect_read(REG_RUN_MODE, 32'h1, "RUN_MODE after rst_n");
+    stop_setup(1'b1);
+    stop_tuples(0, 2);
+    write_iteration_limit(8);
+    start_run(47, 12'h647);
+    wait_first_request();
+    expect_stop_bit(1'b0, "START after rst_n");
+    finish_run(0, 1'b1);
+    word = stop_word_cycle(0, 2);
+    for (int k = 0; k < 8; k++) begin
+      expect_stopped(k, word, 3, "RUN_MODE without MODE");
+      expect_iterations(k, 3, "RUN_MODE without MODE");
+    end
+    expect_bin(47, 31, 1, "RUN_MODE without MODE");
+    expect_stop_bit(1'b1, "RUN_MODE without MODE");
+
+    note("forbidden_stop: arst_n alone");
+
+    // RUN_MODE and bit 25 return to 0 between runs and in a run. MODE stays,
+    // so in the run tile 7 ends alone and the others reach the limit.
+    pulse_resets(1'b0, 1'b1, 1'b0);
+    expect_read(REG_RUN_MODE, 32'h0, "RUN_MODE after arst_n between runs");
+    expect_stop_bit(1'b0, "after arst_n between runs");
+    set_modes(1'b1, 1'b1);
+    stop_tuples(7, 3);
+    write_iteration_limit(5);
+    start_run(48, 12'h648);
+    wait_first_request();
+    pulse_resets(1'b0, 1'b1, 1'b0);
+    expect_read(REG_RUN_MODE, 32'h0, "RUN_MODE after arst_n");
+    expect_stop_bit(1'b0, "after arst_n");
+    do begin
+      cycles(32);
+      read_status(status);
+    end while (status[7:0] != 8'h00 || status[STATUS_RUNNING] || status[STATUS_DRAIN]);
+    expect_ended(7, 3, "MODE without RUN_MODE");
+    for (int k = 0; k < 8; k++) begin
+      if (k != 7)
+        u_fabric.check_complete(k, 5);
+      for (int i = 0; i < ((k == 7) ? 4 : 5); i++)
+        u_score.count(k, u_fabric.tuple_seen[k][i]);
+      drop_base[k] = u_fabric.dropped_total[k];
+    end
+    u_score.finish_run(48);
+    check_row(48, "MODE without RUN_MODE");
+    expect_bin(48, 31, 1, "MODE without RUN_MODE");
+    expect_stop_bit(1'b0, "MODE without RUN_MODE");
+  endtask
+
+  // ===========================================================================
   // Sequencer
   // ===========================================================================
   function automatic void finish();
@@ -2220,9 +2741,14 @@
     // Each run's task stands in a fork of its own, which Verilator builds as
     // a function of its own. Called straight from this block, every task was
     // copied into one function of 189,000 lines, which took the compiler
-    // more than 25 minutes on one core.
+    // more than 25 minutes on one core. The forbidden stop's cases run after
+    // the classification cases in the classify run, so that release 1.1
+    // keeps release 1.0's twelve runs (specification, section 12.7).
     case (test_name)
-      "classify":    fork run_classify(); join
+      "classify":    begin
+                       fork run_classify(); join
+                       fork run_forbidden_stop(); join
+                     end
       "throughput":  fork run_throughput(); join
       "virus":       fork run_virus(); join
       "ordering":    fork run_ordering(); join
