// Reference and mutated object FIFO unit on the same inputs, outputs compared
module obj_fifo_miter (
  input logic        wr_clk,
  input logic        wr_reset_n_async,
  input logic        wr_valid,
  input logic [31:0] wr_data,
  input logic        framing_error,
  input logic        rd_clk,
  input logic        rd_clk_free,
  input logic        rd_reset_n_async,
  input logic        rd_ready
);

  logic [1:0]       dropped_pulse;
  logic [1:0]       rd_valid;
  logic [1:0][31:0] rd_data;
  logic [1:0]       empty_core;
  logic [1:0]       busy_core;
  logic [1:0]       dropped_core;
  logic [1:0]       framing_core;

  obj_fifo_unit reference (
    .wr_clk           (wr_clk),
    .wr_reset_n_async (wr_reset_n_async),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .framing_error    (framing_error),
    .dropped_pulse    (dropped_pulse[0]),
    .rd_clk           (rd_clk),
    .rd_clk_free      (rd_clk_free),
    .rd_reset_n_async (rd_reset_n_async),
    .rd_ready         (rd_ready),
    .rd_valid         (rd_valid[0]),
    .rd_data          (rd_data[0]),
    .empty_core       (empty_core[0]),
    .busy_core        (busy_core[0]),
    .dropped_core     (dropped_core[0]),
    .framing_core     (framing_core[0])
  );

  obj_fifo_unit_mutant mutant (
    .wr_clk           (wr_clk),
    .wr_reset_n_async (wr_reset_n_async),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .framing_error    (framing_error),
    .dropped_pulse    (dropped_pulse[1]),
    .rd_clk           (rd_clk),
    .rd_clk_free      (rd_clk_free),
    .rd_reset_n_async (rd_reset_n_async),
    .rd_ready         (rd_ready),
    .rd_valid         (rd_valid[1]),
    .rd_data          (rd_data[1]),
    .empty_core       (empty_core[1]),
    .busy_core        (busy_core[1]),
    .dropped_core     (dropped_core[1]),
    .framing_core     (framing_core[1])
  );

  // Power-up
  // Both resets are asserted in the first tick, which clears every flop
  // with a reset. Flops without one start alike on both sides, except for
  // the flop that the mutant leaves unreset, which starts free.
  (* gclk *) logic global_clock;
  logic start = 1'b1;

  always_ff @(posedge global_clock) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!wr_reset_n_async && !rd_reset_n_async);
      assume (reference.u_obj_fifo.pin_data == mutant.u_obj_fifo.pin_data);
      assume (reference.u_obj_fifo.buffer == mutant.u_obj_fifo.buffer);
      assume (reference.u_obj_fifo.u_memory.u_macro.u_model.words
              == mutant.u_obj_fifo.u_memory.u_macro.u_model.words);
      assume (reference.u_obj_fifo.u_memory.u_macro.u_model.b_dout
              == mutant.u_obj_fifo.u_memory.u_macro.u_model.b_dout);
    end
  end

  // Outputs
  always_comb begin
    outputs_equal: assert (dropped_pulse[0] == dropped_pulse[1]
                           && rd_valid[0] == rd_valid[1]
                           && rd_data[0] == rd_data[1]
                           && empty_core[0] == empty_core[1]
                           && busy_core[0] == busy_core[1]
                           && dropped_core[0] == dropped_core[1]
                           && framing_core[0] == framing_core[1]);
  end

  // Strengthening for induction on mutant 6
  // Every flop of the two sides holds the same value, except the mutant's
  // rd_active_free between a read-side reset and the first rd_clk_free edge
  // after it, which is the only time that its reset synchronizer's first
  // stage is still clear. A reset synchronizer never holds its second
  // stage set with the first one clear. A buffer index of 3 would read an
  // undefined word that the solver may choose apart on the two sides.
