Release 2.1 bench: the testbench reads the ECO's cases, and the new slots_full
case fills every slot with a 33rd header waiting. It checks the rise of
throttle, the dip where the waiting header takes the freed slot and the fall
once a slot frees with no header waiting. The bank_pair run ends with it, and
+test=slots_full runs it alone.

The case generator also writes each case's model throttle (NAME.thr: the
throttle intervals of every early and late run of every phase), and the
testbench compares req_throttle with it over every stretch of every phase.

--- a/tb/padma_rrc_tb.sv
+++ b/tb/padma_rrc_tb.sv
@@ -15,6 +15,7 @@
   localparam int CLEAR_CYCLES = 512;
   localparam int STIM_MAX = 4096;
   localparam int EXP_MAX = 4096;
+  localparam int THROTTLE_MAX = 2048;
   localparam int MESSAGE_LIMIT = 40;
   localparam real WATCHDOG_NS = 4.0e6;
 
@@ -31,6 +32,35 @@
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
+  // Throttle against the model's runs. A model cycle is a third of a
+  // crossing from the obj_clk edge that starts the phase's first word. The
+  // pin follows the condition within the throttle path and is seen on the
+  // next sampling edge.
+  localparam real MODEL_CYCLE = CROSSING / 3.0;
+  localparam int MODEL_DIP = 3;
+  localparam real THROTTLE_LAG = THROTTLE_PATH + REQ_PERIOD;
+
+  // Both ends of a compared stretch move in by one crossing for the phase of
+  // the core's crossing tick, which the model puts on its own cycle 0, and by
+  // two for the spread of a credit return (DRAIN to DRAIN + 2 crossings after
+  // the last word), which the model's fixed leave latency does not give
+  localparam real THROTTLE_MARGIN = 3 * CROSSING;
+
   // The last link of release 2.0 and its drain time in the credit case
   localparam int TOP_LINK = 63;
   localparam int TOP_DRAIN = 700;
@@ -49,6 +79,11 @@
   localparam logic [7:0] OP_TIMED_STATUS = 8'h17;
   localparam logic [7:0] OP_PHASE_END = 8'h1F;
 
+  // Throttle records: a model run of a phase and an interval of it with
+  // throttle high
+  localparam logic [3:0] THROTTLE_RUN = 4'd1;
+  localparam logic [3:0] THROTTLE_HIGH = 4'd2;
+
   // Register addresses
   localparam logic [15:0] CTRL = 16'h0000;
   localparam logic [15:0] STATUS = 16'h0001;
@@ -185,6 +220,10 @@
   bit word_framing[$];
   int words_sent = 0;
 
+  // Headers as they reach the pins: start of their first half and crossing
+  realtime header_time[$];
+  int header_crossing[$];
+
   bit obj_pins_held = 1'b0;
 
   initial begin
@@ -202,6 +241,10 @@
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
@@ -374,6 +417,8 @@
 
   logic [63:0] stim[STIM_MAX];
   logic [91:0] expected_mem[EXP_MAX];
+  logic [63:0] throttle_mem[THROTTLE_MAX];
+  string loaded_case = "";
   int stim_pc = 0;
   int load_id = 0;
   int phase_index = 0;
@@ -395,15 +440,20 @@
       stim[index] = 64'd0;
     for (int index = 0; index < EXP_MAX; index++)
       expected_mem[index] = 92'd0;
-    path = {"build/padma_rrc64/src/tests/cases/", name, ".stim"};
+    for (int index = 0; index < THROTTLE_MAX; index++)
+      throttle_mem[index] = 64'd0;
+    path = {"build/padma_rrc64_slots/src/tests/cases/", name, ".stim"};
     $readmemh(path, stim);
-    path = {"build/padma_rrc64/src/tests/cases/", name, ".exp"};
+    path = {"build/padma_rrc64_slots/src/tests/cases/", name, ".exp"};
     $readmemh(path, expected_mem);
+    path = {"build/padma_rrc64_slots/src/tests/cases/", name, ".thr"};
+    $readmemh(path, throttle_mem);
+    loaded_case = name;
     load_id++;
     phase_index = 0;
     stim_pc = 0;
     if (stim[0][63:56] == OP_END)
-      fail({"no stimulus read from build/padma_rrc64/src/tests/cases/", name, ".stim"});
+      fail({"no stimulus read from build/padma_rrc64_slots/src/tests/cases/", name, ".stim"});
     for (int index = 0; index < EXP_MAX; index++) begin
       logic [91:0] line;
       int key;
