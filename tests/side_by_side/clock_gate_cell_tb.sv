// The kit's clock gate cell model as the simulator runs it
`timescale 1ns/1ps

module clock_gate_cell_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire gclk;
  int pulses = 0;
  int errors = 0;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

  always #5.0 clk = ~clk;

  always @(posedge gclk)
    pulses++;

  // The gated clock must never be unknown once the latch has seen a low clock
  always @(clk)
    if ($realtime > 6.0)
      #0.1 if ($isunknown(gclk)) begin
        errors++;
        $display("[%0t] ERROR gclk unknown", $time);
      end

  task automatic expect_pulses(input int count, input string what);
    if (pulses != count) begin
      errors++;
      $display("[%0t] ERROR %0d gated pulses %s, expected %0d", $time, pulses, what, count);
    end
    pulses = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1.0;
    expect_pulses(0, "with both enables low");

    // Enable raised while the clock is high passes from the next edge on
    enable = 1'b1;
    #1.0;
    if (gclk !== 1'b0) begin
      errors++;
      $display("[%0t] ERROR gclk rose within a high clock phase", $time);
    end
    repeat (4) @(posedge clk);
    #1.0;
    expect_pulses(4, "with the enable high");

    // Enable dropped while the clock is high keeps the pulse whole
    enable = 1'b0;
    #1.0;
    if (gclk !== 1'b1) begin
      errors++;
      $display("[%0t] ERROR gclk pulse cut short by the enable", $time);
    end
    repeat (4) @(posedge clk);
    #1.0;
    expect_pulses(0, "after the enable fell");

    // The latch takes the enable at the rising edge, so an enable that falls
    // inside the low phase passes nothing, and one held over the edge passes one
    @(negedge clk);
    #1.0;
    enable = 1'b1;
    #2.0;
    enable = 1'b0;
    repeat (2) @(posedge clk);
    #1.0;
    expect_pulses(0, "for an enable that fell before the edge");
    @(negedge clk);
    #1.0;
    enable = 1'b1;
    @(posedge clk);
    #1.0;
    enable = 1'b0;
    repeat (2) @(posedge clk);
    #1.0;
    expect_pulses(1, "for an enable held over one edge");

    // Test enable opens the gate
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1.0;
    test_enable = 1'b0;
    expect_pulses(3, "with the test enable high");

    if (errors == 0)
      $display("CELL PASS");
    else
      $display("CELL FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