`ifdef RD_ACTIVE_FREE_RELATION
  always_comb begin
    state_equal: assert (
         reference.u_reset_sync_wr.stage1 == mutant.u_reset_sync_wr.stage1
      && reference.u_reset_sync_wr.stage2 == mutant.u_reset_sync_wr.stage2
      && reference.u_reset_sync_rd.stage1 == mutant.u_reset_sync_rd.stage1
      && reference.u_reset_sync_rd.stage2 == mutant.u_reset_sync_rd.stage2
      && reference.u_obj_fifo.u_sync_rd_request.stage1 == mutant.u_obj_fifo.u_sync_rd_request.stage1
      && reference.u_obj_fifo.u_sync_rd_request.stage2 == mutant.u_obj_fifo.u_sync_rd_request.stage2
      && reference.u_obj_fifo.u_sync_wr_ack.stage1 == mutant.u_obj_fifo.u_sync_wr_ack.stage1
      && reference.u_obj_fifo.u_sync_wr_ack.stage2 == mutant.u_obj_fifo.u_sync_wr_ack.stage2
      && reference.u_obj_fifo.u_sync_rd_gray.stage1 == mutant.u_obj_fifo.u_sync_rd_gray.stage1
      && reference.u_obj_fifo.u_sync_rd_gray.stage2 == mutant.u_obj_fifo.u_sync_rd_gray.stage2
      && reference.u_obj_fifo.u_sync_wr_request.stage1 == mutant.u_obj_fifo.u_sync_wr_request.stage1
      && reference.u_obj_fifo.u_sync_wr_request.stage2 == mutant.u_obj_fifo.u_sync_wr_request.stage2
      && reference.u_obj_fifo.u_sync_rd_ack.stage1 == mutant.u_obj_fifo.u_sync_rd_ack.stage1
      && reference.u_obj_fifo.u_sync_rd_ack.stage2 == mutant.u_obj_fifo.u_sync_rd_ack.stage2
      && reference.u_obj_fifo.u_sync_wr_gray.stage1 == mutant.u_obj_fifo.u_sync_wr_gray.stage1
      && reference.u_obj_fifo.u_sync_wr_gray.stage2 == mutant.u_obj_fifo.u_sync_wr_gray.stage2
      && reference.u_obj_fifo.u_sync_event_gray.stage1 == mutant.u_obj_fifo.u_sync_event_gray.stage1
      && reference.u_obj_fifo.u_sync_event_gray.stage2 == mutant.u_obj_fifo.u_sync_event_gray.stage2
      && reference.u_obj_fifo.wr_request == mutant.u_obj_fifo.wr_request
      && reference.u_obj_fifo.wr_active == mutant.u_obj_fifo.wr_active
      && reference.u_obj_fifo.wr_count == mutant.u_obj_fifo.wr_count
      && reference.u_obj_fifo.wr_gray == mutant.u_obj_fifo.wr_gray
      && reference.u_obj_fifo.discard == mutant.u_obj_fifo.discard
      && reference.u_obj_fifo.dropped_pulse == mutant.u_obj_fifo.dropped_pulse
      && reference.u_obj_fifo.publish == mutant.u_obj_fifo.publish
      && reference.u_obj_fifo.held_events == mutant.u_obj_fifo.held_events
      && reference.u_obj_fifo.event_count == mutant.u_obj_fifo.event_count
      && reference.u_obj_fifo.event_gray == mutant.u_obj_fifo.event_gray
      && reference.u_obj_fifo.u_memory.u_macro.u_model.words == mutant.u_obj_fifo.u_memory.u_macro.u_model.words
      && reference.u_obj_fifo.u_memory.u_macro.u_model.b_dout == mutant.u_obj_fifo.u_memory.u_macro.u_model.b_dout
      && reference.u_obj_fifo.rd_request == mutant.u_obj_fifo.rd_request
      && reference.u_obj_fifo.rd_active == mutant.u_obj_fifo.rd_active
      && reference.u_obj_fifo.rd_count == mutant.u_obj_fifo.rd_count
      && reference.u_obj_fifo.rd_gray == mutant.u_obj_fifo.rd_gray
      && reference.u_obj_fifo.read_pending == mutant.u_obj_fifo.read_pending
      && reference.u_obj_fifo.data_at_pins == mutant.u_obj_fifo.data_at_pins
      && reference.u_obj_fifo.pin_data == mutant.u_obj_fifo.pin_data
      && reference.u_obj_fifo.buffer_count == mutant.u_obj_fifo.buffer_count
      && reference.u_obj_fifo.buffer_head == mutant.u_obj_fifo.buffer_head
      && reference.u_obj_fifo.buffer_tail == mutant.u_obj_fifo.buffer_tail
      && reference.u_obj_fifo.buffer == mutant.u_obj_fifo.buffer
      && reference.u_obj_fifo.event_count_free == mutant.u_obj_fifo.event_count_free
      && reference.u_obj_fifo.event_count_taken == mutant.u_obj_fifo.event_count_taken);
    reset_sync_order: assert (
      (reference.u_reset_sync_rd.stage1 || !reference.u_reset_sync_rd.stage2)
      && (reference.u_reset_sync_wr.stage1 || !reference.u_reset_sync_wr.stage2));
    buffer_index: assert (reference.u_obj_fifo.buffer_head != 2'd3
                          && reference.u_obj_fifo.buffer_tail != 2'd3);
    rd_active_free_relation: assert (
      reference.u_obj_fifo.rd_active_free == mutant.u_obj_fifo.rd_active_free
      || (!mutant.rd_rst_n && !mutant.u_reset_sync_rd.stage1));
  end
`endif

endmodule
