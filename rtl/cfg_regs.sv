// Configuration registers. SPI requests arrive as a toggle with held address
// and data; the toggle is synchronized on the always-on clock branch, the
// request is served in a few cycles and answered with a done toggle and held
// read data. Region entries pass through a staging register and go to the
// region lookup when their third word is written.
module cfg_regs #(
  parameter int LINKS = 48
) (
  input  logic          clk,
  input  logic          clk_always,
  input  logic          rst_n,

  input  logic          spi_request_toggle,
  input  logic          spi_write,
  input  logic [15:0]   spi_address,
  input  logic [15:0]   spi_write_data,
  output logic          spi_done_toggle,
  output logic [15:0]   spi_read_data,

  input  logic          fifo_dropped,
  input  logic          framing_error,

  output logic          soft_reset_obj,
  output logic          soft_reset_core,
  output logic          soft_reset_req,
  output logic          hard_reset_flag,

  output logic [3:0]    merge_window,
  output logic [7:0]    hold_time,
  output logic [3:0]    depth,
  output logic [59:0]   windows,
  output logic [639:0]  drain_times,
  output logic          crossing_tick,

  output logic          entry_request,
  output logic          entry_write,
  output logic          entry_bank,
  output logic [7:0]    entry_region,
  output logic [38:0]   entry_write_data,
  input  logic          entry_accept,
  input  logic          entry_read_valid,
  input  logic [38:0]   entry_read_data,

  input  logic          throttle,
  input  logic          clearing,
  input  logic          core_in_reset,
  input  logic          object_fifo_empty,
  input  logic          packet_fifo_empty,

  input  logic          object_dropped,
  input  logic          bad_header,
  input  logic [1:0]    ignored_count,
  input  logic          lookup,
  input  logic [1:0]    write_count,
  input  logic          packet_built,

  output logic          pending
);

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_EXECUTE,
    SERVE_WAIT,
    SERVE_DONE
  } serve_state_t;

  // Request toggle, synchronized on the always-on branch
  logic request_sync;
  logic request_seen;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk_always),
    .rst_n (rst_n),
    .d     (spi_request_toggle),
    .q     (request_sync)
  );

  // Request service
  serve_state_t serve_state;
  logic         request_write;
  logic [15:0]  request_address;
  logic [15:0]  request_data;
  logic [15:0]  read_value;

  logic address_region;
  logic address_drain;
  logic address_window;
  logic address_counter;
  logic address_perf;
  logic [1:0] region_word;

  assign address_region = (request_address[15:11] == 5'b01000);
  assign address_drain = (request_address[15:8] == 8'h01) && (32'(request_address[7:0]) < LINKS);
  assign address_window = (request_address[15:4] == 12'h001);
  assign address_counter = (request_address[15:2] == 14'h0008);
  assign address_perf = (request_address[15:4] == 12'h003);
  assign region_word = request_address[1:0];

  logic [15:0] staging_low;
  logic [15:0] staging_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      request_seen <= 1'b0;
      request_write <= 1'b0;
      request_address <= 16'd0;
      request_data <= 16'd0;
      spi_done_toggle <= 1'b0;
      spi_read_data <= 16'd0;
      entry_request <= 1'b0;
      entry_write <= 1'b0;
      entry_bank <= 1'b0;
      entry_region <= 8'd0;
      entry_write_data <= 39'd0;
      staging_low <= 16'd0;
      staging_high <= 16'd0;
    end else begin
      if (entry_accept) begin
        entry_request <= 1'b0;
      end

      case (serve_state)
        SERVE_IDLE: begin
          if (request_sync != request_seen) begin
            request_seen <= request_sync;
            request_write <= spi_write;
            request_address <= spi_address;
            request_data <= spi_write_data;
            serve_state <= SERVE_EXECUTE;
          end
        end
        SERVE_EXECUTE: begin
          if (request_write) begin
            if (address_region && (region_word == 2'd0)) begin
              staging_low <= request_data;
              serve_state <= SERVE_DONE;
            end else if (address_region && (region_word == 2'd1)) begin
              staging_high <= request_data;
              serve_state <= SERVE_DONE;
            end else if (address_region && (region_word == 2'd2)) begin
              // An earlier commit may still wait for the bank clear to finish
              if (!entry_request) begin
                entry_request <= 1'b1;
                entry_write <= 1'b1;
                entry_bank <= request_address[10];
                entry_region <= request_address[9:2];
                entry_write_data <= {request_data[15], request_data[5:0], staging_high, staging_low};
                serve_state <= SERVE_DONE;
              end
            end else begin
              serve_state <= SERVE_DONE;
            end
          end else if (address_region && (region_word != 2'd3)) begin
            if (!entry_request) begin
              entry_request <= 1'b1;
              entry_write <= 1'b0;
              entry_bank <= request_address[10];
              entry_region <= request_address[9:2];
              serve_state <= SERVE_WAIT;
            end
          end else begin
            spi_read_data <= read_value;
            serve_state <= SERVE_DONE;
          end
        end
        SERVE_WAIT: begin
          if (entry_read_valid) begin
            case (region_word)
              2'd0: spi_read_data <= entry_read_data[15:0];
              2'd1: spi_read_data <= entry_read_data[31:16];
              default: spi_read_data <= {entry_read_data[38], 9'd0, entry_read_data[37:32]};
            endcase
            serve_state <= SERVE_DONE;
          end
        end
        default: begin
          spi_done_toggle <= request_seen;
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  logic register_write;
  assign register_write = (serve_state == SERVE_EXECUTE) && request_write;

  // Control and configuration registers
  logic [2:0] control;
  logic [3:0] merge_window_q;
  logic [7:0] hold_time_q;
  logic [3:0] depth_q;
  logic [3:0] window_q [16];
  logic [9:0] drain_q [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 3'd0;
      hard_reset_flag <= 1'b1;
      merge_window_q <= 4'd0;
      hold_time_q <= 8'd16;
      depth_q <= 4'd8;
      for (int t = 0; t < 16; t++) begin
        window_q[t] <= 4'd0;
      end
      for (int l = 0; l < LINKS; l++) begin
        drain_q[l] <= 10'd0;
      end
    end else if (register_write) begin
      case (request_address)
        16'h0000: begin
          control <= request_data[2:0];
          if (request_data[1]) begin
            hard_reset_flag <= 1'b0;
          end
        end
        16'h0002: merge_window_q <= request_data[3:0];
        16'h0003: hold_time_q <= request_data[7:0];
        16'h0004: depth_q <= request_data[3:0];
        default: begin
        end
      endcase
      for (int t = 1; t < 16; t++) begin
        if (request_address == 16'h0010 + 16'(t)) begin
          window_q[t] <= request_data[3:0];
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        if (request_address == 16'h0100 + 16'(l)) begin
          drain_q[l] <= request_data[9:0];
        end
      end
    end
  end

  assign soft_reset_obj = control[0];
  assign soft_reset_core = control[1];
  assign soft_reset_req = control[2];
  assign merge_window = merge_window_q;
  assign hold_time = hold_time_q;

  // Zero in DEPTH and DRAIN reads back as written and acts as one
  assign depth = (depth_q == 4'd0) ? 4'd1 : depth_q;

  always_comb begin
    for (int t = 1; t < 16; t++) begin
      windows[4*(t-1) +: 4] = window_q[t];
    end
    for (int l = 0; l < 64; l++) begin
      drain_times[10*l +: 10] = 10'd1;
    end
    for (int l = 0; l < LINKS; l++) begin
      drain_times[10*l +: 10] = (drain_q[l] == 10'd0) ? 10'd1 : drain_q[l];
    end
  end

  // Crossing tick, one core cycle in three
  logic [1:0] tick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 2'd0;
    end else if (tick_count == 2'd2) begin
      tick_count <= 2'd0;
    end else begin
      tick_count <= tick_count + 2'd1;
    end
  end

  assign crossing_tick = (tick_count == 2'd2);

  // Error counters, saturating
  logic [15:0] dropped_words;
  logic [15:0] ignored_links;
  logic [15:0] bad_headers;
  logic [15:0] framing_errors;
  logic [16:0] dropped_sum;
  logic [16:0] ignored_sum;
  logic        counter_clear;

  assign counter_clear = register_write && address_counter;
  assign dropped_sum = {1'b0, dropped_words} + 17'(object_dropped) + 17'(fifo_dropped);
  assign ignored_sum = {1'b0, ignored_links} + 17'(ignored_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_words <= 16'd0;
      ignored_links <= 16'd0;
      bad_headers <= 16'd0;
      framing_errors <= 16'd0;
    end else begin
      if (counter_clear && (request_address[1:0] == 2'd0)) begin
        dropped_words <= 16'd0;
      end else if (dropped_sum[16]) begin
        dropped_words <= 16'hFFFF;
      end else begin
        dropped_words <= dropped_sum[15:0];
      end

      if (counter_clear && (request_address[1:0] == 2'd1)) begin
        ignored_links <= 16'd0;
      end else if (ignored_sum[16]) begin
        ignored_links <= 16'hFFFF;
      end else begin
        ignored_links <= ignored_sum[15:0];
      end

      if (counter_clear && (request_address[1:0] == 2'd2)) begin
        bad_headers <= 16'd0;
      end else if (bad_header && (bad_headers != 16'hFFFF)) begin
        bad_headers <= bad_headers + 16'd1;
      end

      if (counter_clear && (request_address[1:0] == 2'd3)) begin
        framing_errors <= 16'd0;
      end else if (framing_error && (framing_errors != 16'hFFFF)) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

  // Performance counters and their cycle stamps
  logic [31:0] cycle_count;
  logic [31:0] lookup_count;
  logic [31:0] lookup_first;
  logic [31:0] lookup_last;
  logic [31:0] update_count;
  logic [31:0] update_first;
  logic [31:0] update_last;
  logic [31:0] packet_count;
  logic        perf_clear;
  logic        updated;

  // Event inputs are registered first, which shifts every stamp by one cycle
  logic       lookup_q;
  logic [1:0] write_count_q;
  logic       packet_built_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      write_count_q <= 2'd0;
      packet_built_q <= 1'b0;
    end else begin
      lookup_q <= lookup;
      write_count_q <= write_count;
      packet_built_q <= packet_built;
    end
  end

  assign perf_clear = register_write && (request_address == 16'h0030);
  assign updated = (write_count_q != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      lookup_count <= 32'd0;
      lookup_first <= 32'd0;
      lookup_last <= 32'd0;
      update_count <= 32'd0;
      update_first <= 32'd0;
      update_last <= 32'd0;
      packet_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (perf_clear) begin
        lookup_count <= 32'd0;
        lookup_first <= 32'd0;
        lookup_last <= 32'd0;
        update_count <= 32'd0;
        update_first <= 32'd0;
        update_last <= 32'd0;
        packet_count <= 32'd0;
      end else begin
        if (lookup_q) begin
          lookup_count <= lookup_count + 32'd1;
          lookup_last <= cycle_count;
          if (lookup_count == 32'd0) begin
            lookup_first <= cycle_count;
          end
        end
        if (updated) begin
          update_count <= update_count + 32'(write_count_q);
          update_last <= cycle_count;
          if (update_count == 32'd0) begin
            update_first <= cycle_count;
          end
        end
        if (packet_built_q) begin
          packet_count <= packet_count + 32'd1;
        end
      end
    end
  end

  // Reading a low perf word keeps its high word for the following read
  logic [15:0] perf_high;
  logic [31:0] perf_value;

  always_comb begin
    case (request_address[3:1])
      3'd0: perf_value = lookup_count;
      3'd1: perf_value = lookup_first;
      3'd2: perf_value = lookup_last;
      3'd3: perf_value = update_count;
      3'd4: perf_value = update_first;
      3'd5: perf_value = update_last;
      3'd6: perf_value = packet_count;
      default: perf_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_high <= 16'd0;
    end else if ((serve_state == SERVE_EXECUTE) && !request_write && address_perf && !request_address[0]) begin
      perf_high <= perf_value[31:16];
    end
  end

  // Read data
  always_comb begin
    read_value = 16'd0;
    case (request_address)
      16'h0000: read_value = {13'd0, control};
      16'h0001: read_value = {11'd0, packet_fifo_empty, object_fifo_empty, core_in_reset, clearing, throttle};
      16'h0002: read_value = {12'd0, merge_window_q};
      16'h0003: read_value = {8'd0, hold_time_q};
      16'h0004: read_value = {12'd0, depth_q};
      16'h0005: read_value = 16'(LINKS);
      16'h0020: read_value = dropped_words;
      16'h0021: read_value = ignored_links;
      16'h0022: read_value = bad_headers;
      16'h0023: read_value = framing_errors;
      default: begin
      end
    endcase
    if (address_window && (request_address[3:0] != 4'd0)) begin
      read_value = {12'd0, window_q[request_address[3:0]]};
    end
    if (address_perf && (request_address[3:1] != 3'd7)) begin
      read_value = request_address[0] ? perf_high : perf_value[15:0];
    end
    if (address_drain) begin
      read_value = {6'd0, drain_q[request_address[5:0]]};
    end
  end

  assign pending = (request_sync != request_seen)
                || (serve_state != SERVE_IDLE)
                || entry_request;

endmodule
