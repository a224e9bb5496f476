// Bitmap bank without its words, for miters that share a read word
// Port A only reads and port B only writes, as the engine connects them. A
// read loads a free word, which the miter gives both sides. That stands for
// the bank's content only while both sides write the same words and read the
// same row whenever both read, which the unit's .svh file asserts.

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  always_comb begin
    assert (!A_BIST_EN && !B_BIST_EN);
    assert (!(A_MEN && A_WEN) && !(B_MEN && B_REN));
    assert (A_BM == '1 && B_BM == '1);
  end

  sram_read_free u_model (
    .clk    (A_CLK),
    .read   (A_MEN && A_REN),
    .a_dout (A_DOUT)
  );

  assign B_DOUT = '0;

endmodule

// Output register of port A, named as in sram_2p_model
module sram_read_free (
  input  logic        clk,
  input  logic        read,
  output logic [31:0] a_dout
);

  (* anyseq *) wire [31:0] read_word;

  always_ff @(posedge clk) begin
    if (read) begin
      a_dout <= read_word;
    end
  end

endmodule
