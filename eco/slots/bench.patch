Release 2.1 bench: the testbench reads the ECO's cases, and the new slots_full
case fills every slot with a 33rd header waiting. It checks the rise of
throttle, the dip where the waiting header takes the freed slot and the fall
once a slot frees with no header waiting. The bank_pair run ends with it, and
+test=slots_full runs it alone.

--- a/tb/padma_rrc_tb.sv
+++ b/tb/padma_rrc_tb.sv
@@ -31,6 +31,21 @@
   // rounded up, and the sampling edge
   localparam int THROTTLE_LEAD_CYCLES = 17 + 1;
 
+  // Throttle from the condition to the pin, the bound of the specification
+  localparam real THROTTLE_PATH = 4 * REQ_PERIOD + 8 * CORE_PERIOD;
+
+  // Latest throttle rise after the header that takes the last free slot
+  // starts at the pins: the word and its write into the object FIFO (two
+  // obj_clk cycles), the FIFO's synchronizer, the expander and the two-cycle
+  // match (taken as 16 core cycles), the throttle path and the sampling edge
+  localparam real SLOT_TAKE_LATE = 2 * OBJ_PERIOD + 16 * CORE_PERIOD + THROTTLE_PATH + REQ_PERIOD;
+
+  // A header that waits for a slot takes the first one freed 1 to 3 core
+  // cycles later. That dip reaches the pin as at most two low req_clk_out
+  // cycles, or none.
+  localparam real SLOT_DIP = 3 * CORE_PERIOD;
+  localparam int SLOT_DIP_CYCLES = 2;
+
   // The last link of release 2.0 and its drain time in the credit case
   localparam int TOP_LINK = 63;
   localparam int TOP_DRAIN = 700;
@@ -185,6 +200,10 @@
   bit word_framing[$];
   int words_sent = 0;
 
+  // Headers as they reach the pins: start of their first half and crossing
+  realtime header_time[$];
+  int header_crossing[$];
+
   bit obj_pins_held = 1'b0;
 
   initial begin
@@ -202,6 +221,10 @@
         #3.0;
         obj_valid = 1'b1;
         obj_data = word[31:16];
