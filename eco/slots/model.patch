Release 2.1 model: throttle is also high while every slot is taken, joined
with the credit and clear conditions in the same cycle, and model tests of it
with and without a header that waits for a slot.

--- a/model/rrc_model.py
+++ b/model/rrc_model.py
@@ -729,7 +729,8 @@
 
     def update_throttle(self, cycle: int) -> None:
         depth = self.config.depth_value()
-        high = cycle < self.clear_until or max(self.used[:self.config.links]) >= depth
+        high = (cycle < self.clear_until or max(self.used[:self.config.links]) >= depth
+                or all(slot.state != "free" for slot in self.slots))
         if high and self.throttle_since is None:
             self.throttle_since = cycle
         elif not high and self.throttle_since is not None:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -285,6 +285,44 @@
         assert leave + 511 <= result.throttle[0][1] / 3 <= leave + 514
 
 
+# Throttle while every slot is taken
+
+def full_table_model(waiting: bool) -> RrcModel:
+    regions = {(0, region(2, 2)): RegionEntry(True, 9, 0x1)}
+    model = RrcModel(Config(depth=15, hold_time=100), regions)
+    time = 0
+    for index in range(32):
+        time = model.add_event(time, 100 + 10 * index, [(1, 0x28, 0x28, 0)])
+    if waiting:
+        model.add_event(time + 5, 900, [(1, 0x28, 0x28, 0)])
+    return model
+
+
+def freed(result, crossing: int) -> int:
+    """Cycle in which the slot of a crossing is freed, with its only packet."""
+    return next(sent.built_cycle for sent in result.packets if sent.packet.crossing == crossing)
+
+
+def test_throttle_while_every_slot_taken():
+    for timing in (Timing.early(), Timing.late()):
+        result = full_table_model(waiting=False).run(timing)
+        assert len(result.packets) == 32
+        last_header = 3 * 2 * 31
+        [(start, end)] = result.throttle
+        assert last_header <= start <= last_header + timing.word_latency + timing.header_cycles
+        assert end == freed(result, 100)
+
+
+def test_waiting_header_takes_the_first_free_slot():
+    for timing in (Timing.early(), Timing.late()):
+        result = full_table_model(waiting=True).run(timing)
+        assert len(result.packets) == 33
+        [(_, first_end), (second_start, second_end)] = result.throttle
+        assert first_end == freed(result, 100)
+        assert second_start == first_end + 1
+        assert second_end == freed(result, 110)
+
+
 # Every link of release 2.0
 
 def test_every_link_served_once_from_one_slot():
