// Two-port SRAM macro as the kit's Verilog model behaves, for the formal proofs
// Words sit in a packed vector so that a miter can compare them by
// hierarchical name. Only one port may write, which an assertion checks.
module sram_2p_model #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 32,
  parameter bit WRITE_PORT_B = 1'b0
) (
  input  logic                    a_clk,
  input  logic                    a_enable,
  input  logic                    a_write,
  input  logic                    a_read,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [DATA_BITS-1:0]    a_data,
  input  logic [DATA_BITS-1:0]    a_mask,
  output logic [DATA_BITS-1:0]    a_dout,
  input  logic                    b_clk,
  input  logic                    b_enable,
  input  logic                    b_write,
  input  logic                    b_read,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [DATA_BITS-1:0]    b_data,
  input  logic [DATA_BITS-1:0]    b_mask,
  output logic [DATA_BITS-1:0]    b_dout
);

  localparam int WORDS = 2 ** ADDRESS_BITS;

  logic [WORDS-1:0][DATA_BITS-1:0] words;

  // Write port
  logic                    write_clk;
  logic                    write_access;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [DATA_BITS-1:0]    write_merged;

  assign write_clk = WRITE_PORT_B ? b_clk : a_clk;
  assign write_access = WRITE_PORT_B ? (b_enable && b_write) : (a_enable && a_write);
  assign write_address = WRITE_PORT_B ? b_address : a_address;
  assign write_merged = WRITE_PORT_B ? ((words[b_address] & ~b_mask) | (b_data & b_mask))
                                     : ((words[a_address] & ~a_mask) | (a_data & a_mask));

  always_ff @(posedge write_clk) begin
    if (write_access) begin
      words[write_address] <= write_merged;
    end
  end

  always_comb begin
    assert (!(WRITE_PORT_B ? (a_enable && a_write) : (b_enable && b_write)));
  end

  // Output registers
  // A write with the read enable also set drives the written word on the
  // output (write-through), as in the kit's model.
  always_ff @(posedge a_clk) begin
    if (a_enable && a_write) begin
      if (a_read) begin
        a_dout <= (words[a_address] & ~a_mask) | (a_data & a_mask);
      end
    end else if (a_enable && a_read) begin
      a_dout <= words[a_address];
    end
  end

  always_ff @(posedge b_clk) begin
    if (b_enable && b_write) begin
      if (b_read) begin
        b_dout <= (words[b_address] & ~b_mask) | (b_data & b_mask);
      end
    end else if (b_enable && b_read) begin
      b_dout <= words[b_address];
    end
  end

endmodule
