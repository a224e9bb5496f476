// Cone expander. Words come from the object FIFO into a one-word prefetch
// register, so that an event header is matched to its slot while the
// previous object still walks. Each object's window is walked one region per
// cycle (eta outer, phi inner with wrap), skipping regions already in the
// event's seen map, and a walk bubble follows every bank-pair region and
// every granted scoreboard request.
module cone_expander (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_valid,
  input  logic [31:0]  rd_data,
  output logic         rd_ready,

  input  logic [59:0]  windows,

  input  logic         clear_busy,
  input  logic         init_busy,
  input  logic         walk_hold,
  input  logic         bubble_request,
  input  logic [255:0] pair_map,

  output logic         match_request,
  output logic [11:0]  match_crossing,
  input  logic         match_done,
  input  logic [4:0]   match_slot,
  input  logic         close_proposal,
  input  logic [4:0]   close_proposal_slot,
  input  logic         close_notify,

  output logic         walk_busy,
  output logic [4:0]   walk_slot,

  output logic         look_valid,
  output logic [7:0]   look_region,
  output logic [4:0]   look_slot,

  output logic         bad_header,
  output logic         object_dropped,
  output logic         busy
);

  localparam logic [11:0] CROSSINGS = 12'd3564;

  // Prefetch register
  logic        word_valid;
  logic [31:0] word;
  logic        discard;

  // Events: the one being walked and the one behind the latest header
  logic        current_valid;
  logic [11:0] current_crossing;
  logic        current_slot_valid;
  logic [4:0]  current_slot;
  logic        next_valid;
  logic [11:0] next_crossing;
  logic        next_fresh;
  logic        next_slot_valid;
  logic [4:0]  next_slot;

  // Walk position
  logic        position_valid;
  logic [3:0]  position_eta;
  logic [3:0]  position_phi;
  logic [3:0]  eta_last;
  logic [3:0]  phi_first;
  logic [2:0]  phi_step;
  logic [2:0]  phi_last;
  logic [4:0]  position_slot;

  // Stalls
  logic        pair_bubble;
  logic        scoreboard_bubble;
  logic [1:0]  bubble_gap;

  // Seen maps
  logic [255:0] seen_map_0;
  logic [255:0] seen_map_1;
  logic         active_map;

  // Word decode
  logic        word_is_header;
  logic        header_good;
  logic        object_waiting;

  assign word_is_header = (word[31:28] == 4'd0);
  assign header_good = (word[11:0] < CROSSINGS);
  assign object_waiting = word_valid && !word_is_header && !discard;

  // Slot of the event that the waiting object belongs to, taking a match
  // result in the cycle it arrives
  logic        match_waiting;
  logic        match_for_next;
  logic [11:0] match_crossing_q;
  logic        next_match_now;
  logic        current_match_now;
  logic [4:0]  next_slot_now;
  logic [4:0]  current_slot_now;
  logic        current_usable;
  logic        next_usable;
  logic        event_usable;
  logic [4:0]  event_slot;

  assign next_match_now = match_done && match_for_next;
  assign current_match_now = match_done && !match_for_next;
  assign next_slot_now = next_match_now ? match_slot : next_slot;
  assign current_slot_now = current_match_now ? match_slot : current_slot;
  assign current_usable = current_valid && ((current_slot_valid && !(close_proposal && (close_proposal_slot == current_slot))) || current_match_now);
  assign next_usable = (next_slot_valid && !(close_proposal && (close_proposal_slot == next_slot))) || next_match_now;
  assign event_usable = next_valid ? next_usable : current_usable;
  assign event_slot = next_valid ? next_slot_now : current_slot_now;

  // Walk control
  logic stall;
  logic position_last;
  logic step;
  logic position_free;
  logic load;

  assign stall = walk_hold || pair_bubble || scoreboard_bubble;
  assign position_last = (position_eta == eta_last) && (phi_step == phi_last);
  assign step = position_valid && !stall;
  assign position_free = !position_valid || (step && position_last);
  assign load = position_free && object_waiting && event_usable;

  assign walk_busy = position_valid;
  assign walk_slot = position_slot;

  // Window of the waiting object
  logic [3:0] object_type;
  logic [3:0] object_eta;
  logic [3:0] object_phi;
  logic [3:0] window;
  logic [1:0] eta_half;
  logic [1:0] phi_half;
  logic [4:0] eta_top;
  logic [3:0] eta_start;
  logic [3:0] eta_end;

  assign object_type = word[31:28];
  assign object_eta = word[27:24];
  assign object_phi = word[19:16];

  always_comb begin
    window = 4'd0;
    for (int t = 1; t < 16; t++) begin
      if (object_type == 4'(t)) begin
        window = windows[4*(t-1) +: 4];
      end
    end
  end

  assign eta_half = window[1:0];
  assign phi_half = window[3:2];
  assign eta_top = {1'b0, object_eta} + {3'd0, eta_half};
  assign eta_start = (object_eta > {2'd0, eta_half}) ? (object_eta - {2'd0, eta_half}) : 4'd0;
  assign eta_end = eta_top[4] ? 4'd15 : eta_top[3:0];

  // Prefetch and header handling
  logic header_retire;
  logic header_drop;
  logic object_discard;
  logic word_leaves;

  assign header_retire = word_valid && word_is_header && header_good && (!next_valid || !(match_waiting && match_for_next));
  assign header_drop = word_valid && word_is_header && !header_good;
  assign object_discard = word_valid && !word_is_header && discard;
  assign word_leaves = load || header_retire || header_drop || object_discard;
  assign rd_ready = !clear_busy && !init_busy && (!word_valid || word_leaves);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= 32'd0;
      discard <= 1'b1;
      bad_header <= 1'b0;
      object_dropped <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        word_valid <= 1'b1;
        word <= rd_data;
      end else if (word_leaves) begin
        word_valid <= 1'b0;
      end

      if (header_retire) begin
        discard <= 1'b0;
      end else if (header_drop) begin
        discard <= 1'b1;
      end

      bad_header <= header_drop;
      object_dropped <= object_discard;
    end
  end

  // Slot match requests: eager for a new header, which goes to the slot
  // table in the cycle it leaves the prefetch register, and lazy after a close
  logic        match_start_header;
  logic        match_start_next;
  logic        match_start_current;
  logic        match_start;
  logic [11:0] match_start_crossing;

  assign match_start_header = header_retire && !match_waiting;
  assign match_start_next = !match_waiting && !header_retire && next_valid && !next_slot_valid && (next_fresh || object_waiting);
  assign match_start_current = !match_waiting && !next_valid && current_valid && !current_slot_valid && object_waiting;
  assign match_start = match_start_header || match_start_next || match_start_current;

  always_comb begin
    match_start_crossing = current_crossing;
    if (match_start_header) begin
      match_start_crossing = word[11:0];
    end else if (match_start_next) begin
      match_start_crossing = next_crossing;
    end
  end

  assign match_request = match_waiting || match_start;
  assign match_crossing = match_waiting ? match_crossing_q : match_start_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_waiting <= 1'b0;
      match_crossing_q <= 12'd0;
      match_for_next <= 1'b0;
    end else if (match_waiting) begin
      if (match_done) begin
        match_waiting <= 1'b0;
      end
    end else if (match_start) begin
      match_waiting <= 1'b1;
      match_crossing_q <= match_start_crossing;
      match_for_next <= match_start_header || match_start_next;
    end
  end

  // Event registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_crossing <= 12'd0;
      current_slot_valid <= 1'b0;
      current_slot <= 5'd0;
      next_valid <= 1'b0;
      next_crossing <= 12'd0;
      next_fresh <= 1'b0;
      next_slot_valid <= 1'b0;
      next_slot <= 5'd0;
    end else begin
      if (close_notify && (close_proposal_slot == current_slot)) begin
        current_slot_valid <= 1'b0;
      end
      if (close_notify && (close_proposal_slot == next_slot)) begin
        next_slot_valid <= 1'b0;
      end

      if (next_match_now) begin
        next_slot_valid <= 1'b1;
        next_slot <= match_slot;
        next_fresh <= 1'b0;
      end
      if (current_match_now) begin
        current_slot_valid <= 1'b1;
        current_slot <= match_slot;
      end

      if (load && next_valid) begin
        current_valid <= 1'b1;
        current_crossing <= next_crossing;
        current_slot_valid <= 1'b1;
        current_slot <= next_slot_now;
        next_valid <= 1'b0;
      end

      if (header_retire) begin
        next_valid <= 1'b1;
        next_crossing <= word[11:0];
        next_fresh <= 1'b1;
        next_slot_valid <= 1'b0;
      end
    end
  end

  // Walk position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_eta <= 4'd0;
      position_phi <= 4'd0;
      eta_last <= 4'd0;
      phi_first <= 4'd0;
      phi_step <= 3'd0;
      phi_last <= 3'd0;
      position_slot <= 5'd0;
    end else if (load) begin
      position_valid <= 1'b1;
      position_eta <= eta_start;
      position_phi <= object_phi - {2'd0, phi_half};
      eta_last <= eta_end;
      phi_first <= object_phi - {2'd0, phi_half};
      phi_step <= 3'd0;
      phi_last <= {phi_half, 1'b0};
      position_slot <= event_slot;
    end else if (step) begin
      if (position_last) begin
        position_valid <= 1'b0;
      end else if (phi_step == phi_last) begin
        phi_step <= 3'd0;
        position_phi <= phi_first;
        position_eta <= position_eta + 4'd1;
      end else begin
        phi_step <= phi_step + 3'd1;
        position_phi <= position_phi + 4'd1;
      end
    end
  end

  // Seen and pair lookups
  logic [7:0] region;
  logic       seen;
  logic       issue;

  assign region = {position_eta, position_phi};
  assign seen = active_map ? seen_map_1[region] : seen_map_0[region];
  assign issue = step && !seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_region <= 8'd0;
      look_slot <= 5'd0;
      pair_bubble <= 1'b0;
    end else begin
      look_valid <= issue;
      look_region <= region;
      look_slot <= position_slot;
      pair_bubble <= issue && pair_map[region];
    end
  end

  // A new event walks on the other map, and the old one is cleared at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_map_0 <= 256'd0;
      seen_map_1 <= 256'd0;
      active_map <= 1'b0;
    end else begin
      if (issue) begin
        if (active_map) begin
          seen_map_1[region] <= 1'b1;
        end else begin
          seen_map_0[region] <= 1'b1;
        end
      end
      if (load && next_valid) begin
        active_map <= !active_map;
        if (active_map) begin
          seen_map_1 <= 256'd0;
        end else begin
          seen_map_0 <= 256'd0;
        end
      end
    end
  end

  // Scoreboard bubbles, at most one in four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoreboard_bubble <= 1'b0;
      bubble_gap <= 2'd0;
    end else begin
      scoreboard_bubble <= bubble_request && (bubble_gap == 2'd0);
      if (bubble_request && (bubble_gap == 2'd0)) begin
        bubble_gap <= 2'd3;
      end else if (bubble_gap != 2'd0) begin
        bubble_gap <= bubble_gap - 2'd1;
      end
    end
  end

  assign busy = word_valid || position_valid || look_valid || match_waiting || (next_valid && next_fresh && !next_slot_valid);

  pair_followed_by_bubble: assert property (@(posedge clk) disable iff (!rst_n) pair_bubble |-> !issue);

endmodule
