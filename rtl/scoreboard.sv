// Scoreboard. It takes one closed slot at a time, scans its 64 bitmap rows
// into a pending-link vector without changing them, and then serves the
// pending links in round-robin order among those with credit: each row is
// read again and cleared, and its packet is queued and written into the packet
// FIFO. A link's credit returns one drain time after each of its packets has
// left the packet FIFO, which we learn from the FIFO's count of packets read
// and our own list of the links of the queued packets, kept in FIFO order.
module scoreboard #(
  parameter int LINKS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hard_reset_flag,
  input  logic [3:0]   depth,
  input  logic [639:0] drain_times,
  input  logic         crossing_tick,
  input  logic         clear_busy,

  input  logic         close_valid,
  input  logic [4:0]   close_slot,
  input  logic [11:0]  close_crossing,
  input  logic [4:0]   close_length,
  output logic         close_ready,
  output logic         free_valid,
  output logic [4:0]   free_slot,
  output logic         bubble_req,

  output logic [3:0]   bank_request_valid,
  output logic [3:0]   bank_request_clear,
  output logic [15:0]  bank_request_row,
  output logic [4:0]   bank_request_slot,
  input  logic [3:0]   bank_request_accept,
  input  logic [3:0]   bank_return_valid,
  input  logic [3:0]   bank_return_clear,
  input  logic [15:0]  bank_return_row,
  input  logic [127:0] bank_return_data,

  output logic         wr_valid,
  output logic [15:0]  wr_data,
  output logic         wr_last,
  input  logic         wr_space,
  input  logic         wr_abort,
  input  logic         wr_ready,
  input  logic [7:0]   packets_left,

  output logic         packet_built,
  output logic         credit_low,
  output logic         throttle_core,
  output logic         scoreboard_busy
);

  // CRC taps
  // With a zero start value the CRC is linear in its data, so each CRC bit is
  // the parity of a fixed set of data bits. Writing it that way gives a
  // balanced XOR tree rather than a 56-step chain.
  function automatic logic [55:0] crc_taps(input logic [2:0] crc_bit);
    logic [7:0] crc;
    logic [55:0] taps;
    for (int d = 0; d < 56; d++) begin
      crc = 8'd0;
      for (int i = 55; i >= 0; i--) begin
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ (i == d)) ? 8'h07 : 8'h00);
      end
      taps[d] = crc[crc_bit];
    end
    return taps;
  endfunction

  // Configuration, taken into local flops
  // Depth and the reset kind fan out to every link, and both are static while
  // they matter, so a cycle of delay costs nothing.
  logic [3:0] depth_limit;
  logic       hard_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_limit <= 4'd1;
      hard_reset_seen <= 1'b1;
    end else begin
      depth_limit <= (depth == 4'd0) ? 4'd1 : depth;
      hard_reset_seen <= hard_reset_flag;
    end
  end

  // Start of credits after reset
  // Credits are kept as the number in use. After a core soft reset every
  // link starts with all of them in use and owed, so they refill by drain time.
  // The start is made in the second cycle, once both flops above hold live values.
  logic [1:0] initialize;
  logic       owe_all;

  assign owe_all = initialize == 2'b01 && !hard_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialize <= 2'b11;
    end else begin
      initialize <= {1'b0, initialize[1]};
    end
  end

  // Slot being retired
  logic        slot_active;
  logic [4:0]  slot;
  logic [11:0] slot_crossing;
  logic [4:0]  slot_length;
  logic        slot_done;
  logic        close_take;

  assign close_ready = !slot_active && !clear_busy && initialize == 2'b00;
  assign close_take = close_valid && close_ready;
  assign free_slot = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot <= 5'd0;
      slot_crossing <= 12'd0;
      slot_length <= 5'd0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= slot_done;
      if (close_take) begin
        slot_active <= 1'b1;
        slot <= close_slot;
        slot_crossing <= close_crossing;
        slot_length <= close_length;
      end else if (slot_done) begin
        slot_active <= 1'b0;
      end
    end
  end

  // Row scan
  logic [3:0]  scan_request;
  logic [3:0]  scan_accept;
  logic [15:0] scan_row;
  logic [3:0]  scan_issued;
  logic [3:0]  scan_returned;
  logic [3:0]  return_nonzero;

  for (genvar b = 0; b < 4; b++) begin : scan_bank
    assign scan_request[b] = slot_active && !scan_issued[b];
    assign return_nonzero[b] = bank_return_data[32*b +: 32] != 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scan_row[4*b +: 4] <= 4'd0;
        scan_issued[b] <= 1'b0;
        scan_returned[b] <= 1'b0;
      end else if (close_take) begin
        scan_row[4*b +: 4] <= 4'd0;
        scan_issued[b] <= 1'b0;
        scan_returned[b] <= 1'b0;
      end else begin
        if (scan_accept[b]) begin
          scan_row[4*b +: 4] <= scan_row[4*b +: 4] + 4'd1;
          if (scan_row[4*b +: 4] == 4'd15) begin
            scan_issued[b] <= 1'b1;
          end
        end
        if (bank_return_valid[b] && !bank_return_clear[b] && bank_return_row[4*b +: 4] == 4'd15) begin
          scan_returned[b] <= 1'b1;
        end
      end
    end
  end

  // Per-link state
  logic [63:0] pending;
  logic [63:0] eligible;
  logic [63:0] out_of_credit;
  logic [63:0] credit_in_use;

  // Arbiter, stage one: first link in each group of eight
  logic [63:0] priority_mask;
  logic [7:0]  group_masked_any;
  logic [7:0]  group_any;
  logic [23:0] group_masked_index;
  logic [23:0] group_index;
  logic [7:0]  next_group_masked_any;
  logic [7:0]  next_group_any;
  logic [23:0] next_group_masked_index;
  logic [23:0] next_group_index;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      next_group_masked_any[g] = 1'b0;
      next_group_any[g] = 1'b0;
      next_group_masked_index[3*g +: 3] = 3'd0;
      next_group_index[3*g +: 3] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (eligible[8*g + i] && priority_mask[8*g + i]) begin
          next_group_masked_any[g] = 1'b1;
          next_group_masked_index[3*g +: 3] = 3'(i);
        end
        if (eligible[8*g + i]) begin
          next_group_any[g] = 1'b1;
          next_group_index[3*g +: 3] = 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_masked_any <= 8'd0;
      group_any <= 8'd0;
      group_masked_index <= 24'd0;
      group_index <= 24'd0;
    end else begin
      group_masked_any <= next_group_masked_any;
      group_any <= next_group_any;
      group_masked_index <= next_group_masked_index;
      group_index <= next_group_index;
    end
  end

  // Arbiter, stage two: first group, above the last winner if possible
  logic       winner_valid;
  logic [5:0] winner;
  logic       next_winner_valid;
  logic [5:0] next_winner;

  always_comb begin
    next_winner_valid = 1'b0;
    next_winner = 6'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        next_winner_valid = 1'b1;
        next_winner = {3'(g), group_index[3*g +: 3]};
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_masked_any[g]) begin
        next_winner = {3'(g), group_masked_index[3*g +: 3]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner <= 6'd0;
    end else begin
      winner_valid <= next_winner_valid;
      winner <= next_winner;
    end
  end

  // Take: read the winner's row again and clear it
  // The winner is two cycles old, so after a commit it is not used until the
  // arbiter has seen the pending bit and credit that the commit changed.
  logic       take_request;
  logic       take_accept;
  logic       take_in_flight;
  logic [5:0] take_link;
  logic [1:0] arbiter_wait;
  logic [2:0] buffer_count;
  logic       take_return;
  logic [3:0] take_bank;

  assign take_request = slot_active && winner_valid && arbiter_wait == 2'd0 && !take_in_flight && buffer_count + 3'(staged_valid) != 3'd4;
  assign take_accept = take_request && bank_request_accept[winner[1:0]];
  assign take_return = (bank_return_valid & bank_return_clear) != 4'd0;

  for (genvar b = 0; b < 4; b++) begin : request_bank
    assign take_bank[b] = take_request && winner[1:0] == 2'(b);
    assign bank_request_valid[b] = take_bank[b] || scan_request[b];
    assign bank_request_clear[b] = take_bank[b];
    assign bank_request_row[4*b +: 4] = take_bank[b] ? winner[5:2] : scan_row[4*b +: 4];
    assign scan_accept[b] = bank_request_accept[b] && !take_bank[b];
  end

  assign bank_request_slot = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_in_flight <= 1'b0;
      take_link <= 6'd0;
      arbiter_wait <= 2'd0;
      priority_mask <= {64{1'b1}};
    end else begin
      if (take_accept) begin
        take_in_flight <= 1'b1;
        take_link <= winner;
        arbiter_wait <= 2'd2;
        for (int l = 0; l < 64; l++) begin
          priority_mask[l] <= l > int'(winner);
        end
      end else begin
        if (take_return) begin
          take_in_flight <= 1'b0;
        end
        if (arbiter_wait != 2'd0) begin
          arbiter_wait <= arbiter_wait - 2'd1;
        end
      end
    end
  end

  assign slot_done = slot_active && scan_returned == 4'hf && pending == 64'd0 && !take_in_flight;

  // Bubble request
  logic       blocked;
  logic [4:0] blocked_cycles;

  assign blocked = take_request ? !take_accept : (scan_request != 4'd0 && scan_accept == 4'd0);
  assign bubble_req = blocked_cycles[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_cycles <= 5'd0;
    end else if (!blocked) begin
      blocked_cycles <= 5'd0;
    end else if (!blocked_cycles[4]) begin
      blocked_cycles <= blocked_cycles + 5'd1;
    end
  end

  // Packet queue
  // A returned row is first staged with its header, and its CRC is formed on
  // the way into the queue one cycle later.
  logic        staged_valid;
  logic [55:0] staged_packet;
  logic [7:0]  staged_crc;
  logic [31:0] take_mask;
  logic [63:0] buffer [4];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic        buffer_pop;

  assign take_mask = bank_return_data[32*take_link[1:0] +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= take_return;
    end
  end

  always_ff @(posedge clk) begin
    if (take_return) begin
      staged_packet <= {take_link, 1'b0, slot_length, slot_crossing, take_mask};
    end
  end

  for (genvar c = 0; c < 8; c++) begin : crc_bit
    assign staged_crc[c] = ^(staged_packet & crc_taps(3'(c)));
  end

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      buffer[buffer_write] <= {staged_packet, staged_crc};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (staged_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(staged_valid) - 3'(buffer_pop);
    end
  end

  // Packet FIFO writer
  // A packet starts only from an idle cycle, so wr_space is always read with
  // every earlier word already counted by the FIFO.
  logic [1:0]  word_index;
  logic [63:0] head_packet;
  logic        send_start;
  logic        send_abort;
  logic        publish;
  logic        return_valid;
  logic [5:0]  return_link;

  assign head_packet = buffer[buffer_read];
  assign send_start = !wr_valid && buffer_count != 3'd0 && wr_space && wr_ready && !wr_abort;
  assign send_abort = wr_valid && (wr_abort || !wr_ready);
  assign publish = wr_valid && wr_last && !send_abort;
  assign buffer_pop = send_abort || publish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      word_index <= 2'd0;
      packet_built <= 1'b0;
      return_valid <= 1'b0;
      return_link <= 6'd0;
    end else begin
      packet_built <= publish;
      return_valid <= send_abort;
      return_link <= head_packet[63:58];
      if (send_start) begin
        wr_valid <= 1'b1;
        word_index <= 2'd0;
      end else if (send_abort || publish) begin
        wr_valid <= 1'b0;
        wr_last <= 1'b0;
      end else if (wr_valid) begin
        word_index <= word_index + 2'd1;
        wr_last <= word_index == 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      wr_data <= head_packet[63:48];
    end else if (wr_valid) begin
      case (word_index)
        2'd0: wr_data <= head_packet[47:32];
        2'd1: wr_data <= head_packet[31:16];
        default: wr_data <= head_packet[15:0];
      endcase
    end
  end

  // Links of queued packets, in FIFO order
  // After a FIFO reset the queued packets are gone: each listed one then
  // gives its credit back at once, and counting of packets read starts again.
  logic [5:0] list_link [128];
  logic [6:0] list_write;
  logic [6:0] list_read;
  logic [7:0] list_count;
  logic [7:0] list_stale;
  logic [7:0] left_seen;
  logic       pop_flush;
  logic       pop_leave;
  logic       list_pop;
  logic [7:0] next_list_count;
  logic       event_valid;
  logic       event_flush;
  logic [5:0] event_link;

  assign pop_flush = list_stale != 8'd0;
  assign pop_leave = !pop_flush && wr_ready && left_seen != packets_left && list_count != 8'd0;
  assign list_pop = pop_flush || pop_leave;
  assign next_list_count = list_count + 8'(publish) - 8'(list_pop);

  always_ff @(posedge clk) begin
    if (publish) begin
      list_link[list_write] <= head_packet[63:58];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_write <= 7'd0;
      list_read <= 7'd0;
      list_count <= 8'd0;
      list_stale <= 8'd0;
      left_seen <= 8'd0;
      event_valid <= 1'b0;
      event_flush <= 1'b0;
      event_link <= 6'd0;
    end else begin
      if (publish) begin
        list_write <= list_write + 7'd1;
      end
      if (list_pop) begin
        list_read <= list_read + 7'd1;
      end
      list_count <= next_list_count;
      if (!wr_ready) begin
        list_stale <= next_list_count;
        left_seen <= packets_left;
      end else begin
        if (pop_flush) begin
          list_stale <= list_stale - 8'd1;
        end
        if (pop_leave) begin
          left_seen <= left_seen + 8'd1;
        end
      end
      event_valid <= list_pop;
      event_flush <= pop_flush;
      event_link <= list_link[list_read];
    end
  end

  // Credit and drain per link
  // The crossing tick is taken into a local flop first, because it fans out
  // to every link's timer.
  logic tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= crossing_tick;
    end
  end

  for (genvar l = 0; l < 64; l++) begin : link
    if (l < LINKS) begin : served
      logic       waiting;
      logic [3:0] used;
      logic [3:0] owed;
      logic [3:0] used_kept;
      logic [9:0] drain_timer;
      logic [9:0] drain_limit;
      logic       commit;
      logic       expire;
      logic       leave;
      logic       give_back;

      assign drain_limit = (drain_times[10*l +: 10] == 10'd0) ? 10'd1 : drain_times[10*l +: 10];
      assign commit = take_accept && winner == 6'(l);
      assign leave = event_valid && !event_flush && event_link == 6'(l);
      assign give_back = (event_valid && event_flush && event_link == 6'(l)) || (return_valid && return_link == 6'(l));

      // A commit arrives late in the cycle, so it only picks the last step.
      assign used_kept = used - 4'(expire) - 4'(give_back);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          used <= 4'd0;
          owed <= 4'd0;
          drain_timer <= 10'd0;
          expire <= 1'b0;
          waiting <= 1'b0;
        end else begin
          if (owe_all) begin
            used <= depth_limit;
            owed <= depth_limit;
          end else begin
            used <= commit ? used_kept + 4'd1 : used_kept;
            owed <= owed + 4'(leave) - 4'(expire);
          end

          // The expiry is applied a cycle after the timer runs out, so the
          // next drain waits for it before it starts. The returns owed after
          // a core soft reset run from the end of the bank clear, so no timer
          // starts while it runs.
          expire <= tick && drain_timer == 10'd1;
          if (drain_timer == 10'd0) begin
            if (owed != 4'd0 && !expire && !clear_busy) begin
              drain_timer <= drain_limit;
            end
          end else if (tick) begin
            drain_timer <= drain_timer - 10'd1;
          end

          if (commit) begin
            waiting <= 1'b0;
          end else if (bank_return_valid[l % 4] && !bank_return_clear[l % 4] && bank_return_row[4*(l % 4) +: 4] == 4'(l / 4) && return_nonzero[l % 4]) begin
            waiting <= 1'b1;
          end
        end
      end

      assign pending[l] = waiting;
      assign eligible[l] = waiting && used < depth_limit;
      assign out_of_credit[l] = used >= depth_limit;
      assign credit_in_use[l] = used != 4'd0;

      owed_within_used: assert property (
        @(posedge clk) disable iff (!rst_n)
        owed <= used
      );

      no_drain_while_clearing: assert property (
        @(posedge clk) disable iff (!rst_n)
        clear_busy |-> drain_timer == 10'd0
      );

    end else begin : unused
      assign pending[l] = 1'b0;
      assign eligible[l] = 1'b0;
      assign out_of_credit[l] = 1'b0;
      assign credit_in_use[l] = 1'b0;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      throttle_core <= 1'b1;
      credit_low <= 1'b0;
    end else begin
      throttle_core <= clear_busy || initialize != 2'b00 || out_of_credit != 64'd0;
      credit_low <= credit_in_use != 64'd0;
    end
  end

  assign scoreboard_busy = slot_active || take_in_flight || staged_valid || buffer_count != 3'd0 || wr_valid;

  // Checks
  take_returns_only_when_expected: assert property (
    @(posedge clk) disable iff (!rst_n)
    take_return |-> take_in_flight
  );

  list_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    list_count <= 8'd128
  );

  packet_queue_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    buffer_count <= 3'd4
  );

endmodule