@@ -594,6 +644,30 @@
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
@@ -659,6 +733,11 @@
   realtime phase_start_time = 0;
   logic [15:0] shadow[int];
 
+  // Where the pin is not compared with the model in the current phase
+  realtime unjudged_start[$];
+  realtime unjudged_end[$];
+  realtime req_reset_start = 0;
+
   task automatic timed_worker();
     logic [63:0] entry;
     logic [15:0] value;
@@ -670,8 +749,17 @@
       case (entry[63:56])
         OP_TIMED_WRITE: begin
           timed_write_start.push_back($realtime);
+          if (entry[31:16] == CTRL && entry[2])
+            req_reset_start = $realtime;
           spi_write(entry[31:16], entry[15:0]);
           timed_write_end.push_back(spi_frame_end);
+
+          // A request-domain reset sets the throttle flops, which the model leaves out
+          if (entry[31:16] == CTRL && !entry[2] && req_reset_start > phase_start_time) begin
+            unjudged_start.push_back(req_reset_start);
+            unjudged_end.push_back(spi_frame_end + THROTTLE_LAG);
+            req_reset_start = 0;
+          end
         end
         OP_TIMED_STATUS: begin
           spi_read(STATUS, value);
@@ -689,6 +777,8 @@
           measure_armed = measure_packets > 0;
           req_run = 1'b1;
           req_start_time = $realtime;
+          unjudged_start.push_back(req_stop_time);
+          unjudged_end.push_back(req_start_time + THROTTLE_LAG);
         end
         default: fail($sformatf("bad timed entry %h", entry));
       endcase
@@ -794,6 +884,14 @@
     phase_abort = 1'b0;
     phase_base = obj_cycle + 4;
     timed_queue.delete();
+    unjudged_start.delete();
+    unjudged_end.delete();
+    fork
+      begin
+        wait (obj_cycle >= phase_base);
+        phase_origin = $realtime;
+      end
+    join_none
     while (stim[stim_pc][63:56] != OP_PHASE_END && stim[stim_pc][63:56] != OP_END) begin
       entry = stim[stim_pc];
       case (entry[63:56])
@@ -834,9 +932,147 @@
       // The phase lasts until the model has every credit back
       fail($sformatf("throttle still high at the end of phase %0d of case %0d", phase_index, load_id));
     end
+    check_throttle_model(reset_fall_time > phase_origin ? reset_fall_time : $realtime);
     phase_index++;
   endtask
 
