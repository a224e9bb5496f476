// Hold delay on each request output: a chain of kit delay cells per bit
module delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 8
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Eight sg13g2_dlygate4sd3_1 give about 2.0 ns at the fast corner and
  // 5.0 ns at the slow one, which centres the request bus's output window
  // between the 1.0 ns hold at the fast corner and the setup at the slow one
  // (design plan, Request output delay).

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
