// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real CORE_PERIOD = 8.3167;
  localparam real REQ_PERIOD = 12.475;
  localparam real SCAN_PERIOD = 40.0;
  localparam int MESSAGE_LIMIT = 10;

  // Pads
  logic core_clk = 1'b0;
  logic req_clk = 1'b0;
  logic obj_clk = 1'b0;
  logic sclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [5:0] scan_in = 6'd0;
  logic obj_valid = 1'b0;
  logic [15:0] obj_data = 16'd0;
  logic spi_mosi = 1'b0;
  wire spi_miso;

  // spi_cs_n high holds the SPI frame flops of chain 5 in reset, so the
  // tester keeps it low while shifting
  logic spi_cs_n = 1'b0;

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

  // Functional clocks run through the shift, as on the tester
  initial begin
    #1.37;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.93;
    forever #(REQ_PERIOD / 2.0) req_clk = ~req_clk;
  end

  // scan_in changes 10 ns after the rising edge and scan_out is sampled
  // 10 ns before the next one
  task automatic scan_cycle(input logic [5:0] value, output logic [5:0] sampled);
    scan_clk = 1'b1;
    #10.0;
    scan_in = value;
    #(SCAN_PERIOD / 2.0 - 10.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0 - 10.0);
    sampled = scan_out;
    #10.0;
  endtask

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    logic [5:0] value;
    logic [5:0] sampled;
    int failed;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Reset in shift mode, then release every reset synchronizer
    #100.0;
    for (int cycle = 0; cycle < 4; cycle++)
      scan_cycle(6'd0, sampled);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++)
      scan_cycle(6'd0, sampled);

    // A random pattern twice as long as the longest chain, so that every
    // flop holds pattern bits and the whole chain is read back
    for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      value = 6'($urandom);
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain].push_back(value[chain]);
      scan_cycle(value, sampled);

      // The bit shifted in at cycle k leaves at cycle k plus the chain's
      // latency, which is one short of its length where falling-edge flops lead
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LATENCY[chain]) begin
          checked[chain]++;
          if (sampled[chain] !== (sent[chain][cycle - CHAIN_LATENCY[chain]] ^ CHAIN_INVERTED[chain])) begin
            errors[chain]++;
            if (errors[chain] <= MESSAGE_LIMIT)
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, sampled[chain],
                     sent[chain][cycle - CHAIN_LATENCY[chain]] ^ CHAIN_INVERTED[chain]);
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < CHAIN_LENGTH[chain])
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
