// Reference and mutated slot table on the same inputs, outputs compared
module slot_table_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic [3:0]  merge_window,
  input logic [7:0]  hold_time,
  input logic        crossing_tick,
  input logic        match_request,
  input logic [11:0] match_crossing,
  input logic        walk_busy,
  input logic [4:0]  walk_slot,
  input logic        look_valid,
  input logic [4:0]  look_slot,
  input logic        close_ready,
  input logic        free_valid,
  input logic [4:0]  free_slot
);

  logic [1:0]       match_done;
  logic [1:0][4:0]  match_slot;
  logic [1:0]       close_proposal;
  logic [1:0][4:0]  close_proposal_slot;
  logic [1:0]       close_notify;
  logic [1:0]       close_valid;
  logic [1:0][4:0]  close_slot;
  logic [1:0][11:0] close_crossing;
  logic [1:0][4:0]  close_length;
  logic [1:0]       no_free_slot;
  logic [1:0]       busy;

  slot_table reference (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .merge_window(merge_window), .hold_time(hold_time), .crossing_tick(crossing_tick),
    .match_request(match_request), .match_crossing(match_crossing),
    .match_done(match_done[0]), .match_slot(match_slot[0]),
    .walk_busy(walk_busy), .walk_slot(walk_slot), .look_valid(look_valid), .look_slot(look_slot),
    .close_proposal(close_proposal[0]), .close_proposal_slot(close_proposal_slot[0]),
    .close_notify(close_notify[0]), .close_valid(close_valid[0]), .close_slot(close_slot[0]),
    .close_crossing(close_crossing[0]), .close_length(close_length[0]), .close_ready(close_ready),
    .free_valid(free_valid), .free_slot(free_slot), .no_free_slot(no_free_slot[0]), .busy(busy[0])
  );

  slot_table_mutant mutant (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .merge_window(merge_window), .hold_time(hold_time), .crossing_tick(crossing_tick),
    .match_request(match_request), .match_crossing(match_crossing),
    .match_done(match_done[1]), .match_slot(match_slot[1]),
    .walk_busy(walk_busy), .walk_slot(walk_slot), .look_valid(look_valid), .look_slot(look_slot),
    .close_proposal(close_proposal[1]), .close_proposal_slot(close_proposal_slot[1]),
    .close_notify(close_notify[1]), .close_valid(close_valid[1]), .close_slot(close_slot[1]),
    .close_crossing(close_crossing[1]), .close_length(close_length[1]), .close_ready(close_ready),
    .free_valid(free_valid), .free_slot(free_slot), .no_free_slot(no_free_slot[1]), .busy(busy[1])
  );

  // Power-up
  // The reset is asserted in the first tick and free after that. The
  // mutant's hold_left starts free, and the gate latches start alike.
  (* gclk *) logic global_clock;
  logic start = 1'b1;

  always_ff @(posedge global_clock) begin
    start <= 1'b0;
  end

  logic [31:0] slot_latches_equal;
  logic        latches_equal;

  assign latches_equal = (&slot_latches_equal)
    && reference.u_gate_match.u_cell.enable_latched == mutant.u_gate_match.u_cell.enable_latched
    && reference.u_gate_order.u_cell.enable_latched == mutant.u_gate_order.u_cell.enable_latched
    && reference.u_gate_hand.u_cell.enable_latched == mutant.u_gate_hand.u_cell.enable_latched;

  always_comb begin
    if (start) begin
      assume (!rst_n);
      assume (latches_equal);
    end
  end

  // Functional mode only
  always_comb begin
    assume (!test_enable);
  end

  always_comb begin
    outputs_equal: assert (match_done[0] == match_done[1]
                           && match_slot[0] == match_slot[1]
                           && close_proposal[0] == close_proposal[1]
                           && close_proposal_slot[0] == close_proposal_slot[1]
                           && close_notify[0] == close_notify[1]
                           && close_valid[0] == close_valid[1]
                           && close_slot[0] == close_slot[1]
                           && close_crossing[0] == close_crossing[1]
                           && close_length[0] == close_length[1]
                           && no_free_slot[0] == no_free_slot[1]
                           && busy[0] == busy[1]);
  end

  // Strengthening for induction
  // Every flop and gate latch is equal on both sides, except a slot's
  // hold_left while that slot is not open. A slot opens on the edge that
  // loads hold_time, and nothing reads hold_left outside the open state.
  always_comb begin
    shared_equal: assert (
         reference.match_phase == mutant.match_phase
      && reference.match_crossing_q == mutant.match_crossing_q
      && reference.candidate == mutant.candidate
      && reference.wrapped == mutant.wrapped
      && reference.match_slot == mutant.match_slot
      && reference.close_proposal == mutant.close_proposal
      && reference.close_proposal_slot == mutant.close_proposal_slot
      && reference.close_turn == mutant.close_turn
      && reference.close_order == mutant.close_order
      && reference.order_write == mutant.order_write
      && reference.order_read == mutant.order_read
      && reference.order_count == mutant.order_count
      && reference.close_slot == mutant.close_slot
      && reference.close_crossing == mutant.close_crossing
      && reference.close_length == mutant.close_length
      && reference.close_valid == mutant.close_valid
      && reference.close_wait == mutant.close_wait
      && reference.drain == mutant.drain
      && reference.first == mutant.first
      && reference.length == mutant.length
      && latches_equal);
  end

  for (genvar s = 0; s < 32; s++) begin : g_slot
    assign slot_latches_equal[s] =
      reference.g_slot[s].u_gate_entry.u_cell.enable_latched == mutant.g_slot[s].u_gate_entry.u_cell.enable_latched
      && reference.g_slot[s].u_gate_hold.u_cell.enable_latched == mutant.g_slot[s].u_gate_hold.u_cell.enable_latched;

    always_comb begin
      slot_equal: assert (
        2'(reference.state[s]) == 2'(mutant.state[s])
        && (reference.hold_left[s] == mutant.hold_left[s] || 2'(reference.state[s]) != 2'd1));
    end
  end

endmodule
