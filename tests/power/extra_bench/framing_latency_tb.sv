// Framing error against a core soft reset, timed at the pins
`timescale 1ns/1ps

module framing_latency_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real REQ_PERIOD = 12.475;
  localparam real OBJ_PERIOD = 24.95;
  localparam real SCLK_PERIOD = 100.0;
  localparam real WATCHDOG_NS = 2.0e6;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] FRAMING = 16'h0023;

  // An error sent this many obj_clk cycles or more before the last sclk edge
  // of a CTRL write that resets the core is counted by release 2.1, and one
  // sent two cycles later is lost in the reset.
  localparam int COUNTED_FROM = 5;

  // Pads
  logic core_clk = 1'b0;
  logic req_clk = 1'b0;
  logic obj_clk = 1'b0;
  logic sclk = 1'b0;
  logic scan_clk = 1'b0;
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
    .scan_clk(scan_clk),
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
  real core_period = CORE_PERIOD;

  function automatic void fail(string message);
    errors++;
    $display("[%0t ps] ERROR %s", $time, message);
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period) && (core_period < 1.0))
      core_period = CORE_PERIOD;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial forever #(REQ_PERIOD / 2.0) req_clk = ~req_clk;

  initial begin
    #1.3;
    forever #(OBJ_PERIOD / 2.0) obj_clk = ~obj_clk;
  end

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

  task automatic spi_write(input logic [15:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_cs_n = 1'b0;
    spi_shift(16'h0000, 8, unused);
    spi_shift(address, 16, unused);
    spi_shift(value, 16, unused);
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] value);
    spi_cs_n = 1'b0;
    spi_shift(16'h0080, 8, value);
    spi_shift(address, 16, value);
    spi_shift(16'h0000, 8, value);
    spi_shift(16'h0000, 16, value);
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD);
  endtask

  task automatic wait_clear_done();
    logic [15:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      spi_read(STATUS, value);
      if (value[2:1] == 2'b00)
        return;
    end
    fail("bank clear did not end");
  endtask

  // One object bus cycle with unequal valid halves, launched 3 ns after the edge
  task automatic send_framing_error();
    @(posedge obj_clk);
    #3.0;
    obj_valid = 1'b1;
    obj_data = 16'h1234;
    @(negedge obj_clk);
    #3.0;
    obj_valid = 1'b0;
    obj_data = 16'h5678;
    @(posedge obj_clk);
    #3.0;
    obj_data = 16'd0;
  endtask

  // One trial: the CTRL write that resets the core starts on an obj_clk
  // edge, and the error goes out lead cycles before its last sclk edge.
  // Returns how much FRAMING rose.
  localparam int FRAME_BITS = 40;

  task automatic trial(input int lead, output int counted);
    logic [15:0] count_before;
    logic [15:0] count_after;
    int frame_cycles;
    spi_read(FRAMING, count_before);
    frame_cycles = int'($floor((FRAME_BITS * SCLK_PERIOD) / OBJ_PERIOD));
    @(posedge obj_clk);
    fork
      spi_write(CTRL, 16'h0002);
      begin
        repeat (frame_cycles - lead - 1) @(posedge obj_clk);
        send_framing_error();
      end
    join
    spi_write(CTRL, 16'h0000);
    wait_clear_done();
    spi_read(FRAMING, count_after);
    counted = int'(count_after - count_before);
  endtask

  // Stimulus
  initial begin
    int counted;
    #1.0;
    rst_n = 1'b0;
    #199.3;
    rst_n = 1'b1;
    #1000.0;
    wait_clear_done();

    for (int lead = COUNTED_FROM + 2; lead >= COUNTED_FROM - 2; lead--) begin
      trial(lead, counted);
      $display("lead %0d obj_clk cycles: FRAMING rose by %0d", lead, counted);
      if (counted != ((lead >= COUNTED_FROM) ? 1 : 0))
        fail($sformatf("an error %0d obj_clk cycles before the core reset rose FRAMING by %0d, expected %0d",
                       lead, counted, (lead >= COUNTED_FROM) ? 1 : 0));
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
