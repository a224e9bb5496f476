// Object FIFO from obj_clk to the core clock, 256 words in a two-port SRAM.
// Gray pointers cross through two-flop synchronizers on the core's
// always-on branch, so a word arriving while the core clock is gated still
// shows as not empty. The read side prefetches into a three-word buffer and
// offers a show-ahead stream. After an overflow or a reset the write side
// discards words until the next event header, which it writes.
// A reset of either side resets the whole FIFO through a request and
// acknowledge handshake, and neither side moves a word until it completes.
module obj_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        framing_error,
  output logic        dropped_pulse,
  input  logic        rd_clk,
  input  logic        rd_clk_free,
  input  logic        rd_rst_n,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        empty_core,
  output logic        busy_core,
  output logic        dropped_core,
  output logic        framing_core
);

  localparam int ADDRESS_BITS = 8;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] event_gray_next(input logic [2:0] count);
    logic [2:0] next;
    next = count + 1'b1;
    return next ^ (next >> 1);
  endfunction

  function automatic logic [2:0] count_from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // Write side handshake
  logic wr_request;
  logic wr_ack_seen;
  logic rd_request_seen;
  logic wr_active;
  logic rd_request;
  logic wr_request_seen;

  sync_2ff u_sync_rd_request (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_request),
    .q     (rd_request_seen)
  );

  sync_2ff u_sync_wr_ack (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_request_seen),
    .q     (wr_ack_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
      wr_active <= 1'b0;
    end else begin
      if (wr_ack_seen) begin
        wr_request <= 1'b0;
      end
      wr_active <= !wr_request && !wr_ack_seen && !rd_request_seen;
    end
  end

  // Write pointer and discard
  logic [POINTER_BITS-1:0] wr_count;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic                    full;
  logic                    header;
  logic                    discard;
  logic                    accept;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign full = wr_gray == {~rd_gray_seen[POINTER_BITS-1:POINTER_BITS-2], rd_gray_seen[POINTER_BITS-3:0]};
  assign header = wr_data[31:28] == 4'd0;
  assign accept = wr_valid && wr_active && !full && (!discard || header);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_count <= '0;
      wr_gray <= '0;
      discard <= 1'b1;
      dropped_pulse <= 1'b0;
    end else begin
      if (!wr_active) begin
        wr_count <= '0;
        wr_gray <= '0;
        discard <= 1'b1;
      end else if (accept) begin
        wr_count <= wr_count + 1'b1;
        wr_gray <= to_gray(wr_count + 1'b1);
        if (header) begin
          discard <= 1'b0;
        end
      end else if (wr_valid && full) begin
        discard <= 1'b1;
      end
      dropped_pulse <= wr_valid && !accept;
    end
  end

  // Event counts for the core
  // Events met while the reset handshake runs wait in a local count and are
  // published one per cycle from the cycle after the write side is active,
  // when the read side no longer holds its count, so none is lost.
  logic [1:0]       wr_events;
  logic             publish;
  logic [1:0][15:0] held_events;
  logic [1:0][2:0]  event_count;
  logic [1:0][2:0]  event_gray;

  assign wr_events = {framing_error, wr_valid && !accept};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      publish <= 1'b0;
      held_events <= '0;
      event_count <= '0;
      event_gray <= '0;
    end else begin
      publish <= wr_active;
      for (int i = 0; i < 2; i++) begin
        if (publish && (wr_events[i] || held_events[i] != '0)) begin
          event_count[i] <= event_count[i] + 1'b1;
          event_gray[i] <= event_gray_next(event_count[i]);
        end
        if (!publish) begin
          if (wr_events[i] && held_events[i] != '1) begin
            held_events[i] <= held_events[i] + 1'b1;
          end
        end else if (!wr_events[i] && held_events[i] != '0) begin
          held_events[i] <= held_events[i] - 1'b1;
        end
      end
    end
  end

  // Memory
  logic                    issue;
  logic [POINTER_BITS-1:0] rd_count;
  logic [31:0]             memory_data;

  sram_2p_256x32 u_memory (
    .a_clk     (wr_clk),
    .a_write   (accept),
    .a_address (wr_count[ADDRESS_BITS-1:0]),
    .a_data    (wr_data),
    .b_clk     (rd_clk),
    .b_read    (issue),
    .b_address (rd_count[ADDRESS_BITS-1:0]),
    .b_data    (memory_data)
  );

  // Read side handshake
  logic rd_ack_seen;
  logic rd_active_free;
  logic rd_active;

  sync_2ff u_sync_wr_request (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (wr_request),
    .q     (wr_request_seen)
  );

  sync_2ff u_sync_rd_ack (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (rd_request_seen),
    .q     (rd_ack_seen)
  );

  always_ff @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request <= 1'b1;
      rd_active_free <= 1'b0;
    end else begin
      if (rd_ack_seen) begin
        rd_request <= 1'b0;
      end
      rd_active_free <= !rd_request && !rd_ack_seen && !wr_request_seen;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_active <= 1'b0;
    end else begin
      rd_active <= rd_active_free;
    end
  end

  // Read pointer and prefetch
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic                    read_pending;
  logic                    data_at_pins;
  logic [31:0]             pin_data;
  logic [1:0]              buffer_count;
  logic [1:0]              buffer_head;
  logic [1:0]              buffer_tail;
  logic [2:0][31:0]        buffer;
  logic                    consume;
  logic                    buffer_room;
  logic [1:0]              in_use;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_wr_gray (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  // Reads in flight and buffered words never exceed the three buffer
  // entries, so a word at the SRAM pins always finds room.
  assign consume = rd_valid && rd_ready;
  assign in_use = buffer_count + {1'b0, read_pending} + {1'b0, data_at_pins};
  assign buffer_room = (in_use != 2'd3) || consume;
  assign issue = rd_active && (rd_gray != wr_gray_seen) && buffer_room;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
      rd_gray <= '0;
      read_pending <= 1'b0;
      data_at_pins <= 1'b0;
    end else if (!rd_active) begin
      rd_count <= '0;
      rd_gray <= '0;
      read_pending <= 1'b0;
      data_at_pins <= 1'b0;
    end else begin
      if (issue) begin
        rd_count <= rd_count + 1'b1;
        rd_gray <= to_gray(rd_count + 1'b1);
      end
      read_pending <= issue;
      data_at_pins <= read_pending;
    end
  end

  // SRAM output registered at its pins
  always_ff @(posedge rd_clk) begin
    pin_data <= memory_data;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      buffer_count <= 2'd0;
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
    end else if (!rd_active) begin
      buffer_count <= 2'd0;
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
    end else begin
      if (data_at_pins) begin
        buffer_tail <= (buffer_tail == 2'd2) ? 2'd0 : buffer_tail + 1'b1;
      end
      if (consume) begin
        buffer_head <= (buffer_head == 2'd2) ? 2'd0 : buffer_head + 1'b1;
      end
      buffer_count <= buffer_count + {1'b0, data_at_pins} - {1'b0, consume};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (data_at_pins) begin
      buffer[buffer_tail] <= pin_data;
    end
  end

  assign rd_valid = buffer_count != 2'd0;
  assign rd_data = buffer[buffer_head];

  // Event pulses in the core domain
  // The counts pass a third stage so that a count cleared by a write-side
  // reset is never seen before that reset's request, which holds them.
  logic [1:0][2:0] event_gray_seen;
  logic [1:0][2:0] event_count_free;
  logic [1:0][2:0] event_count_taken;
  logic [1:0]      event_waiting;
  logic            event_hold;

  sync_2ff #(.WIDTH(6)) u_sync_event_gray (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (event_gray),
    .q     (event_gray_seen)
  );

  always_ff @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      event_count_free <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        event_count_free[i] <= count_from_gray(event_gray_seen[i]);
      end
    end
  end

  assign event_hold = !rd_active_free || wr_request_seen;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      event_count_taken <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (event_hold) begin
          event_count_taken[i] <= event_count_free[i];
        end else if (event_waiting[i]) begin
          event_count_taken[i] <= event_count_taken[i] + 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_event
    assign event_waiting[i] = event_count_free[i] != event_count_taken[i];
  end

  assign dropped_core = event_waiting[0] && !event_hold;
  assign framing_core = event_waiting[1] && !event_hold;

  // Idle gate terms
  assign empty_core = (rd_gray == wr_gray_seen) && !read_pending && !data_at_pins && !rd_valid;
  assign busy_core = !rd_active_free || !rd_active || (|event_waiting);

endmodule
