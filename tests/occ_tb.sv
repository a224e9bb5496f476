// Clock controller and idle gate pulse counts on the chip RTL
`timescale 1ns/1ps

// Classifies every pulse of one clock net by its source edge. A pulse that
// starts or ends on neither a functional nor a scan_clk edge is a glitch.
module occ_clock_monitor (
  input logic clk,
  input logic func_clk,
  input logic scan_clk
);

  typedef enum {NONE, FUNC, SCAN} kind_t;

  string name = "";
  realtime func_rise = -1.0;
  realtime func_fall = -1.0;
  realtime scan_rise = -1.0;
  realtime scan_fall = -1.0;
  kind_t high_kind = NONE;
  bit pulse_seen = 1'b0;
  int func_edges = 0;
  int func_pulses = 0;
  int scan_pulses = 0;
  int bad_edges = 0;
  int unknown = 0;
  int missed = 0;
  int gap = 0;
  int longest_gap = 0;
  int pulse_index[$];

  function automatic void clear();
    func_edges = 0;
    func_pulses = 0;
    scan_pulses = 0;
    missed = 0;
    gap = 0;
    longest_gap = 0;
    pulse_index.delete();
  endfunction

  // Checks, each giving its count of errors
  function automatic int expect_unbroken(input string phase);
    if (missed == 0 && func_edges >= 10)
      return 0;
    $error("%s, %s: %0d of %0d functional cycles missing", phase, name, missed, func_edges);
    return 1;
  endfunction

  function automatic int expect_idle_closed(input string phase, input int cycles);
    if (longest_gap >= cycles)
      return 0;
    $error("%s, %s: idle gate never closed (longest gap %0d cycles, %0d pulses)", phase, name,
           longest_gap, func_pulses);
    return 1;
  endfunction

  function automatic int expect_shift(input string phase, input int scan_count);
    int failures = 0;
    if (func_pulses != 0) begin
      $error("%s, %s: %0d functional pulses in shift", phase, name, func_pulses);
      failures++;
    end
    if (scan_pulses != scan_count) begin
      $error("%s, %s: %0d scan_clk pulses passed, %0d given", phase, name, scan_pulses, scan_count);
      failures++;
    end
    return failures;
  endfunction

  function automatic int expect_capture(input string phase);
    int failures = 0;
    if (func_pulses != 2) begin
      $error("%s, %s: %0d functional pulses, expected 2", phase, name, func_pulses);
      failures++;
    end else if (pulse_index[1] != pulse_index[0] + 1) begin
      $error("%s, %s: pulses %0d functional cycles apart", phase, name, pulse_index[1] - pulse_index[0]);
      failures++;
    end
    if (scan_pulses != 0) begin
      $error("%s, %s: %0d scan_clk pulses in capture", phase, name, scan_pulses);
      failures++;
    end
    return failures;
  endfunction

  // Source edges
  always @(posedge func_clk) begin
    func_rise = $realtime;
    func_edges++;
  end

  always @(negedge func_clk) begin
    func_fall = $realtime;
    if (pulse_seen) begin
      gap = 0;
    end else if (func_edges > 0) begin
      missed++;
      gap++;
      if (gap > longest_gap)
        longest_gap = gap;
    end
    pulse_seen = 1'b0;
  end

  always @(posedge scan_clk)
    scan_rise = $realtime;

  always @(negedge scan_clk)
    scan_fall = $realtime;

  // Output edges
  always @(clk) begin
    if (clk === 1'b1) begin
      if ($realtime == func_rise && func_clk === 1'b1) begin
        high_kind = FUNC;
        func_pulses++;
        pulse_seen = 1'b1;
        pulse_index.push_back(func_edges);
      end else if ($realtime == scan_rise && scan_clk === 1'b1) begin
        high_kind = SCAN;
        scan_pulses++;
      end else begin
        high_kind = NONE;
        bad_edges++;
        $error("%s: rising edge at %0.3f ns on no source edge", name, $realtime);
      end
    end else if (clk === 1'b0) begin
      if ((high_kind == FUNC && $realtime != func_fall) || (high_kind == SCAN && $realtime != scan_fall)) begin
        bad_edges++;
        $error("%s: pulse cut short at %0.3f ns", name, $realtime);
      end
      high_kind = NONE;
    end
  end

  // An unknown that outlasts its time step is counted
  always @(clk) begin
    if ($isunknown(clk)) begin
      #0.001;
      if ($isunknown(clk)) begin
        unknown++;
        if (unknown <= 5)
          $error("%s: unknown at %0.3f ns", name, $realtime);
      end
    end
  end

endmodule


module occ_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real REQ_PERIOD = 12.475;
  localparam real OBJ_PERIOD = 24.95;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SCLK_PERIOD = 100.0;
  localparam int REQUESTS = 8;
  localparam int IDLE_CYCLES = 100;

  // Pads
  logic core_clk = 1'b0;
  logic req_clk = 1'b0;
  logic obj_clk = 1'b0;
  logic sclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = 6'd0;
  logic obj_valid = 1'b0;
  logic [15:0] obj_data = 16'd0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire req_clk_out;
  wire req_valid;
  wire req_throttle;
  wire [15:0] req_data;
  wire [5:0] scan_out;

  padma_rrc dut (
    .obj_clk      (obj_clk),
    .obj_valid    (obj_valid),
    .obj_data     (obj_data),
    .req_clk_out  (req_clk_out),
    .req_valid    (req_valid),
    .req_throttle (req_throttle),
    .req_data     (req_data),
    .sclk         (sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .core_clk     (core_clk),
    .req_clk      (req_clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // rst_n falls just after time zero, so that every asynchronous reset sees
  // its edge
  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  // Clock nets under test
  occ_clock_monitor core_occ (.clk(dut.u_core.core_clk_occ), .func_clk(core_clk), .scan_clk(scan_clk));
  occ_clock_monitor core_gated (.clk(dut.u_core.core_clk_gated), .func_clk(core_clk), .scan_clk(scan_clk));
  occ_clock_monitor req_occ (.clk(dut.u_core.req_clk_occ), .func_clk(req_clk), .scan_clk(scan_clk));
  occ_clock_monitor req_gated (.clk(dut.u_core.req_clk_gated), .func_clk(req_clk), .scan_clk(scan_clk));
  occ_clock_monitor req_forwarded (.clk(req_clk_out), .func_clk(req_clk), .scan_clk(scan_clk));

  initial begin
    core_occ.name = "core_clk_occ";
    core_gated.name = "core_clk_gated";
    req_occ.name = "req_clk_occ";
    req_gated.name = "req_clk_gated";
    req_forwarded.name = "req_clk_out";
  end

  // Functional clocks
  initial begin
    #1.37;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.93;
    forever #(REQ_PERIOD / 2.0) req_clk = ~req_clk;
  end

  initial begin
    #5.11;
    forever #(OBJ_PERIOD / 2.0) obj_clk = ~obj_clk;
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void clear_all();
    core_occ.clear();
    core_gated.clear();
    req_occ.clear();
    req_gated.clear();
    req_forwarded.clear();
  endfunction

  realtime core_edge = 0.0;
  realtime req_edge = 0.0;

  always @(core_clk)
    core_edge = $realtime;

  always @(req_clk)
    req_edge = $realtime;

  // A scan_clk edge at the instant of a functional edge could not be told
  // apart from it, so such an edge is moved by 50 ps
  task automatic clear_of_functional_edges();
    while ($realtime - core_edge < 0.02 || core_edge + CORE_PERIOD / 2.0 - $realtime < 0.02
           || $realtime - req_edge < 0.02 || req_edge + REQ_PERIOD / 2.0 - $realtime < 0.02)
      #0.05;
  endtask

  // scan_clk is low between pulses, and scan_en and test_mode change 10 ns
  // after its falling edge
  task automatic scan_pulse();
    scan_in = 6'($urandom);
    #(SCAN_PERIOD / 4.0);
    clear_of_functional_edges();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    clear_of_functional_edges();
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
  endtask

  // SPI write in mode 0, which wakes the core idle gate
  task automatic spi_write(input logic [15:0] address, input logic [15:0] value);
    logic [39:0] frame;
    frame = {8'h00, address, value};
    spi_cs_n = 1'b0;
    for (int index = 39; index >= 0; index--) begin
      spi_mosi = frame[index];
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // scan_en may take any value in functional mode
  bit wiggle_scan_en = 1'b0;

  initial begin
    forever begin
      #(50.0 + $urandom_range(250));
      if (wiggle_scan_en)
        scan_en = $urandom_range(1);
    end
  end

  initial begin
    int shift_pulses;
    string phase;

    // Functional mode through reset, bank clear and idle
    wiggle_scan_en = 1'b1;
    #200.0;
    rst_n = 1'b1;
    #200.0;
    clear_all();
    #7000.0;
    phase = "func after reset";
    errors += core_occ.expect_unbroken(phase);
    errors += req_occ.expect_unbroken(phase);
    errors += req_forwarded.expect_unbroken(phase);
    errors += core_gated.expect_idle_closed(phase, IDLE_CYCLES);
    errors += req_gated.expect_idle_closed(phase, IDLE_CYCLES);

    // An SPI write opens the core gate, which closes again after it
    clear_all();
    spi_write(16'h0002, 16'h0003);
    #2000.0;
    phase = "func with an SPI write";
    errors += core_occ.expect_unbroken(phase);
    errors += req_occ.expect_unbroken(phase);
    errors += req_forwarded.expect_unbroken(phase);
    if (core_gated.func_pulses == 0)
      fail("core_clk_gated did not wake for an SPI write");
    errors += core_gated.expect_idle_closed(phase, IDLE_CYCLES);

    // Into shift
    wiggle_scan_en = 1'b0;
    #20.0;
    scan_en = 1'b1;
    #20.0;
    clear_all();
    test_mode = 1'b1;
    #500.0;
    phase = "shift without scan_clk";
    errors += core_occ.expect_shift(phase, 0);
    errors += core_gated.expect_shift(phase, 0);
    errors += req_occ.expect_shift(phase, 0);
    errors += req_gated.expect_shift(phase, 0);
    errors += req_forwarded.expect_shift(phase, 0);

    // Shift and capture requests, each at another phase of the functional
    // clocks. The windows follow each other without a gap.
    clear_all();
    for (int request = 0; request < REQUESTS; request++) begin
      shift_pulses = 4 + $urandom_range(28);
      for (int pulse = 0; pulse < shift_pulses; pulse++)
        scan_pulse();
      phase = $sformatf("shift %0d", request);
      errors += core_occ.expect_shift(phase, shift_pulses);
      errors += core_gated.expect_shift(phase, shift_pulses);
      errors += req_occ.expect_shift(phase, shift_pulses);
      errors += req_gated.expect_shift(phase, shift_pulses);
      errors += req_forwarded.expect_shift(phase, shift_pulses);
      clear_all();

      #($urandom_range(13000) / 1000.0);
      scan_en = 1'b0;
      #(250.0 + $urandom_range(100));

      // A long wait shows that the controllers stay closed
      if (request == 3)
        #3000.0;

      // Capture pulse of the obj_clk and sclk domains
      scan_pulse();
      #100.0;
      phase = $sformatf("capture %0d", request);
      errors += core_occ.expect_capture(phase);
      errors += core_gated.expect_capture(phase);
      errors += req_occ.expect_capture(phase);
      errors += req_gated.expect_capture(phase);
      errors += req_forwarded.expect_capture(phase);
      clear_all();
      scan_en = 1'b1;
      #20.0;
    end

    // Back to functional mode
    test_mode = 1'b0;
    #200.0;
    clear_all();
    wiggle_scan_en = 1'b1;
    #3000.0;
    phase = "func after test";
    errors += core_occ.expect_unbroken(phase);
    errors += req_occ.expect_unbroken(phase);
    errors += req_forwarded.expect_unbroken(phase);

    // Glitches and unknowns over the whole run
    errors += core_occ.bad_edges + core_gated.bad_edges + req_occ.bad_edges
            + req_gated.bad_edges + req_forwarded.bad_edges;
    errors += core_occ.unknown + core_gated.unknown + req_occ.unknown
            + req_gated.unknown + req_forwarded.unknown;

    if (errors == 0)
      $display("OCC PASS: %0d capture requests, two pulses each on both controllers", REQUESTS);
    else
      $display("OCC FAIL: %0d errors", errors);
    $finish;
  end

endmodule
