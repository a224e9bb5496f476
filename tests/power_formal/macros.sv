// SRAM macros of the gated units, each as the kit's functional model behaves
// The 256x32 macro is the one of tests/mutants/formal.

// Region bank, one port
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  // BIST held off
  always_comb begin
    assert (!A_BIST_EN);
  end

  logic [47:0] unused_dout;

  sram_2p_model #(.ADDRESS_BITS(8), .DATA_BITS(48), .WRITE_PORT_B(1'b0)) u_model (
    .a_clk     (A_CLK),
    .a_enable  (A_MEN),
    .a_write   (A_WEN),
    .a_read    (A_REN),
    .a_address (A_ADDR),
    .a_data    (A_DIN),
    .a_mask    (A_BM),
    .a_dout    (A_DOUT),
    .b_clk     (A_CLK),
    .b_enable  (1'b0),
    .b_write   (1'b0),
    .b_read    (1'b0),
    .b_address ('0),
    .b_data    ('0),
    .b_mask    ('0),
    .b_dout    (unused_dout)
  );

endmodule

// Bitmap bank, port A reads and port B writes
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

  // BIST held off
  always_comb begin
    assert (!A_BIST_EN && !B_BIST_EN);
  end

  sram_2p_model #(.ADDRESS_BITS(9), .DATA_BITS(32), .WRITE_PORT_B(1'b1)) u_model (
    .a_clk     (A_CLK),
    .a_enable  (A_MEN),
    .a_write   (A_WEN),
    .a_read    (A_REN),
    .a_address (A_ADDR),
    .a_data    (A_DIN),
    .a_mask    (A_BM),
    .a_dout    (A_DOUT),
    .b_clk     (B_CLK),
    .b_enable  (B_MEN),
    .b_write   (B_WEN),
    .b_read    (B_REN),
    .b_address (B_ADDR),
    .b_data    (B_DIN),
    .b_mask    (B_BM),
    .b_dout    (B_DOUT)
  );

endmodule

// Packet FIFO, port A writes and port B reads
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  // BIST held off
  always_comb begin
    assert (!A_BIST_EN && !B_BIST_EN);
  end

  sram_2p_model #(.ADDRESS_BITS(9), .DATA_BITS(16), .WRITE_PORT_B(1'b0)) u_model (
    .a_clk     (A_CLK),
    .a_enable  (A_MEN),
    .a_write   (A_WEN),
    .a_read    (A_REN),
    .a_address (A_ADDR),
    .a_data    (A_DIN),
    .a_mask    (A_BM),
    .a_dout    (A_DOUT),
    .b_clk     (B_CLK),
    .b_enable  (B_MEN),
    .b_write   (B_WEN),
    .b_read    (B_REN),
    .b_address (B_ADDR),
    .b_data    (B_DIN),
    .b_mask    (B_BM),
    .b_dout    (B_DOUT)
  );

endmodule
