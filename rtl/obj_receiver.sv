// DDR object bus capture and 32-bit word assembly.
// The half launched on the rising edge of obj_clk is captured on the falling
// edge, and the half launched on the falling edge on the next rising edge.
// Both valids must agree: a word is passed when both are high, and a
// mismatch drops the word and raises framing_error for one cycle.
module obj_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        obj_valid,
  input  logic [15:0] obj_data,
  output logic        word_valid,
  output logic [31:0] word,
  output logic        framing_error
);

  logic        rise_valid;
  logic [15:0] rise_half;
  logic        fall_valid;
  logic [15:0] fall_half;
  logic        rise_valid_held;
  logic [15:0] rise_half_held;

  // Pad capture
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_valid <= 1'b0;
    end else begin
      rise_valid <= obj_valid;
    end
  end

  always_ff @(negedge clk) begin
    rise_half <= obj_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_valid <= 1'b0;
      rise_valid_held <= 1'b0;
    end else begin
      fall_valid <= obj_valid;
      rise_valid_held <= rise_valid;
    end
  end

  always_ff @(posedge clk) begin
    fall_half <= obj_data;
    rise_half_held <= rise_half;
  end

  // Word assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      word_valid <= rise_valid_held && fall_valid;
      framing_error <= rise_valid_held != fall_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= {rise_half_held, fall_half};
  end

endmodule
