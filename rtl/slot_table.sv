// Crossing slot table. An event header is matched against the open slots in
// two cycles: the first compares its crossing with every slot's first
// crossing modulo 3564, the second picks the lowest merging slot or else the
// lowest free one. Slots age in crossings, are taken from the walker between
// objects once their hold time has passed, and go to the scoreboard in the
// order they closed, each once its last update has been written.
module slot_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  merge_window,
  input  logic [7:0]  hold_time,
  input  logic        crossing_tick,

  input  logic        match_request,
  input  logic [11:0] match_crossing,
  output logic        match_done,
  output logic [4:0]  match_slot,

  input  logic        walk_busy,
  input  logic [4:0]  walk_slot,
  input  logic        look_valid,
  input  logic [4:0]  look_slot,
  output logic        close_proposal,
  output logic [4:0]  close_proposal_slot,
  output logic        close_notify,

  output logic        close_valid,
  output logic [4:0]  close_slot,
  output logic [11:0] close_crossing,
  output logic [4:0]  close_length,
  input  logic        close_ready,
  input  logic        free_valid,
  input  logic [4:0]  free_slot,

  output logic        busy
);

  localparam int SLOTS = 32;
  localparam logic [12:0] CROSSINGS = 13'd3564;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSING,
    SLOT_HANDED
  } slot_state_t;

  typedef enum logic [1:0] {
    MATCH_IDLE,
    MATCH_EVAL,
    MATCH_DONE
  } match_phase_t;

  slot_state_t  state [SLOTS];
  logic [11:0]  first [SLOTS];
  logic [4:0]   length [SLOTS];
  logic [7:0]   hold_left [SLOTS];
  logic [2:0]   drain [SLOTS];

  match_phase_t match_phase;
  logic         match_accept;
  logic         close_take;
  logic [11:0]  match_crossing_q;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] wrapped;

  function automatic logic [5:0] lowest_set(input logic [SLOTS-1:0] bits);
    lowest_set = 6'd32;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 6'(i);
      end
    end
  endfunction

  // Stage one: a slot merges when its first crossing lies in
  // [C - MERGE_WINDOW, C] modulo 3564, so both bounds are shared by all slots
  logic [12:0]      lower_raw;
  logic [11:0]      lower;
  logic             lower_wraps;
  logic [SLOTS-1:0] in_window;
  logic [SLOTS-1:0] above_crossing;

  assign lower_raw = {1'b0, match_crossing} - {9'd0, merge_window};
  assign lower_wraps = lower_raw[12];
  assign lower = lower_wraps ? 12'(lower_raw + CROSSINGS) : lower_raw[11:0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic not_below;
      logic not_above;
      not_below = (first[s] >= lower);
      not_above = (first[s] <= match_crossing);
      above_crossing[s] = !not_above;
      if (lower_wraps) begin
        in_window[s] = not_below || not_above;
      end else begin
        in_window[s] = not_below && not_above;
      end
    end
  end

  // Stage two: pick a slot
  logic [SLOTS-1:0] open_mask;
  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] merge_mask;
  logic [5:0]       merge_pick;
  logic [5:0]       free_pick;
  logic             merge_found;
  logic             free_found;
  logic [4:0]       merge_index;
  logic [4:0]       free_index;
  logic [4:0]       merge_length;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      open_mask[s] = (state[s] == SLOT_OPEN);
      free_mask[s] = (state[s] == SLOT_FREE);
    end
  end

  assign merge_mask = candidate & open_mask;
  assign merge_pick = lowest_set(merge_mask);
  assign free_pick = lowest_set(free_mask);
  assign merge_found = !merge_pick[5];
  assign free_found = !free_pick[5];
  assign merge_index = merge_pick[4:0];
  assign free_index = free_pick[4:0];
  // The distance is at most 15, so its low four bits are enough, and 3564
  // adds 12 to them when the difference wraps.
  logic [3:0] merge_distance;
  logic [4:0] merged_length;

  assign merge_distance = match_crossing_q[3:0] - first[merge_index][3:0] + (wrapped[merge_index] ? 4'd12 : 4'd0);
  assign merge_length = {1'b0, merge_distance} + 5'd1;
  assign merged_length = (merge_length > length[merge_index]) ? merge_length : length[merge_index];

  logic match_open;
  logic match_merge;

  assign match_merge = (match_phase == MATCH_EVAL) && merge_found;
  assign match_open = (match_phase == MATCH_EVAL) && !merge_found && free_found;
  assign match_done = (match_phase == MATCH_DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_phase <= MATCH_IDLE;
      match_crossing_q <= 12'd0;
      candidate <= '0;
      wrapped <= '0;
      match_slot <= 5'd0;
    end else begin
      case (match_phase)
        MATCH_IDLE: begin
          if (match_accept) begin
            match_crossing_q <= match_crossing;
            candidate <= in_window;
            wrapped <= above_crossing;
            match_phase <= MATCH_EVAL;
          end
        end
        MATCH_EVAL: begin
          if (match_merge) begin
            match_slot <= merge_index;
            match_phase <= MATCH_DONE;
          end else if (match_open) begin
            match_slot <= free_index;
            match_phase <= MATCH_DONE;
          end else begin
            match_phase <= MATCH_IDLE;
          end
        end
        default: begin
          match_phase <= MATCH_IDLE;
        end
      endcase
    end
  end

  // Close decision, never while a match is under way. A close is proposed
  // one cycle ahead, so that the walker loads no object onto the slot, and is
  // dropped if the walker had just loaded one.
  // Matches and closes take turns when both wait. A header that finds no free
  // slot retries at once, and without the turn the open slots it waits for
  // could never close.
  logic [SLOTS-1:0] close_mask;
  logic [5:0]       close_pick;
  logic             close_wanted;
  logic             close_turn;
  logic [4:0]       close_index;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      close_mask[s] = (state[s] == SLOT_OPEN)
                    && (hold_left[s] == 8'd0)
                    && !(walk_busy && (walk_slot == 5'(s)));
    end
  end

  assign close_pick = lowest_set(close_mask);
  assign close_wanted = !close_pick[5] && !close_proposal;
  assign close_take = close_wanted && (match_phase == MATCH_IDLE) && (!match_request || close_turn);
  assign match_accept = (match_phase == MATCH_IDLE) && match_request && !(close_wanted && close_turn);
  assign close_index = close_pick[4:0];
  assign close_notify = close_proposal && !(walk_busy && (walk_slot == close_proposal_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_proposal <= 1'b0;
      close_proposal_slot <= 5'd0;
    end else begin
      close_proposal <= close_take;
      close_proposal_slot <= close_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_turn <= 1'b0;
    end else if (close_take) begin
      close_turn <= 1'b0;
    end else if (close_wanted && match_accept) begin
      close_turn <= 1'b1;
    end
  end

  // Closed slots in close order
  // The scoreboard must retire the oldest closed slot first, and a slot may
  // close long after a higher-numbered one, so the order is kept in a queue.
  logic       hand_take;
  logic [4:0] hand_index;
  logic [4:0] close_order [SLOTS];
  logic [4:0] order_write;
  logic [4:0] order_read;
  logic [5:0] order_count;
  logic       order_push;
  logic       order_pop;

  assign order_push = close_notify && (state[close_proposal_slot] == SLOT_OPEN);
  assign order_pop = hand_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        close_order[i] <= 5'd0;
      end
      order_write <= 5'd0;
      order_read <= 5'd0;
      order_count <= 6'd0;
    end else begin
      if (order_push) begin
        close_order[order_write] <= close_proposal_slot;
        order_write <= order_write + 5'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 5'd1;
      end
      order_count <= order_count + 6'(order_push) - 6'(order_pop);
    end
  end

  // Hand-off of the oldest closed slot once drained
  assign hand_index = close_order[order_read];
  assign hand_take = (order_count != 6'd0) && (drain[hand_index] == 3'd0) && !close_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_slot <= 5'd0;
      close_crossing <= 12'd0;
      close_length <= 5'd0;
    end else if (hand_take) begin
      close_valid <= 1'b1;
      close_slot <= hand_index;
      close_crossing <= first[hand_index];
      close_length <= length[hand_index];
    end else if (close_ready) begin
      close_valid <= 1'b0;
    end
  end

  // Per-slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= SLOT_FREE;
        first[s] <= 12'd0;
        length[s] <= 5'd0;
        hold_left[s] <= 8'd0;
        drain[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (look_valid && (look_slot == 5'(s))) begin
          drain[s] <= 3'd7;
        end else if (drain[s] != 3'd0) begin
          drain[s] <= drain[s] - 3'd1;
        end

        if (match_open && (free_index == 5'(s))) begin
          state[s] <= SLOT_OPEN;
          first[s] <= match_crossing_q;
          length[s] <= 5'd1;
          hold_left[s] <= hold_time;
        end else begin
          if (crossing_tick && (state[s] == SLOT_OPEN) && (hold_left[s] != 8'd0)) begin
            hold_left[s] <= hold_left[s] - 8'd1;
          end
          if (match_merge && (merge_index == 5'(s))) begin
            length[s] <= merged_length;
          end
          if (close_notify && (close_proposal_slot == 5'(s)) && (state[s] == SLOT_OPEN)) begin
            state[s] <= SLOT_CLOSING;
          end
          if (hand_take && (hand_index == 5'(s))) begin
            state[s] <= SLOT_HANDED;
          end
          if (free_valid && (free_slot == 5'(s)) && (state[s] == SLOT_HANDED)) begin
            state[s] <= SLOT_FREE;
          end
        end
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] != SLOT_FREE) begin
        busy = 1'b1;
      end
    end
  end

  // A slot leaves the table only after its last bitmap write
  handed_slot_drained: assert property (@(posedge clk) disable iff (!rst_n) hand_take |-> (drain[hand_index] == 3'd0));

  // Every closing slot waits in the close queue, so none is handed out of turn
  logic [5:0] closing_count;

  always_comb begin
    closing_count = 6'd0;
    for (int s = 0; s < SLOTS; s++) begin
      closing_count = closing_count + 6'(state[s] == SLOT_CLOSING);
    end
  end

  close_queue_holds_closing_slots: assert property (@(posedge clk) disable iff (!rst_n) order_count == closing_count);
  // A slot due to close is proposed within two matches, also while a header
  // waits for a free slot
  logic [3:0] close_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_wait <= 4'd0;
    end else if (close_wanted && !close_take) begin
      close_wait <= close_wait + 4'd1;
    end else begin
      close_wait <= 4'd0;
    end
  end

  close_not_starved: assert property (@(posedge clk) disable iff (!rst_n) close_wait < 4'd8);
  handed_slot_is_closing: assert property (@(posedge clk) disable iff (!rst_n) hand_take |-> (state[hand_index] == SLOT_CLOSING));

endmodule
