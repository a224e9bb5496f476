// Object FIFO behind the reset synchronizers of its two domains, as in the core
module obj_fifo_unit (
  input  logic        wr_clk,
  input  logic        wr_reset_n_async,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        framing_error,
  output logic        dropped_pulse,
  input  logic        rd_clk,
  input  logic        rd_clk_free,
  input  logic        rd_reset_n_async,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        empty_core,
  output logic        busy_core,
  output logic        dropped_core,
  output logic        framing_core
);

  logic wr_rst_n;
  logic rd_rst_n;

  reset_sync u_reset_sync_wr (
    .clk         (wr_clk),
    .rst_n_async (wr_reset_n_async),
    .rst_n_out   (wr_rst_n)
  );

  reset_sync u_reset_sync_rd (
    .clk         (rd_clk_free),
    .rst_n_async (rd_reset_n_async),
    .rst_n_out   (rd_rst_n)
  );

  obj_fifo u_obj_fifo (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .framing_error (framing_error),
    .dropped_pulse (dropped_pulse),
    .rd_clk        (rd_clk),
    .rd_clk_free   (rd_clk_free),
    .rd_rst_n      (rd_rst_n),
    .rd_ready      (rd_ready),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .empty_core    (empty_core),
    .busy_core     (busy_core),
    .dropped_core  (dropped_core),
    .framing_core  (framing_core)
  );

endmodule
