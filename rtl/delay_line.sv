// Hold delay on each request output: a chain of kit delay cells per bit
module delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 6
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Six sg13g2_dlygate4sd3_1 into an output pad's 42 fF give 1.58 to 1.63 ns
  // at the fast corner and 3.61 to 3.80 ns at the slow one. The forwarded
  // clock leaves through an identical pad, so this delay carries the 1.0 ns
  // output hold of the request bus.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [STAGES:0] tap;

    assign tap[0] = data_in[bit_index];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      sg13g2_dlygate4sd3_1 u_cell (
        .A (tap[stage]),
        .X (tap[stage+1])
      );
    end

    assign data_out[bit_index] = tap[STAGES];
  end

endmodule
