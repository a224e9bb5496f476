Release 1.1: the packet CRC starts from 0xFF, in the RTL, the reference
model, its tests and the testbench, which reads the patched cases.

--- a/model/rrc_model.py
+++ b/model/rrc_model.py
@@ -11,6 +11,7 @@
 CYCLES_PER_CROSSING = 3
 CLEAR_CYCLES = 512
 CRC_POLY = 0x07
+CRC_START = 0xFF
 GUARD_CYCLES = 12
 OBJECT_FIFO_WORDS = 256
 PACKET_FIFO_PACKETS = 128
@@ -55,7 +56,7 @@
     word1 = (crossing & 0xFF) << 8 | (mask >> 24) & 0xFF
     word2 = (mask >> 8) & 0xFFFF
     covered = word0 << 40 | word1 << 24 | word2 << 8 | mask & 0xFF
-    word3 = (mask & 0xFF) << 8 | crc8(covered, 56)
+    word3 = (mask & 0xFF) << 8 | crc8(covered, 56, CRC_START)
     return word0, word1, word2, word3
 
 
@@ -63,7 +64,7 @@
     """Decode four request-bus words; raises ValueError on a CRC mismatch."""
     word0, word1, word2, word3 = words
     covered = word0 << 40 | word1 << 24 | word2 << 8 | word3 >> 8
-    if crc8(covered, 56) != word3 & 0xFF:
+    if crc8(covered, 56, CRC_START) != word3 & 0xFF:
         raise ValueError(f"bad CRC in {[hex(w) for w in words]}")
     return Packet(link=word0 >> 10,
                   crossing=(word0 & 0xF) << 8 | word1 >> 8,
--- a/rtl/scoreboard.sv
+++ b/rtl/scoreboard.sv
@@ -50,9 +50,23 @@
 );
 
   // CRC taps
