// Packet FIFO from the core clock to req_clk, 512 words in a two-port SRAM.
// The write pointer is published to the read side only after the fourth word
// of a packet, so a reset of either side drops whole packets. The read side
// returns a Gray count of packets read, which the core uses for its drain
// timing. A reset of either side resets the whole FIFO through a request and
// acknowledge handshake, and neither side moves a word until it completes.
module pkt_fifo (
  input  logic        wr_clk,
  input  logic        wr_clk_free,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  input  logic        wr_last,
  output logic        wr_space,
  output logic        wr_ready,
  output logic        wr_abort,
  output logic [7:0]  packets_left,
  output logic        empty_core,
  output logic        busy_core,
  input  logic        rd_clk,
  input  logic        rd_clk_free,
  input  logic        rd_rst_n,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [15:0] rd_data,
  output logic        rd_first,
  output logic        empty_req,
  output logic        busy_req
);

  localparam int ADDRESS_BITS = 9;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int PACKET_BITS = POINTER_BITS - 2;

  function automatic logic [POINTER_BITS-1:0] word_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PACKET_BITS-1:0] packet_gray(input logic [PACKET_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] word_from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [PACKET_BITS-1:0] packet_from_gray(input logic [PACKET_BITS-1:0] gray);
    logic [PACKET_BITS-1:0] value;
    value[PACKET_BITS-1] = gray[PACKET_BITS-1];
    for (int i = PACKET_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Write side handshake
  logic wr_request;
  logic wr_request_seen;
  logic wr_ack_seen;
  logic rd_request;
  logic rd_request_seen;
  logic wr_active_free;

  sync_2ff u_sync_rd_request (
    .clk   (wr_clk_free),
    .rst_n (wr_rst_n),
    .d     (rd_request),
    .q     (rd_request_seen)
  );

  sync_2ff u_sync_wr_ack (
    .clk   (wr_clk_free),
    .rst_n (wr_rst_n),
    .d     (wr_request_seen),
    .q     (wr_ack_seen)
  );

  always_ff @(posedge wr_clk_free or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
      wr_active_free <= 1'b0;
    end else begin
      if (wr_ack_seen) begin
        wr_request <= 1'b0;
      end
      wr_active_free <= !wr_request && !wr_ack_seen && !rd_request_seen;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= wr_active_free;
    end
  end

  // Write pointer and packet publish
  logic [POINTER_BITS-1:0] wr_count;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic [POINTER_BITS-1:0] words_used;
  logic [PACKET_BITS-1:0]  published;
  logic [PACKET_BITS-1:0]  published_gray;
  logic [PACKET_BITS-1:0]  packets_read_gray;
  logic [PACKET_BITS-1:0]  packets_read_seen;
  logic                    partial;
  logic                    accept;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_rd_gray (
    .clk   (wr_clk_free),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  sync_2ff #(.WIDTH(PACKET_BITS)) u_sync_packets_read (
    .clk   (wr_clk_free),
    .rst_n (wr_rst_n),
    .d     (packets_read_gray),
    .q     (packets_read_seen)
  );

  assign accept = wr_valid && wr_ready;
  assign words_used = wr_count - word_from_gray(rd_gray_seen);
  assign wr_space = wr_ready && (words_used <= POINTER_BITS'(508));
  assign wr_abort = !wr_ready && partial;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_count <= '0;
      published <= '0;
      published_gray <= '0;
      partial <= 1'b0;
    end else if (!wr_ready) begin
      wr_count <= '0;
      published <= '0;
      published_gray <= '0;
      partial <= 1'b0;
    end else if (accept) begin
      wr_count <= wr_count + 1'b1;
      partial <= !wr_last;
      if (wr_last) begin
        published <= published + 1'b1;
        published_gray <= packet_gray(published + 1'b1);
      end
    end
  end

  assign packets_left = packet_from_gray(packets_read_seen);
  assign empty_core = (published == packets_left) && !partial;
  assign busy_core = !wr_active_free || !wr_ready;

  // Memory
  logic                    issue;
  logic [POINTER_BITS-1:0] rd_count;
  logic [15:0]             memory_data;

  sram_2p_512x16 u_memory (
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
  logic [PACKET_BITS-1:0] published_seen;
  logic [POINTER_BITS-1:0] published_words;
  logic                   read_pending;
  logic                   data_at_pins;
  logic [15:0]            pin_data;
  logic [1:0]             buffer_count;
  logic [1:0]             buffer_head;
  logic [1:0]             buffer_tail;
  logic [2:0][15:0]       buffer;
  logic [1:0]             in_use;
  logic                   buffer_room;
  logic                   consume;
  logic [1:0]             word_index;
  logic [PACKET_BITS-1:0] packets_read;

  sync_2ff #(.WIDTH(PACKET_BITS)) u_sync_published (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (published_gray),
    .q     (published_seen)
  );

  assign published_words = {packet_from_gray(published_seen), 2'b00};

  // Reads in flight and buffered words never exceed the three buffer
  // entries, so a word at the SRAM pins always finds room.
  assign consume = rd_valid && rd_ready;
  assign in_use = buffer_count + {1'b0, read_pending} + {1'b0, data_at_pins};
  assign buffer_room = (in_use != 2'd3) || consume;
  assign issue = rd_active && (rd_count != published_words) && buffer_room;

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
        rd_gray <= word_gray(rd_count + 1'b1);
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
  assign rd_first = word_index == 2'd0;

  // Packets read
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      word_index <= 2'd0;
      packets_read <= '0;
      packets_read_gray <= '0;
    end else if (!rd_active) begin
      word_index <= 2'd0;
      packets_read <= '0;
      packets_read_gray <= '0;
    end else if (consume) begin
      word_index <= word_index + 1'b1;
      if (word_index == 2'd3) begin
        packets_read <= packets_read + 1'b1;
        packets_read_gray <= packet_gray(packets_read + 1'b1);
      end
    end
  end

  // Idle gate terms
  assign empty_req = (rd_count == published_words) && !read_pending && !data_at_pins && !rd_valid;
  assign busy_req = !rd_active_free || !rd_active;

endmodule
