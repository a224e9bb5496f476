// Two-port 512x16 SRAM: port A writes, port B reads
module sram_2p_512x16 (
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [15:0] a_data,
  input  logic        b_clk,
  input  logic        b_read,
  input  logic [8:0]  b_address,
  output logic [15:0] b_data
);

  // Delay selects at 1 as the macro's datasheet asks; BIST held off
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_write),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