+  // Throttle at the pins against the model's runs of the phase: early and
+  // late timing, and each placement of a soft reset. Where every run agrees
+  // on a level, the pin must show it from the later start plus the throttle
+  // lag to the earlier end, both moved in by the margin. Stretches too short
+  // for that are not judged.
+  //
+  // A run's gap of at most MODEL_DIP cycles between two high intervals is
+  // taken as high. It is the dip where a freed slot or a returned credit is
+  // taken again 1 to 3 cycles later, which the pin shows as a short low pulse
+  // or not at all, and which throttle_departure passes over.
+  realtime phase_origin = 0;
+  realtime reset_fall_time = 0;
+  int throttle_windows[2] = '{0, 0};
+  int throttle_phases = 0;
+  int throttle_dips = 0;
+
+  always @(negedge rst_n)
+    reset_fall_time = $realtime;
+
+  function automatic void check_throttle_model(realtime limit);
+    bit [15:0] runs = 16'd0;
+    int high_run[$];
+    longint high_start[$];
+    longint high_end[$];
+    longint bounds[$];
+    int level = -1;
+    longint level_start = 0;
+    foreach (throttle_mem[index]) begin
+      logic [63:0] line = throttle_mem[index];
+      if (int'(line[63:56]) != phase_index)
+        continue;
+      if (line[55:52] == THROTTLE_RUN)
+        runs[line[51:48]] = 1'b1;
+      else if (line[55:52] == THROTTLE_HIGH) begin
+        if (high_run.size() > 0 && high_run[$] == int'(line[51:48])
+            && longint'(line[47:24]) - high_end[$] <= MODEL_DIP)
+          high_end[$] = longint'(line[23:0]);
+        else begin
+          high_run.push_back(int'(line[51:48]));
+          high_start.push_back(longint'(line[47:24]));
+          high_end.push_back(longint'(line[23:0]));
+        end
+      end
+    end
+    foreach (high_run[index]) begin
+      bounds.push_back(high_start[index]);
+      bounds.push_back(high_end[index]);
+    end
+    if (runs == 16'd0) begin
+      fail($sformatf("no model throttle for phase %0d of %s", phase_index, loaded_case));
+      return;
+    end
+    if (trace)
+      $display("[%0t ps] throttle check of %s phase %0d: origin %0.3f ns, limit %0.3f ns, %0d unjudged", $time,
+               loaded_case, phase_index, phase_origin, limit, unjudged_start.size());
+    throttle_phases++;
+
+    // Stretches in which the runs agree
+    bounds.push_back(0);
+    bounds.sort();
+    bounds = bounds.unique();
+    foreach (bounds[step]) begin
+      bit [15:0] high = 16'd0;
+      int now;
+      foreach (high_run[index])
+        if (high_start[index] <= bounds[step] && bounds[step] < high_end[index])
+          high[high_run[index]] = 1'b1;
+      now = high == runs ? 1 : high == 16'd0 ? 0 : -1;
+      if (now == level)
+        continue;
+      if (level >= 0)
+        judge_throttle(level, level_start, bounds[step], 1'b0, limit);
+      level = now;
+      level_start = bounds[step];
+    end
+    if (level >= 0)
+      judge_throttle(level, level_start, 0, 1'b1, limit);
+  endfunction
+
+  // First sample in [from, to] away from level, or -1. A low pulse of at most
+  // SLOT_DIP_CYCLES inside a high stretch is passed over: a freed slot or a
+  // returned credit that is taken again 1 to 3 core cycles later gives that
+  // dip, where the model frees and takes in the same cycle.
+  function automatic realtime throttle_departure(bit level, realtime from, realtime to);
+    int index = 0;
+    while (index < throttle_change_time.size() && throttle_change_time[index] <= from)
+      index++;
+    if (index == 0 && !level)
+      return from;
+    for (index = index == 0 ? 0 : index - 1; index < throttle_change_time.size(); index++) begin
+      if (throttle_change_time[index] > to)
+        break;
+      if (throttle_change_value[index] == level)
+        continue;
+      if (!level || (index + 1 < throttle_change_time.size() ? throttle_change_edges[index + 1] : req_out_edges)
+                    - throttle_change_edges[index] > SLOT_DIP_CYCLES)
+        return throttle_change_time[index] > from ? throttle_change_time[index] : from;
+      throttle_dips++;
+      if (trace)
+        $display("[%0t ps] throttle dip passed over at %0.1f ns in phase %0d of %s", $time, throttle_change_time[index],
+                 phase_index, loaded_case);
+    end
+    return -1.0;
+  endfunction
+
+  // One stretch, from model cycle first to last or to the limit, less the
+  // unjudged spans
+  function automatic void judge_throttle(int level, longint first, longint last, bit open, realtime limit);
+    realtime from = phase_origin + first * MODEL_CYCLE + THROTTLE_LAG + THROTTLE_MARGIN;
+    realtime to = open ? limit : phase_origin + last * MODEL_CYCLE - THROTTLE_MARGIN;
+    realtime departure;
+    string wanted = level == 1 ? "high" : "low";
+    string seen = level == 1 ? "low" : "high";
+    if (to > limit)
+      to = limit;
+    while (from < to) begin
+      realtime piece_end = to;
+      realtime next_from = to;
+      foreach (unjudged_start[index])
+        if (unjudged_end[index] > from && unjudged_start[index] < piece_end) begin
+          piece_end = unjudged_start[index] > from ? unjudged_start[index] : from;
+          next_from = unjudged_end[index];
+        end
+      if (piece_end > from) begin
+        throttle_windows[level]++;
+        departure = throttle_departure(level, from, piece_end);
+        if (departure >= 0) begin
+          fail($sformatf("throttle %s at %0.1f ns in phase %0d of %s, where every model run has it %s from cycle %0d %s (judged %0.1f to %0.1f ns)",
+                         seen, departure, phase_index, loaded_case, wanted, first,
+                         open ? "on" : $sformatf("to %0d", last), from, piece_end));
+          return;
+        end
+      end
+      from = next_from;
+    end
+  endfunction
+
   // Power-up and the first frame after rst_n, which is a read
 
   realtime release_time = 0;
@@ -972,6 +1208,8 @@
                      REQ_HOLD, REQ_PERIOD - REQ_SETUP));
     else if (changes_delayed != 0)
       $display("note: request outputs change at least %0.3f ns after req_clk_out", change_min);
+    $display("note: throttle compared with the model in %0d phases, %0d stretches high and %0d low, %0d short dips passed over",
+             throttle_phases, throttle_windows[1], throttle_windows[0], throttle_dips);
     $display("%0d packets received, %0d partial, %0d expected packets above LINKS_CFG left out", packets_received,
              partial_packets, filtered);
     if (errors == 0)
@@ -1669,6 +1907,99 @@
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
@@ -1713,6 +2044,7 @@
         test_plain("bank_pair");
         test_plain("slots");
         check_perf(1'b1, "after the bank-pair and slot cases");
+        test_slots_full();
       end
       "overflow": test_overflow();
       "merge_hold": begin
@@ -1723,6 +2055,7 @@
         test_plain($sformatf("random_s%0d", seed));
         check_perf(1'b1, "after the random traffic");
       end
+      "slots_full": test_slots_full();
       "case": test_plain(case_name);
       default: fail({"unknown test ", test_name});
     endcase
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Write the testbench's stimulus and expected packets into tests/cases/ from the reference model."""
+"""Write the testbench's stimulus, expected packets and throttle into tests/cases/ from the reference model."""
 
 from __future__ import annotations
 
@@ -32,6 +32,11 @@
 REQUIRED = 1
 OPTIONAL = 2
 
+# Throttle records: a model run of a phase and an interval of it with
+# throttle high
+THROTTLE_RUN = 1
+THROTTLE_HIGH = 2
+
 SCRIPT = "tests/gen_cases.py"
 SCLK_NS = 100.0
 CROSSING_NS = 24.95
@@ -135,6 +140,7 @@
         self.expected: list[tuple[int, int, int, tuple[int, int, int, int]]] = []
         self.required = 0
         self.phase_count = 0
+        self.throttle: list[tuple[int, int, int, int, int]] = []
 
     # Configuration over SPI, ahead of a phase
 
@@ -167,8 +173,10 @@
         certain = None
         possible = Counter()
         end_cycle = 0
+        runs = []
         for shift in shifts:
             expectation = phase.model(shift).expect()
+            runs += [expectation.early, expectation.late]
             sure = expectation.certain
             if required_after is not None:
                 sure = expectation.early.multiset(required_after) & expectation.late.multiset(required_after)
@@ -188,6 +196,10 @@
         for packet, count in sorted(optional.items()):
             self.expected += [(OPTIONAL, 0, self.phase_count, packet.words())] * count
         self.required += sum(certain.values())
+        for run, result in enumerate(runs):
+            self.throttle.append((self.phase_count, THROTTLE_RUN, run, 0, result.end_cycle))
+            for start, end in result.throttle:
+                self.throttle.append((self.phase_count, THROTTLE_HIGH, run, start, end))
         for group, crossing, objects in phase.prefixes:
             for count in range(1, len(objects) + 1):
                 model = rm.RrcModel(copy.deepcopy(self.config), dict(self.regions))
@@ -224,6 +236,10 @@
         for flag, group, phase, words in self.expected:
             lines.append(f"{phase:02x}{group:04x}{flag:01x}" + "".join(f"{word:04x}" for word in words) + "\n")
         (folder / f"{self.name}.exp").write_text("".join(lines))
+        lines = [heading]
+        for phase, kind, run, start, end in self.throttle:
+            lines.append(f"{phase:02x}{kind:01x}{run:01x}{start:06x}{end:06x}\n")
+        (folder / f"{self.name}.thr").write_text("".join(lines))
 
 
 def entry(link: int, mask: int) -> rm.RegionEntry:
@@ -662,6 +678,41 @@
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
@@ -747,7 +798,7 @@
     folder.mkdir(parents=True, exist_ok=True)
     cases = [make_workload(), make_reset_pin(), make_reset_after_pin(), make_reset_obj(),
              make_reset_core(), make_reset_req(), make_spi(), make_credit(), make_bank_pair(),
-             make_overflow(), make_merge_hold(), make_slots(), make_links(), make_random(1), make_random(2)]
+             make_overflow(), make_merge_hold(), make_slots(), make_slots_full(), make_links(), make_random(1), make_random(2)]
     for case in cases:
         case.save(folder, "python3 tests/gen_cases.py")
         required = sum(1 for flag, _, _, _ in case.expected if flag == REQUIRED)
