// Request bus transmitter and throttle output.
// Words leave one per req_clk cycle with req_valid high for the four words of
// each packet, and packets may follow back to back. A word count aligns the
// stream to packet starts: it restarts whenever the FIFO offers no word, a
// stray word at a packet start is dropped, and a packet start met inside a
// packet waits one cycle, so that req_valid falls between the two.
module req_transmitter (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        rd_valid,
  input  logic [15:0] rd_data,
  input  logic        rd_first,
  output logic        rd_ready,
  input  logic        throttle_core,
  output logic        req_valid_q,
  output logic [15:0] req_data_q,
  output logic        req_throttle_q,
  output logic        sending
);

  logic [1:0]  word_count;
  logic        in_packet;
  logic        send;
  logic        valid_flop;
  logic [15:0] data_flop;
  logic        throttle_seen;
  logic        throttle_flop;

  // Packet alignment
  assign in_packet = word_count != 2'd0;
  assign send = rd_valid && (in_packet ? !rd_first : rd_first);
  assign rd_ready = !(in_packet && rd_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      valid_flop <= 1'b0;
      data_flop <= 16'd0;
    end else begin
      if (send) begin
        word_count <= word_count + 1'b1;
      end else begin
        word_count <= 2'd0;
      end
      valid_flop <= send;
      if (send) begin
        data_flop <= rd_data;
      end else begin
        data_flop <= 16'd0;
      end
    end
  end

  assign sending = valid_flop;

  // Throttle on the always-on branch
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_throttle (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (throttle_core),
    .q     (throttle_seen)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      throttle_flop <= 1'b1;
    end else begin
      throttle_flop <= throttle_seen;
    end
  end

  // Output hold delay
  delay_line #(.WIDTH(18)) u_delay (
    .data_in  ({valid_flop, data_flop, throttle_flop}),
    .data_out ({req_valid_q, req_data_q, req_throttle_q})
  );

endmodule
