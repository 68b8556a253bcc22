diff -ruN a/model/jlte_ref.py b/model/jlte_ref.py
--- a/model/jlte_ref.py
+++ b/model/jlte_ref.py
@@ -32,10 +32,16 @@
 CFG_BASE_HI  = 0x04A
 CFG_ITER     = 0x04B
 CFG_RUN      = 0x04C
+CFG_MODE     = 0x04D
 CFG_CAM      = 0x100
 
 AXI_HIST     = 0x08000
 AXI_CONFIG   = 0x40000
+AXI_RUN_MODE = 0x00024
+
+STATUS_FORBIDDEN_STOP  = 25
+FORBIDDEN_STOP_LATENCY = 5
+START_HOLDOFF          = 8
 
 
 def saturating_add(a, b):
@@ -167,6 +173,7 @@
         self.generation = 0
         self.run_number = 0
         self.running = False
+        self.stop_on_forbidden = False
         self.forbidden_seen = False
         self.dropped_seen = False
         self.iteration = 0
@@ -186,6 +193,8 @@
             self.base = (self.base & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
         elif address == CFG_ITER:
             self.iteration_limit = data & 0xFFFFFFFF
+        elif address == CFG_MODE:
+            self.stop_on_forbidden = bool(data & 1)
         elif address == CFG_RUN:
             command = data & 3
             if command == RUN_START:
@@ -233,6 +242,8 @@
         self.completed = saturating_add(self.completed, 1)
         if self.iteration_limit and self.completed >= self.iteration_limit:
             self.running = False
+        if forbidden and self.stop_on_forbidden:
+            self.running = False
         return bin_index, forbidden
 
     def classify_tuple(self, tuple_value):
@@ -255,6 +266,59 @@
 
 
 # -----------------------------------------------------------------------------
+# Forbidden stop of the top
+# -----------------------------------------------------------------------------
+
+class ForbiddenStop:
+    """RUN_MODE[0] and STATUS bit 25, cycle by cycle in the core clock."""
+
+    def __init__(self):
+        self.stop_on_forbidden = False
+        self.status = False
+        self.reset_core()
+
+    def reset_core(self):
+        self.active = False
+        self.sent = False
+        self.since_start = 0
+
+    def reset_axi(self):
+        self.stop_on_forbidden = False
+        self.status = False
+
+    def start(self):
+        self.active = True
+        self.sent = False
+        self.since_start = 0
+        self.status = False
+
+    def end(self):
+        self.active = False
+
+    def step(self, flags):
+        """One core cycle with the tiles' forbidden flags as the top sees them;
+        True when the stop word leaves this cycle."""
+        self.since_start += 1
+        send = (self.active and self.stop_on_forbidden and not self.sent
+                and self.since_start > START_HOLDOFF and any(flags))
+        if send:
+            self.sent = True
+            self.status = True
+        return send
+
+
+def tile_ends_run(tile_iterations, forbidden_iteration, stop_on_forbidden, iteration_limit=0):
+    """Iterations that a tile counts when iteration forbidden_iteration (from 1) is
+    the first forbidden one."""
+    counted = tile_iterations
+    if stop_on_forbidden and forbidden_iteration is not None:
+        counted = min(counted, forbidden_iteration)
+    if iteration_limit:
+        counted = min(counted, iteration_limit)
+    return counted
+
+
+# -----------------------------------------------------------------------------
 # Histogram accumulator
 # -----------------------------------------------------------------------------
 
diff -ruN a/model/test_jlte_ref.py b/model/test_jlte_ref.py
--- a/model/test_jlte_ref.py
+++ b/model/test_jlte_ref.py
@@ -287,3 +287,74 @@
 
 if __name__ == "__main__":
     unittest.main()
+
+
+# -----------------------------------------------------------------------------
+# Forbidden stop
+# -----------------------------------------------------------------------------
+
+class ForbiddenStopTest(unittest.TestCase):
+    def setUp(self):
+        self.tile = ref.Tile(entry_count=1)
+        entry = ref.CamEntry(value=0x01, mask=0xFF, bin=3)
+        for field, word in enumerate(entry.config_words()):
+            self.tile.write_config(ref.cam_config_address(0, field), word)
+        self.tile.write_config(ref.CFG_RUN, ref.run_word(ref.RUN_START, 1, 0))
+
+    def test_mode_resets_to_zero(self):
+        self.assertFalse(ref.Tile().stop_on_forbidden)
+
+    def test_mode_off_keeps_running(self):
+        self.tile.classify_tuple(0x02)
+        self.assertTrue(self.tile.running)
+
+    def test_mode_on_ends_run_at_first_forbidden(self):
+        self.tile.write_config(ref.CFG_MODE, 1)
+        self.tile.classify_tuple(0x01)
+        self.assertTrue(self.tile.running)
+        self.tile.classify_tuple(0x02)
+        self.assertFalse(self.tile.running)
+        self.assertEqual(self.tile.counters[ref.FORBIDDEN_BIN], 1)
+        self.assertEqual(self.tile.completed, 2)
+
+    def test_iterations_counted(self):
+        self.assertEqual(ref.tile_ends_run(100, 7, True), 7)
+        self.assertEqual(ref.tile_ends_run(100, 7, False), 100)
+        self.assertEqual(ref.tile_ends_run(100, 7, True, iteration_limit=7), 7)
+        self.assertEqual(ref.tile_ends_run(100, None, True, iteration_limit=50), 50)
+
+    def test_top_sends_once_after_holdoff(self):
+        top = ref.ForbiddenStop()
+        top.stop_on_forbidden = True
+        top.start()
+        sent = [top.step([True] + [False] * 7) for _ in range(20)]
+        self.assertEqual(sent.count(True), 1)
+        self.assertEqual(sent.index(True), ref.START_HOLDOFF)
+        self.assertTrue(top.status)
+
+    def test_top_off_sends_nothing(self):
+        top = ref.ForbiddenStop()
+        top.start()
+        self.assertFalse(any(top.step([True] * 8) for _ in range(20)))
+        self.assertFalse(top.status)
+
+    def test_no_stop_after_run_end(self):
+        top = ref.ForbiddenStop()
+        top.stop_on_forbidden = True
+        top.start()
+        top.end()
+        self.assertFalse(any(top.step([True] * 8) for _ in range(20)))
+
+    def test_status_across_resets(self):
+        top = ref.ForbiddenStop()
+        top.stop_on_forbidden = True
+        top.start()
+        while not top.step([True] * 8):
+            pass
+        top.reset_core()
+        self.assertTrue(top.status)
+        self.assertTrue(top.stop_on_forbidden)
+        top.start()
+        self.assertFalse(top.status)
+        top.reset_axi()
+        self.assertFalse(top.stop_on_forbidden)
