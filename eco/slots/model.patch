Release 2.1 model: throttle is also high while every slot is taken, joined
with the credit and clear conditions in the same cycle, and model tests of it
with and without a header that waits for a slot, and with the last slot
taken while the object before its header still walks. Each run also lists
the intervals with every slot taken (Result.slots_full).

--- a/model/rrc_model.py
+++ b/model/rrc_model.py
@@ -258,6 +258,7 @@
     lookup_first: int | None
     lookup_last: int | None
     near_misses: list[str]
+    slots_full: list[tuple[int, int]] = field(default_factory=list)
 
     def multiset(self, after: float | None = None) -> Counter:
         return Counter(sent.packet for sent in self.packets
@@ -397,6 +398,8 @@
         self.drain_end: list[int | None] = [None] * 64
         self.throttle_intervals: list[tuple[int, int]] = []
         self.throttle_since: int | None = None
+        self.full_intervals: list[tuple[int, int]] = []
+        self.full_since: int | None = None
 
     def entry(self, bank: int, region: int) -> RegionEntry:
         return self.regions.get((bank, region), INVALID)
@@ -410,8 +413,10 @@
             cycle += 1
         if self.throttle_since is not None:
             self.throttle_intervals.append((self.throttle_since, cycle))
+        if self.full_since is not None:
+            self.full_intervals.append((self.full_since, cycle))
         return Result(self.sent, self.counters, self.throttle_intervals, cycle,
-                      self.lookup_first, self.lookup_last, self.near_misses)
+                      self.lookup_first, self.lookup_last, self.near_misses, self.full_intervals)
 
     def near(self, cycle: int, limit: int, what: str) -> None:
         if abs(cycle - limit) <= GUARD_CYCLES:
@@ -765,7 +770,13 @@
 
     def update_throttle(self, cycle: int) -> None:
         depth = self.config.depth_value()
-        high = cycle < self.clear_until or max(self.used[:self.config.links]) >= depth
+        full = all(slot.state != "free" for slot in self.slots)
+        if full and self.full_since is None:
+            self.full_since = cycle
+        elif not full and self.full_since is not None:
+            self.full_intervals.append((self.full_since, cycle))
+            self.full_since = None
+        high = cycle < self.clear_until or max(self.used[:self.config.links]) >= depth or full
         if high and self.throttle_since is None:
             self.throttle_since = cycle
         elif not high and self.throttle_since is not None:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -307,6 +307,60 @@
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
+        assert result.slots_full == result.throttle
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
+def test_table_fills_while_the_previous_object_walks():
+    # The 32nd header is matched three cycles into the 42-cycle walk of the
+    # object before it, so throttle rises long before that walk ends
+    regions = {(0, region(2, 2)): RegionEntry(True, 9, 0x1)}
+    model = RrcModel(Config(depth=15, hold_time=100, windows={3: (3, 3)}), regions)
+    time = 0
+    for index in range(31):
+        time = model.add_event(time, 100 + 10 * index, [(3 if index == 30 else 1, 0x28, 0x28, 0)])
+    model.add_event(time, 900, [(1, 0x28, 0x28, 0)])
+    for timing in (Timing.early(), Timing.late()):
+        result = model.run(timing)
+        assert len(result.packets) == 32
+        assert result.throttle[0][0] < result.lookup_last - 36
+
+
 # Every link of release 2.0
 
 def test_every_link_served_once_from_one_slot():
