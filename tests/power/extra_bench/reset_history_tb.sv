// Cycle stamps after rst_n, wherever obj_clk stopped before it
`timescale 1ns/1ps

module reset_history_tb;

  // Half periods within 0.02% of the clock table's, chosen so that three
  // core cycles, two req_clk cycles and one obj_clk cycle are exactly equal.
  // Every run then meets the same phases of all clocks, and the chip's
  // answers must repeat exactly.
  localparam real CORE_HALF = 4.158;
  localparam real REQ_HALF = 6.237;
  localparam real OBJ_HALF = 12.474;
  localparam real SCLK_PERIOD = 100.0;
  localparam real WATCHDOG_NS = 2.0e6;

  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] DROPPED_WORDS = 16'h0020;
  localparam logic [15:0] PERF = 16'h0030;
  localparam int PERF_WORDS = 6;
  localparam int EVENTS = 4;

  // obj_clk rising edges from the release of rst_n to the stop. The reset
  // handshake of the object FIFO runs in the first few, and the last stop
  // comes long after it has ended.
  localparam int STOPS[9] = '{1, 2, 3, 4, 5, 6, 7, 8, 40};

  // Pads
  logic core_clk = 1'b0;
  logic req_clk = 1'b0;
  logic obj_clk = 1'b0;
  logic sclk = 1'b0;
  logic rst_n = 1'b1;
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
    .core_clk(core_clk),
    .req_clk(req_clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out),
    .obj_clk(obj_clk),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .req_clk_out(req_clk_out),
    .req_valid(req_valid),
    .req_throttle(req_throttle),
    .req_data(req_data),
    .sclk(sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t ps] ERROR %s", $time, message);
  endfunction

  // Clocks
  // obj_clk stops low after the cycle in which obj_run falls, and a restart
  // gives its first rising edge at once.
  bit obj_run = 1'b1;
  longint core_edges = 0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial forever #(REQ_HALF) req_clk = ~req_clk;

  always @(posedge core_clk)
    core_edges++;

  initial begin
    #1.3;
    forever begin
      wait (obj_run);
      obj_clk = 1'b1;
      #(OBJ_HALF);
      obj_clk = 1'b0;
      #(OBJ_HALF);
    end
  end

  task automatic stop_obj_clk();
    obj_run = 1'b0;
    if (obj_clk)
      @(negedge obj_clk);
  endtask

  // Waits for a rising core_clk edge at which every clock has the same phase
  // as at time 0
  task automatic align();
    do @(posedge core_clk); while (core_edges % 3 != 0);
  endtask

  // SPI master, mode 0
  task automatic spi_shift(input logic [15:0] value, input int bits, output logic [15:0] sampled);
    sampled = 16'd0;
    for (int index = bits - 1; index >= 0; index--) begin
      spi_mosi = value[index];
      #(SCLK_PERIOD / 2.0 - 1.0);
      sampled[index] = spi_miso;
      #1.0;
      sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b0;
    end
    spi_mosi = 1'b0;
  endtask

  task automatic spi_read_burst(input logic [15:0] address, input int count, output logic [15:0] values[$]);
    logic [15:0] value;
    values.delete();
    spi_cs_n = 1'b0;
    spi_shift(16'h0080, 8, value);
    spi_shift(address, 16, value);
    spi_shift(16'h0000, 8, value);
    for (int index = 0; index < count; index++) begin
      spi_shift(16'h0000, 16, value);
      values.push_back(value);
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD);
  endtask

  // Object bus, DDR, each half launched 3 ns after its edge
  task automatic send_events(input int first, input int count);
    logic [31:0] words[$];
    for (int index = 0; index < count; index++) begin
      words.push_back({20'd0, 12'(first + index)});
      words.push_back({4'd1, 4'h2, 4'h8, 4'h1, 4'h8, 12'h0});
    end
    foreach (words[index]) begin
      @(posedge obj_clk);
      #3.0;
      obj_valid = 1'b1;
      obj_data = words[index][31:16];
      @(negedge obj_clk);
      #3.0;
      obj_data = words[index][15:0];
    end
    @(posedge obj_clk);
    #3.0;
    obj_valid = 1'b0;
    obj_data = 16'd0;
  endtask

  // One run: rst_n with obj_clk running, obj_clk stopped stop cycles after
  // the release, rst_n again, then obj_clk back once the bank clear has
  // ended and the core is idle, and four events of one object each. Returns
  // LOOKUP_COUNT, LOOKUP_FIRST and LOOKUP_LAST, and DROPPED_WORDS.
  localparam int RESTART_CYCLES = 1200;
  localparam int IDLE_CYCLES = 80;
  localparam int READ_CYCLES = 360;

  task automatic run(input int stop, output logic [15:0] perf[$], output logic [15:0] dropped);
    logic [15:0] values[$];
    obj_run = 1'b1;
    align();
    #1.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    repeat (stop) @(posedge obj_clk);
    stop_obj_clk();

    align();
    #1.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    repeat (RESTART_CYCLES) @(posedge core_clk);
    #0.7;
    obj_run = 1'b1;
    repeat (IDLE_CYCLES) @(posedge obj_clk);
    send_events(200, EVENTS);
    repeat (READ_CYCLES) @(posedge core_clk);
    spi_read_burst(PERF, PERF_WORDS, perf);
    spi_read_burst(DROPPED_WORDS, 1, values);
    dropped = values[0];
  endtask

  // Stimulus
  // rst_n resets every domain, so each run must read the same registers as
  // the last one, where the handshake had ended before obj_clk stopped.
  string names[PERF_WORDS] = '{"LOOKUP_COUNT", "LOOKUP_COUNT high", "LOOKUP_FIRST", "LOOKUP_FIRST high",
                                "LOOKUP_LAST", "LOOKUP_LAST high"};

  initial begin
    logic [15:0] results[$][$];
    logic [15:0] dropped[$];
    logic [15:0] perf[$];
    logic [15:0] count;
    int last;
    #1.0;
    rst_n = 1'b0;

    foreach (STOPS[index]) begin
      run(STOPS[index], perf, count);
      results.push_back(perf);
      dropped.push_back(count);
      $display("obj_clk stopped %0d cycles after rst_n: LOOKUP_COUNT %0d, LOOKUP_FIRST %0d, LOOKUP_LAST %0d, DROPPED_WORDS %0d",
               STOPS[index], perf[0], perf[2], perf[4], count);
    end

    last = $size(STOPS) - 1;
    foreach (STOPS[index]) begin
      if (results[index][0] !== 16'(EVENTS) || results[index][1] !== 16'd0)
        fail($sformatf("stop %0d: LOOKUP_COUNT %h%h, expected one lookup for each of the %0d objects", STOPS[index],
                       results[index][1], results[index][0], EVENTS));
      if (dropped[index] !== 16'd0)
        fail($sformatf("stop %0d: DROPPED_WORDS %0d, expected 0", STOPS[index], dropped[index]));
      for (int word = 2; word < PERF_WORDS; word++)
        if (results[index][word] !== results[last][word])
          fail($sformatf("%s reads %0d when obj_clk stopped %0d cycles after rst_n, and %0d when it stopped %0d cycles after",
                         names[word], results[index][word], STOPS[index], results[last][word], STOPS[last]));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