-  // With a zero start value the CRC is linear in its data, so each CRC bit is
-  // the parity of a fixed set of data bits. Writing it that way gives a
-  // balanced XOR tree rather than a 56-step chain.
+  // The CRC is affine in its data. Each CRC bit is the parity of a fixed set
+  // of data bits, inverted where the CRC of 56 zero bits from the start value
+  // has a one. Writing it that way gives a balanced XOR tree rather than a
+  // 56-step chain.
+  localparam logic [7:0] CRC_START = 8'hFF;
+
+  function automatic logic [7:0] crc_of_zero_data();
+    logic [7:0] crc;
+    crc = CRC_START;
+    for (int i = 0; i < 56; i++) begin
+      crc = {crc[6:0], 1'b0} ^ (crc[7] ? 8'h07 : 8'h00);
+    end
+    return crc;
+  endfunction
+
+  localparam logic [7:0] CRC_ZERO_DATA = crc_of_zero_data();
+
   function automatic logic [55:0] crc_taps(input logic [2:0] crc_bit);
     logic [7:0] crc;
     logic [55:0] taps;
@@ -347,7 +361,7 @@
   end
 
   for (genvar c = 0; c < 8; c++) begin : crc_bit
-    assign staged_crc[c] = ^(staged_packet & crc_taps(3'(c)));
+    assign staged_crc[c] = ^(staged_packet & crc_taps(3'(c))) ^ CRC_ZERO_DATA[c];
   end
 
   always_ff @(posedge clk) begin
--- a/tb/padma_rrc_tb.sv
+++ b/tb/padma_rrc_tb.sv
@@ -323,10 +323,10 @@
     value = {spi_result[1], spi_result[0]};
   endtask
 
-  // CRC-8, polynomial 0x07, over 56 bits most significant first
+  // CRC-8, polynomial 0x07, start value 0xFF, over 56 bits most significant first
 
   function automatic logic [7:0] crc8(logic [55:0] bits);
-    logic [7:0] crc = 8'd0;
+    logic [7:0] crc = 8'hFF;
     for (int index = 55; index >= 0; index--) begin
       if (crc[7] ^ bits[index])
         crc = {crc[6:0], 1'b0} ^ 8'h07;
@@ -336,6 +336,27 @@
     return crc;
   endfunction
 
+  // Check values of the CRC, one of them over the nine bytes of "123456789"
+  function automatic logic [7:0] crc8_of_bytes(logic [71:0] bytes, int count);
+    logic [7:0] crc = 8'hFF;
+    for (int index = 8 * count - 1; index >= 0; index--) begin
+      if (crc[7] ^ bytes[index])
+        crc = {crc[6:0], 1'b0} ^ 8'h07;
+      else
+        crc = {crc[6:0], 1'b0};
+    end
+    return crc;
+  endfunction
+
+  task automatic check_crc_values();
+    if (crc8_of_bytes("123456789", 9) !== 8'hFB)
+      fail($sformatf("CRC of \"123456789\" is %h, expected fb", crc8_of_bytes("123456789", 9)));
+    if (crc8(56'h2824B380000101) !== 8'hD4)
+      fail($sformatf("CRC of the worked example is %h, expected d4", crc8(56'h2824B380000101)));
+    if (crc8(56'h0) !== 8'h44)
+      fail($sformatf("CRC of 56 zero bits is %h, expected 44", crc8(56'h0)));
+  endtask
+
   // Expected packets, pooled over every case loaded in the run
 
   logic [63:0] stim[STIM_MAX];
@@ -361,15 +382,15 @@
       stim[index] = 64'd0;
     for (int index = 0; index < EXP_MAX; index++)
       expected_mem[index] = 92'd0;
-    path = {"tests/cases/", name, ".stim"};
+    path = {"build/padma_rrc_crc/src/tests/cases/", name, ".stim"};
     $readmemh(path, stim);
-    path = {"tests/cases/", name, ".exp"};
+    path = {"build/padma_rrc_crc/src/tests/cases/", name, ".exp"};
     $readmemh(path, expected_mem);
     load_id++;
     phase_index = 0;
     stim_pc = 0;
     if (stim[0][63:56] == OP_END)
-      fail({"no stimulus read from tests/cases/", name, ".stim"});
+      fail({"no stimulus read from build/padma_rrc_crc/src/tests/cases/", name, ".stim"});
     for (int index = 0; index < EXP_MAX; index++) begin
       logic [91:0] line;
       int key;
@@ -1602,6 +1623,7 @@
       core_period = CORE_PERIOD;
     void'($urandom(seed));
     $display("test %s seed %0d", test_name, seed);
+    check_crc_values();
     power_up();
     case (test_name)
       "workload": test_workload();
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -7,7 +7,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
 
 from model.rrc_model import (  # noqa: E402
-    REGISTER_DEPTH, REGISTER_HOLD_TIME, AmbiguousStimulus, Config, Packet, RegionEntry, RrcModel, Timing,
+    CRC_START, REGISTER_DEPTH, REGISTER_HOLD_TIME, AmbiguousStimulus, Config, Packet, RegionEntry, RrcModel, Timing,
     crc8, derandomizer_overflows, header_word, is_bank_pair, merge_distance, object_word, packet_words,
     parse_packet, region_updates, window_regions)
 
@@ -20,6 +20,16 @@
 
 def test_crc8_check_value():
     assert crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4
+    assert crc8(int.from_bytes(b"123456789", "big"), 72, CRC_START) == 0xFB
+
+
+def test_crc8_zero_data():
+    assert crc8(0, 56, CRC_START) == 0x44
+
+
+def test_crc8_start_value_is_a_fixed_xor():
+    for value in (0, 1, 0x2824B380000101, (1 << 56) - 1):
+        assert crc8(value, 56, CRC_START) == crc8(value, 56) ^ 0x44
 
 
 def test_crc8_single_bits():
@@ -29,7 +39,7 @@
 
 def test_packet_worked_example():
     words = packet_words(link=10, crossing=1203, length=2, mask=0x80000101)
-    assert words == (0x2824, 0xB380, 0x0001, 0x0190)
+    assert words == (0x2824, 0xB380, 0x0001, 0x01D4)
     assert parse_packet(words) == Packet(10, 1203, 2, 0x80000101)
 
 
