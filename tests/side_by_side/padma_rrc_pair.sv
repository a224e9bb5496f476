// Release 2.1 and release 3.0 side by side in place of the chip. Both
// copies take the same pins, release 3.0 drives the testbench, and every
// output of the two is compared on each edge of its own clock. Outputs are
// compared from the first rst_n release and while test_mode is low, and a
// test-mode stretch stops the comparison until the next rst_n release,
// because in shift the gated registers step where release 2.1 holds them.
`timescale 1ns/1ps

module padma_rrc (
  input  logic        obj_clk,
  input  logic        obj_valid,
  input  logic [15:0] obj_data,
  output logic        req_clk_out,
  output logic        req_valid,
  output logic        req_throttle,
  output logic [15:0] req_data,
  input  logic        sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        req_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Release 2.1
  wire        old_req_clk_out;
  wire        old_req_valid;
  wire        old_req_throttle;
  wire [15:0] old_req_data;
  wire        old_spi_miso;
  wire [5:0]  old_scan_out;

  padma_rrc_r21 u_release21 (
    .obj_clk      (obj_clk),
    .obj_valid    (obj_valid),
    .obj_data     (obj_data),
    .req_clk_out  (old_req_clk_out),
    .req_valid    (old_req_valid),
    .req_throttle (old_req_throttle),
    .req_data     (old_req_data),
    .sclk         (sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (old_spi_miso),
    .core_clk     (core_clk),
    .req_clk      (req_clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (old_scan_out)
  );

  // Release 3.0, RTL or netlist
  padma_rrc_r30 u_release30 (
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

  // Comparison window
  // The window opens on a rise of rst_n from a seen low, so that the rise
  // from x at time 0 does not open it before the first reset.
  bit comparing = 1'b0;
  bit reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge rst_n)
    if (reset_seen && test_mode === 1'b0)
      comparing = 1'b1;

  always @(posedge test_mode) begin
    comparing = 1'b0;
    reset_seen = 1'b0;
  end

  // A netlist drives scan_out from its chains, where the RTL ties it low
  bit scan_out_compared = 1'b1;

  initial
    if ($test$plusargs("side_no_scan_out"))
      scan_out_compared = 1'b0;

  // Edge samples
  // Each output is sampled just before each edge of its clock, which is what
  // a receiver takes, and is free of the race between the two copies' clock
  // paths in the same time step.
  clocking request_edges @(posedge req_clk or negedge req_clk);
    input old_clk_out = old_req_clk_out, new_clk_out = req_clk_out;
    input old_valid = old_req_valid, new_valid = req_valid;
    input old_throttle = old_req_throttle, new_throttle = req_throttle;
    input old_data = old_req_data, new_data = req_data;
    input window = comparing, mode = test_mode;
  endclocking

  clocking spi_edges @(posedge sclk or negedge sclk);
    input old_miso = old_spi_miso, new_miso = spi_miso;
    input window = comparing, mode = test_mode;
  endclocking

  clocking scan_edges @(posedge scan_clk or negedge scan_clk);
    input old_out = old_scan_out, new_out = scan_out;
    input window = comparing, mode = test_mode;
  endclocking

  // Comparison
  typedef enum int {REQ_CLK_OUT, REQ_VALID, REQ_THROTTLE, REQ_DATA, SPI_MISO, SCAN_OUT, OUTPUTS} output_t;

  string output_names[OUTPUTS] = '{"req_clk_out", "req_valid", "req_throttle", "req_data", "spi_miso", "scan_out"};
  longint edges[OUTPUTS] = '{default: 0};
  bit differed = 1'b0;

  function automatic void compare(output_t index, logic [15:0] old_value, logic [15:0] new_value);
    if (differed)
      return;
    if (old_value !== new_value) begin
      differed = 1'b1;
      $error("SIDE-BY-SIDE MISMATCH at %0.3f ns: %s is %0h in release 2.1 and %0h in release 3.0", $realtime,
             output_names[index], old_value, new_value);
      $finish;
    end
    edges[index]++;
  endfunction

  always @(request_edges)
    if (request_edges.window && request_edges.mode === 1'b0) begin
      compare(REQ_CLK_OUT, 16'(request_edges.old_clk_out), 16'(request_edges.new_clk_out));
      compare(REQ_VALID, 16'(request_edges.old_valid), 16'(request_edges.new_valid));
      compare(REQ_THROTTLE, 16'(request_edges.old_throttle), 16'(request_edges.new_throttle));
      compare(REQ_DATA, request_edges.old_data, request_edges.new_data);
    end

  always @(spi_edges)
    if (spi_edges.window && spi_edges.mode === 1'b0)
      compare(SPI_MISO, 16'(spi_edges.old_miso), 16'(spi_edges.new_miso));

  always @(scan_edges)
    if (scan_out_compared && scan_edges.window && scan_edges.mode === 1'b0)
      compare(SCAN_OUT, 16'(scan_edges.old_out), 16'(scan_edges.new_out));

  // Summary
  final begin
    bit missing;
    missing = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index == SCAN_OUT && !scan_out_compared) begin
        $display("SIDE-BY-SIDE EDGES %s not compared", output_names[index]);
        continue;
      end
      $display("SIDE-BY-SIDE EDGES %s %0d", output_names[index], edges[index]);
      if (edges[index] == 0)
        missing = 1'b1;
    end
    if (differed)
      $display("SIDE-BY-SIDE FAIL (an output differs)");
    else if (missing)
      $display("SIDE-BY-SIDE FAIL (an output was never compared)");
    else
      $display("SIDE-BY-SIDE PASS");
  end

endmodule
