// Release 2.1 scoreboard beside the gated one, from the same random stimulus
module scoreboard_compare_tb;

  localparam int LINKS = 64;

  logic clk = 1'b0;
  always #4 clk = !clk;

  // Stimulus
  logic         rst_n;
  logic         test_enable;
  logic         hard_reset_flag;
  logic [3:0]   depth;
  logic [639:0] drain_times;
  logic         crossing_tick;
  logic         clear_busy;
  logic         no_free_slot;
  logic         close_valid;
  logic [4:0]   close_slot;
  logic [11:0]  close_crossing;
  logic [4:0]   close_length;
  logic [3:0]   bank_request_accept;
  logic [3:0]   bank_return_valid;
  logic [3:0]   bank_return_clear;
  logic [15:0]  bank_return_row;
  logic [127:0] bank_return_data;
  logic         wr_space;
  logic         wr_abort;
  logic         wr_ready;
  logic [7:0]   packets_left;

  // Outputs of both sides, packed in one order
  localparam int OUT_BITS = 1 + 1 + 5 + 1 + 4 + 4 + 16 + 5 + 1 + 16 + 1 + 1 + 1 + 1 + 1;

  logic [OUT_BITS-1:0] reference_out;
  logic [OUT_BITS-1:0] gated_out;

  `define SCOREBOARD_PORTS(prefix) \
    .clk (clk), .rst_n (rst_n), .hard_reset_flag (hard_reset_flag), .depth (depth), \
    .drain_times (drain_times), .crossing_tick (crossing_tick), .clear_busy (clear_busy), \
    .no_free_slot (no_free_slot), .close_valid (close_valid), .close_slot (close_slot), \
    .close_crossing (close_crossing), .close_length (close_length), \
    .close_ready (prefix``_close_ready), .free_valid (prefix``_free_valid), \
    .free_slot (prefix``_free_slot), .bubble_req (prefix``_bubble_req), \
    .bank_request_valid (prefix``_request_valid), .bank_request_clear (prefix``_request_clear), \
    .bank_request_row (prefix``_request_row), .bank_request_slot (prefix``_request_slot), \
    .bank_request_accept (bank_request_accept), .bank_return_valid (bank_return_valid), \
    .bank_return_clear (bank_return_clear), .bank_return_row (bank_return_row), \
    .bank_return_data (bank_return_data), .wr_valid (prefix``_wr_valid), \
    .wr_data (prefix``_wr_data), .wr_last (prefix``_wr_last), .wr_space (wr_space), \
    .wr_abort (wr_abort), .wr_ready (wr_ready), .packets_left (packets_left), \
    .packet_built (prefix``_packet_built), .credit_low (prefix``_credit_low), \
    .throttle_core (prefix``_throttle_core), .scoreboard_busy (prefix``_busy)

  `define SCOREBOARD_OUTPUTS(prefix) \
    logic prefix``_close_ready, prefix``_free_valid, prefix``_bubble_req; \
    logic [4:0] prefix``_free_slot, prefix``_request_slot; \
    logic [3:0] prefix``_request_valid, prefix``_request_clear; \
    logic [15:0] prefix``_request_row, prefix``_wr_data; \
    logic prefix``_wr_valid, prefix``_wr_last, prefix``_packet_built; \
    logic prefix``_credit_low, prefix``_throttle_core, prefix``_busy; \
    assign prefix``_out = {prefix``_close_ready, prefix``_free_valid, prefix``_free_slot, \
      prefix``_bubble_req, prefix``_request_valid, prefix``_request_clear, prefix``_request_row, \
      prefix``_request_slot, prefix``_wr_valid, prefix``_wr_data, prefix``_wr_last, \
      prefix``_packet_built, prefix``_credit_low, prefix``_throttle_core, prefix``_busy};

  `SCOREBOARD_OUTPUTS(reference)
  `SCOREBOARD_OUTPUTS(gated)

  scoreboard_release21 #(.LINKS(LINKS)) u_reference (`SCOREBOARD_PORTS(reference));

  scoreboard #(.LINKS(LINKS)) u_gated (.test_enable (test_enable), `SCOREBOARD_PORTS(gated));

  // Internal state
  // A difference here shows a dropped load a few cycles before it reaches
  // an output, which makes a failure easier to trace.
  logic [LINKS-1:0] link_differs;
  logic [LINKS-1:0] link_expires;

  for (genvar l = 0; l < LINKS; l++) begin : link_state
    assign link_differs[l] =
      u_reference.link[l].served.used != u_gated.link[l].served.used
      || u_reference.link[l].served.owed != u_gated.link[l].served.owed
      || u_reference.link[l].served.drain_timer != u_gated.link[l].served.drain_timer
      || u_reference.link[l].served.expire != u_gated.link[l].served.expire
      || u_reference.link[l].served.waiting != u_gated.link[l].served.waiting;
    assign link_expires[l] = u_reference.link[l].served.expire;
  end

  logic [127:0] list_differs;
  logic [3:0]   buffer_differs;

  for (genvar i = 0; i < 128; i++) begin : list_state
    assign list_differs[i] = u_reference.list_link[i] != u_gated.list_link[i];
  end

  for (genvar e = 0; e < 4; e++) begin : buffer_state
    assign buffer_differs[e] = u_reference.buffer[e] != u_gated.buffer[e];
  end

  // Bitmap engine stand-in
  // A request is accepted only while it is asserted, as in the bitmap
  // engine, and its row returns two cycles later.
  logic [3:0]  stage_valid;
  logic [3:0]  stage_clear;
  logic [15:0] stage_row;

  // Packet FIFO stand-in
  logic [7:0]  published;
  int          ready_low;

  // Run
  int unsigned cycles;
  int unsigned cycle;
  int unsigned reset_left;
  int unsigned clear_left;
  int unsigned mismatches;
  int unsigned packets;
  int unsigned commits;
  int unsigned expiries;

  function automatic logic chance(int unsigned one_in);
    return ($urandom % one_in) == 0;
  endfunction

  task automatic new_configuration();
    depth = 4'($urandom);
    for (int l = 0; l < LINKS; l++) begin
      drain_times[10*l +: 10] = chance(8) ? 10'($urandom) : 10'($urandom % 24);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;

    rst_n = 1'b0;
    test_enable = 1'b0;
    hard_reset_flag = 1'b0;
    new_configuration();
    crossing_tick = 1'b0;
    clear_busy = 1'b1;
    no_free_slot = 1'b0;
    close_valid = 1'b0;
    close_slot = '0;
    close_crossing = '0;
    close_length = '0;
    bank_request_accept = '0;
    bank_return_valid = '0;
    bank_return_clear = '0;
    bank_return_row = '0;
    bank_return_data = '0;
    wr_space = 1'b1;
    wr_abort = 1'b0;
    wr_ready = 1'b1;
    packets_left = '0;
    stage_valid = '0;
    stage_clear = '0;
    stage_row = '0;
    published = '0;
    ready_low = 0;
    reset_left = 3;
    clear_left = 40;
    mismatches = 0;
    packets = 0;
    commits = 0;
    expiries = 0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Reset and bank clear
      if (reset_left != 0) begin
        reset_left--;
        rst_n = reset_left == 0 ? 1'b1 : 1'b0;
      end else if (chance(30000)) begin
        rst_n = 1'b0;
        reset_left = 2 + $urandom % 3;
        hard_reset_flag = chance(3);
        clear_left = 20 + $urandom % 60;
        new_configuration();
      end
      if (!rst_n) begin
        clear_busy = 1'b1;
      end else if (clear_left != 0) begin
        clear_left--;
        clear_busy = clear_left != 0;
      end

      // Configuration changes and scan mode
      if (chance(5000)) depth = 4'($urandom);
      if (chance(500)) begin
        int l;
        l = $urandom % LINKS;
        drain_times[10*l +: 10] = 10'($urandom % 24);
      end
      test_enable = chance(200);

      // Slot table
      if (!close_valid || reference_close_ready) begin
        close_valid = chance(6);
        close_slot = 5'($urandom);
        close_crossing = 12'($urandom);
        close_length = 5'($urandom);
      end
      crossing_tick = chance(3);
      no_free_slot = chance(10);

      // Bitmap engine: return the rows accepted two cycles ago
      bank_return_valid = stage_valid;
      bank_return_clear = stage_clear;
      bank_return_row = stage_row;
      for (int b = 0; b < 4; b++) begin
        bank_return_data[32*b +: 32] = chance(3) ? 32'($urandom) : 32'd0;
      end
      for (int b = 0; b < 4; b++) begin
        bank_request_accept[b] = reference_request_valid[b] && !clear_busy && !chance(4);
        stage_valid[b] = bank_request_accept[b];
        stage_clear[b] = reference_request_clear[b];
        stage_row[4*b +: 4] = reference_request_row[4*b +: 4];
      end

      // Packet FIFO: packets leave at random, and the FIFO resets now and then
      if (reference_packet_built) published++;
      if (ready_low != 0) begin
        ready_low--;
        wr_ready = ready_low == 0;
        if (ready_low == 0) packets_left = published;
      end else if (chance(3000)) begin
        ready_low = 2 + $urandom % 8;
        wr_ready = 1'b0;
      end
      wr_abort = !wr_ready && chance(2);
      wr_space = !chance(8);
      if (wr_ready && packets_left != published && chance(5)) packets_left++;

      // Compare once the new inputs have settled
      #1;
      if (reference_out !== gated_out || link_differs != '0 || list_differs != '0 || buffer_differs != '0) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("cycle %0d: outputs %h against %h, links %h, list %h, buffer %h",
                   cycle, reference_out, gated_out, link_differs, list_differs, buffer_differs);
        end
      end
      packets += 32'(reference_packet_built);
      commits += 32'(u_reference.take_accept);
      expiries += 32'($countones(link_expires));
    end

    $display("cycles %0d, packets %0d, commits %0d, expiries %0d, mismatches %0d",
             cycles, packets, commits, expiries, mismatches);
    if (mismatches == 0 && packets != 0 && commits != 0 && expiries != 0) begin
      $display("SCOREBOARD-COMPARE PASS");
    end else begin
      $display("SCOREBOARD-COMPARE FAIL");
    end
    $finish;
  end

endmodule
