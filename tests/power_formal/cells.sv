// Kit cells of the gated units, as the formal tools see them

// Latch-based clock gate
// The latch is transparent while CLK is low and holds GATE | SCE while CLK is
// high, and the gated clock is CLK ANDed with the latch. Under the global
// clock of the proofs, a latch output that changes only in low ticks and an
// AND in every tick give a rising edge on GCLK exactly when CLK rises with
// the enable that was present in the last low tick, as in the cell, and no
// edge at all while the enable is low. A pass-through would prove nothing.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Delay cell of the request outputs, a buffer to the logic
module sg13g2_dlygate4sd3_1 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
