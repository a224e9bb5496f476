// SPI slave, mode 0, for register access.
// A frame is a command byte (bit 7 set for a read), a 16-bit address, then
// 16-bit data words for a write, or eight dummy bits and 16-bit data words
// for a read, with the address incremented per word. Each access crosses to
// the core as a request toggle with held address and data; a read is fetched
// one word ahead and its data is loaded once the done toggle has returned.
// spi_cs_n high resets only the frame logic; the toggles and held words
// take rst_n alone, and no release waits for an sclk edge.
module spi_slave (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  input  logic        rst_n,
  output logic        miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        done_toggle,
  input  logic [15:0] rdata
);

  typedef enum logic [2:0] {
    COMMAND = 3'd0,
    ADDRESS = 3'd1,
    DUMMY   = 3'd2,
    DATA    = 3'd3,
    IGNORE  = 3'd4
  } phase_t;

  logic        frame_rst_n;
  logic        hold_rst_n;
  phase_t      phase;
  logic [3:0]  bit_index;
  logic [14:0] shift_in;
  logic [15:0] sample;
  logic        field_end;
  logic        is_read;
  logic [15:0] address;
  logic [14:0] read_shift;
  logic        miso_flop;
  logic        done_seen;
  logic        read_ready;
  logic [15:0] read_word;
  logic        load;
  logic        read_request;
  logic        write_request;

  assign frame_rst_n = rst_n && !cs_n;

  // The toggles and held words take rst_n through a local net. sclk does not
  // run during reset, so these flops reset only on the falling rst_n, and a
  // simulator that starts rst_n low at time zero shows that edge only here.
  assign hold_rst_n = rst_n;

  assign sample = {shift_in, mosi};
  assign field_end = (phase == COMMAND || phase == DUMMY) ? bit_index == 4'd7 : bit_index == 4'd15;

  // Frame decode
  assign load = field_end && is_read && (phase == DUMMY || phase == DATA);
  assign read_request = field_end && is_read && (phase == ADDRESS || phase == DUMMY || phase == DATA);
  assign write_request = field_end && !is_read && phase == DATA;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= COMMAND;
      bit_index <= 4'd0;
      shift_in <= 15'd0;
      is_read <= 1'b0;
      address <= 16'd0;
    end else begin
      shift_in <= sample[14:0];
      bit_index <= field_end ? 4'd0 : bit_index + 1'b1;
      if (field_end) begin
        case (phase)
          COMMAND: begin
            is_read <= sample[7];
            phase <= (sample[6:0] == 7'd0) ? ADDRESS : IGNORE;
          end
          ADDRESS: begin
            address <= is_read ? sample + 1'b1 : sample;
            phase <= is_read ? DUMMY : DATA;
          end
          DUMMY: begin
            address <= address + 1'b1;
            phase <= DATA;
          end
          DATA: begin
            address <= address + 1'b1;
          end
          default: begin
            phase <= IGNORE;
          end
        endcase
      end
    end
  end

  // Read data out
  // MISO changes on the rising edge after the master's sampling edge, which
  // leaves a whole sclk period for the output path.
  sync_2ff u_sync_done (
    .clk   (sclk),
    .rst_n (hold_rst_n),
    .d     (done_toggle),
    .q     (done_seen)
  );

  assign read_ready = done_seen == req_toggle;
  assign read_word = read_ready ? rdata : 16'd0;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_shift <= 15'd0;
      miso_flop <= 1'b0;
    end else if (load) begin
      read_shift <= read_word[14:0];
      miso_flop <= read_word[15];
    end else if (phase == DATA && is_read) begin
      read_shift <= {read_shift[13:0], 1'b0};
      miso_flop <= read_shift[14];
    end else begin
      miso_flop <= 1'b0;
    end
  end

  assign miso = miso_flop;

  // Requests to the core
  always_ff @(posedge sclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 16'd0;
      req_wdata <= 16'd0;
    end else if (read_request) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b0;
      req_addr <= (phase == ADDRESS) ? sample : address;
    end else if (write_request) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b1;
      req_addr <= address;
      req_wdata <= sample;
    end
  end

endmodule