+        if (!framing && word[31:28] == 4'd0) begin
+          header_time.push_back($realtime);
+          header_crossing.push_back(int'(word[11:0]));
+        end
         @(negedge obj_clk);
         #3.0;
         obj_valid = !framing;
@@ -395,15 +418,15 @@
       stim[index] = 64'd0;
     for (int index = 0; index < EXP_MAX; index++)
       expected_mem[index] = 92'd0;
-    path = {"build/padma_rrc64/src/tests/cases/", name, ".stim"};
+    path = {"build/padma_rrc64_slots/src/tests/cases/", name, ".stim"};
     $readmemh(path, stim);
-    path = {"build/padma_rrc64/src/tests/cases/", name, ".exp"};
+    path = {"build/padma_rrc64_slots/src/tests/cases/", name, ".exp"};
     $readmemh(path, expected_mem);
     load_id++;
     phase_index = 0;
     stim_pc = 0;
     if (stim[0][63:56] == OP_END)
-      fail({"no stimulus read from build/padma_rrc64/src/tests/cases/", name, ".stim"});
+      fail({"no stimulus read from build/padma_rrc64_slots/src/tests/cases/", name, ".stim"});
     for (int index = 0; index < EXP_MAX; index++) begin
       logic [91:0] line;
       int key;
@@ -594,6 +617,30 @@
     return 1'b0;
   endfunction
 
+  // Highest sample of throttle in [start, stop]
+  function automatic bit throttle_rose_between(realtime start, realtime stop);
+    if (throttle_at(start))
+      return 1'b1;
+    for (int index = 0; index < throttle_change_time.size(); index++)
+      if (throttle_change_time[index] > start && throttle_change_time[index] <= stop
+          && throttle_change_value[index])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Length in req_clk_out cycles of the low stretches of throttle that start
+  // in (start, stop]
+  function automatic longint throttle_low_cycles(realtime start, realtime stop);
+    longint cycles = 0;
+    for (int index = 0; index < throttle_change_time.size(); index++) begin
+      if (throttle_change_time[index] <= start || throttle_change_time[index] > stop || throttle_change_value[index])
+        continue;
+      cycles += (index + 1 < throttle_change_time.size() ? throttle_change_edges[index + 1] : req_out_edges)
+                - throttle_change_edges[index];
+    end
+    return cycles;
+  endfunction
+
   function automatic bit throttle_changed_between(realtime start, realtime stop);
     foreach (throttle_change_time[index])
       if (throttle_change_time[index] > start && throttle_change_time[index] <= stop)
@@ -1669,6 +1716,99 @@
     return count == 0 ? 0 : sum / count;
   endfunction
 
+  // Time of the last word of the first packet of a crossing since first_index, -1 if none
+  function automatic realtime packet_time_of(input int crossing, input int first_index);
+    for (int index = first_index; index < packet_log.size(); index++)
+      if ({packet_log[index][51:48], packet_log[index][47:40]} == 12'(crossing))
+        return packet_time[index];
+    return -1.0;
+  endfunction
+
+  // Every slot taken, with credit on every link. Throttle must rise after the
+  // 32nd header and stay high while the 33rd waits for a slot. The first slot
+  // to free goes to the waiting header, so throttle may dip there, and it must
+  // fall once the second one frees. A slot frees no earlier than its hold
+  // time less one crossing after its header started at the pins, and before
+  // the last word of its only packet is on the bus.
+  task automatic test_slots_full();
+    int first_header;
+    int first_packet;
+    int rise;
+    int fall;
+    realtime hold_ns;
+    realtime filled;
+    realtime first_free_earliest;
+    realtime second_free_earliest;
+    realtime first_packet_end;
+    realtime second_packet_end;
+    realtime dip_end;
+    longint dip_cycles;
+
+    load_case("slots_full");
+    run_config();
+    first_header = header_time.size();
+    first_packet = packet_log.size();
+    run_phase();
+    if (header_time.size() - first_header != 33) begin
+      fail($sformatf("%0d headers sent in the slot-full phase, expected 33", header_time.size() - first_header));
+      return;
+    end
+    hold_ns = real'(shadow[int'(HOLD_TIME)]) * CROSSING;
+    filled = header_time[first_header + 31];
+    first_free_earliest = header_time[first_header] + hold_ns - CROSSING;
+    second_free_earliest = header_time[first_header + 1] + hold_ns - CROSSING;
+    first_packet_end = packet_time_of(header_crossing[first_header], first_packet);
+    second_packet_end = packet_time_of(header_crossing[first_header + 1], first_packet);
+    if (first_packet_end < 0 || second_packet_end < 0) begin
+      fail("packets of the first two slots missing in the slot-full phase");
+      return;
+    end
+    dip_end = first_packet_end + SLOT_DIP + THROTTLE_PATH + REQ_PERIOD;
+    if (dip_end >= second_free_earliest)
+      fail($sformatf("slot-full case: the second slot may free %0.1f ns before the dip after the first has ended",
+                     dip_end - second_free_earliest));
+
+    // Rise with the 32nd slot, and high while the 33rd header waits
+    if (throttle_rose_between(phase_start_time, filled))
+      fail("throttle high before the 32nd slot was taken");
+    rise = throttle_change_after(filled, 1'b1);
+    if (rise < 0 || throttle_change_time[rise] > filled + SLOT_TAKE_LATE) begin
+      fail($sformatf("throttle did not rise within %0.1f ns of the header that took the 32nd slot", SLOT_TAKE_LATE));
+      return;
+    end
+    $display("[%0t ps] note: throttle rose %0.1f ns after the header of the 32nd slot", $time,
+             throttle_change_time[rise] - filled);
+    if (throttle_fell_between(throttle_change_time[rise], first_free_earliest))
+      fail($sformatf("throttle fell %0.1f ns after the 32nd slot was taken, with a header waiting",
+                     first_throttle_fall(throttle_change_time[rise]) - filled));
+
+    // The waiting header takes the first freed slot: at most a short dip
+    dip_cycles = throttle_low_cycles(first_free_earliest, dip_end);
+    if (dip_cycles > SLOT_DIP_CYCLES)
+      fail($sformatf("throttle low for %0d req_clk_out cycles where the waiting header took the freed slot",
+                     dip_cycles));
+    else
+      $display("[%0t ps] note: throttle low for %0d req_clk_out cycles where the waiting header took the freed slot",
+               $time, dip_cycles);
+    if (throttle_fell_between(dip_end, second_free_earliest))
+      fail("throttle fell while every slot was taken again");
+
+    // No header waits when the second slot frees
+    fall = throttle_change_after(dip_end, 1'b0);
+    if (fall < 0 || throttle_change_time[fall] > second_packet_end + THROTTLE_PATH + REQ_PERIOD)
+      fail($sformatf("throttle did not fall within %0.1f ns of the packet of the second slot to free",
+                     THROTTLE_PATH + REQ_PERIOD));
+    else begin
+      $display("[%0t ps] note: throttle fell %0.1f ns %s the last word of the second freed slot's packet", $time,
+               throttle_change_time[fall] < second_packet_end ? second_packet_end - throttle_change_time[fall]
+                                                              : throttle_change_time[fall] - second_packet_end,
+               throttle_change_time[fall] < second_packet_end ? "before" : "after");
+      if (throttle_change_after(throttle_change_time[fall], 1'b1) >= 0)
+        fail("throttle rose again after a slot was free");
+    end
+    check_perf(1'b1, "after the slot-full case");
+  endtask
+
   task automatic test_overflow();
     logic [15:0] value;
     load_case("overflow");
@@ -1713,6 +1853,7 @@
         test_plain("bank_pair");
         test_plain("slots");
         check_perf(1'b1, "after the bank-pair and slot cases");
+        test_slots_full();
       end
       "overflow": test_overflow();
       "merge_hold": begin
@@ -1723,6 +1864,7 @@
         test_plain($sformatf("random_s%0d", seed));
         check_perf(1'b1, "after the random traffic");
       end
+      "slots_full": test_slots_full();
       "case": test_plain(case_name);
       default: fail({"unknown test ", test_name});
     endcase
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -662,6 +662,41 @@
     return case
 
 
+# Every slot taken with credit on every link, then a 33rd header that waits.
+# The first two events are FULL_GAP crossings apart, so the slot that the
+# waiting header takes again and the next one, after which throttle must
+# fall, free far apart. The hold time keeps every slot open until all 32 are
+# taken.
+FULL_HOLD = 255
+FULL_GAP = 60
+FULL_LINKS = (3, 12, 21, 30, 39, 48, 57, 62)
+
+
+def make_slots_full() -> Case:
+    rng = random.Random(32)
+    case = Case("slots_full")
+    case.window(1, 0, 0)
+    case.write(rm.REGISTER_MERGE_WINDOW, 0)
+    case.write(rm.REGISTER_HOLD_TIME, FULL_HOLD)
+    case.write(rm.REGISTER_DEPTH, 15)
+    program_drains(case)
+    regions = [region_of(3, index) for index in range(len(FULL_LINKS))]
+    for link, region in zip(FULL_LINKS, regions):
+        case.region(region, entry(link, rng.getrandbits(32) | 1))
+
+    def fill(phase: Phase) -> None:
+        phase.event(0, 100, [obj(1, regions[0])])
+        time = FULL_GAP
+        for index in range(1, rm.SLOTS):
+            time = phase.event(time, 100 + 20 * index, [obj(1, regions[index % len(regions)])])
+        # The read samples STATUS some 100 crossings after the frame starts,
+        # before the first slot closes
+        phase.status(time, 0x0001, 0x0001)
+        phase.event(time + 10, 1000, [obj(1, regions[1])])
+    case.phase(fill)
+    return case
+
+
 # Every link: round-robin order within one slot, then one drain time per link
 
 LINK_SPACING = 40
@@ -747,7 +782,7 @@
     folder.mkdir(parents=True, exist_ok=True)
     cases = [make_workload(), make_reset_pin(), make_reset_after_pin(), make_reset_obj(),
              make_reset_core(), make_reset_req(), make_spi(), make_credit(), make_bank_pair(),
-             make_overflow(), make_merge_hold(), make_slots(), make_links(), make_random(1), make_random(2)]
+             make_overflow(), make_merge_hold(), make_slots(), make_slots_full(), make_links(), make_random(1), make_random(2)]
     for case in cases:
         case.save(folder, "python3 tests/gen_cases.py")
         required = sum(1 for flag, _, _, _ in case.expected if flag == REQUIRED)
