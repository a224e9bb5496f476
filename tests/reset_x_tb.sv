// Four-state check that no control output or clock control net is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real REQ_PERIOD = 12.475;
  localparam real OBJ_PERIOD = 24.95;
  localparam real SCLK_PERIOD = 100.0;
  localparam int MESSAGE_LIMIT = 20;

  // Pads
  logic core_clk = 1'b0;
  logic req_clk = 1'b0;
  logic obj_clk = 1'b0;
  logic sclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = 6'd0;
  logic obj_valid = 1'b0;
  logic [15:0] obj_data = 16'd0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire req_clk_out;
  wire req_valid;
  wire req_throttle;
  wire [15:0] req_data;
  wire [5:0] scan_out;

  padma_rrc dut (
    .obj_clk      (obj_clk),
    .obj_valid    (obj_valid),
    .obj_data     (obj_data),
    .req_clk_out  (req_clk_out),
    .req_valid    (req_valid),
    .req_throttle (req_throttle),
    .req_data     (req_data),
    .sclk         (sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .core_clk     (core_clk),
    .req_clk      (req_clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // rst_n falls just after time zero, so that every asynchronous reset sees
  // its edge
  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  // Clocks
  initial begin
    #1.37;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.93;
    forever #(REQ_PERIOD / 2.0) req_clk = ~req_clk;
  end

  initial begin
    #5.11;
    forever #(OBJ_PERIOD / 2.0) obj_clk = ~obj_clk;
  end

  // Watched nets: chip control outputs first, then the clock control and
  // idle-gate terms inside the core
  localparam int WATCHED = 54;

  wire [WATCHED-1:0] watched = {
    req_valid,
    req_throttle,
    req_clk_out,
    spi_miso,
    scan_out,
    dut.u_core.core_clk_occ,
    dut.u_core.core_clk_gated,
    dut.u_core.req_clk_occ,
    dut.u_core.req_clk_gated,
    dut.u_core.obj_clk_mux,
    dut.u_core.core_wake,
    dut.u_core.req_wake,
    dut.u_core.u_occ_core.state,
    dut.u_core.u_occ_core.func_select,
    dut.u_core.u_occ_req.state,
    dut.u_core.u_occ_req.func_select,
    dut.u_core.rst_n_obj,
    dut.u_core.rst_n_core,
    dut.u_core.rst_n_cfg,
    dut.u_core.rst_n_req,
    dut.u_core.soft_reset_obj,
    dut.u_core.soft_reset_core,
    dut.u_core.soft_reset_req,
    dut.u_core.object_empty,
    dut.u_core.object_fifo_busy,
    dut.u_core.expander_busy,
    dut.u_core.slots_busy,
    dut.u_core.access_busy,
    dut.u_core.init_busy,
    dut.u_core.clear_busy,
    dut.u_core.config_pending,
    dut.u_core.packet_empty,
    dut.u_core.packet_fifo_busy,
    dut.u_core.credit_low,
    dut.u_core.scoreboard_busy,
    dut.u_core.throttle_core,
    dut.u_core.packet_empty_req,
    dut.u_core.packet_busy_req,
    dut.u_core.sending,
    dut.u_core.object_rd_valid,
    dut.u_core.packet_wr_valid,
    dut.u_core.packet_wr_ready,
    dut.u_core.packet_rd_valid,
    dut.u_core.upd0_valid,
    dut.u_core.upd1_valid,
    dut.u_core.close_valid,
    dut.u_core.free_valid
  };

  string watched_names [WATCHED] = '{
    "req_valid", "req_throttle", "req_clk_out", "spi_miso",
    "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]",
    "core_clk_occ", "core_clk_gated", "req_clk_occ", "req_clk_gated", "obj_clk_mux",
    "core_wake", "req_wake",
    "u_occ_core.state[1]", "u_occ_core.state[0]", "u_occ_core.func_select",
    "u_occ_req.state[1]", "u_occ_req.state[0]", "u_occ_req.func_select",
    "rst_n_obj", "rst_n_core", "rst_n_cfg", "rst_n_req",
    "soft_reset_obj", "soft_reset_core", "soft_reset_req",
    "object_empty", "object_fifo_busy", "expander_busy", "slots_busy", "access_busy",
    "init_busy", "clear_busy", "config_pending", "packet_empty", "packet_fifo_busy",
    "credit_low", "scoreboard_busy", "throttle_core", "packet_empty_req", "packet_busy_req",
    "sending", "object_rd_valid", "packet_wr_valid", "packet_wr_ready", "packet_rd_valid",
    "upd0_valid", "upd1_valid", "close_valid", "free_valid"
  };

  // An unknown that outlasts its time step is counted once per net
  bit checking = 1'b0;
  bit reported [WATCHED];
  int unknown_nets = 0;

  always @(watched) begin
    if (checking && $isunknown(watched)) begin
      #0.001;
      for (int index = 0; index < WATCHED; index++) begin
        if (checking && $isunknown(watched[WATCHED - 1 - index]) && !reported[index]) begin
          reported[index] = 1'b1;
          unknown_nets++;
          if (unknown_nets <= MESSAGE_LIMIT)
            $error("%s unknown at %0.3f ns (rst_n %b)", watched_names[index], $realtime, rst_n);
        end
      end
    end
  end

  // SPI, mode 0
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [15:0] data, output logic [15:0] read_value);
    logic [47:0] frame;
    int bits;
    frame = command[7] ? {command, address, 24'd0} : {command, address, data, 8'd0};
    bits = command[7] ? 48 : 40;
    read_value = 16'd0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < bits; index++) begin
      spi_mosi = frame[47 - index];
      #(SCLK_PERIOD / 2.0 - 1.0);
      if (index >= 32)
        read_value = {read_value[14:0], spi_miso};
      #1.0;
      sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCLK_PERIOD);
  endtask

  // Object bus, DDR, each half launched 3 ns after its edge
  task automatic send_word(input logic [31:0] word);
    @(posedge obj_clk);
    #3.0;
    obj_valid = 1'b1;
    obj_data = word[31:16];
    @(negedge obj_clk);
    #3.0;
    obj_data = word[15:0];
    @(posedge obj_clk);
    #3.0;
    obj_valid = 1'b0;
    obj_data = 16'd0;
  endtask

  logic [15:0] links;

  initial begin
    logic [15:0] value;

    // Reset with the clocks running, then release
    #100.0;
    checking = 1'b1;
    #200.0;
    rst_n = 1'b1;

    // Registers, first frame 1 us after the release
    #1000.0;
    spi_frame(8'h80, 16'h0001, 16'h0000, value);
    spi_frame(8'h80, 16'h0005, 16'h0000, value);
    links = value;
    spi_frame(8'h00, 16'h0011, 16'h0005, value);

    // One event after the bank clear: a header and a type-1 object on
    // regions that hold no link
    #5000.0;
    send_word(32'h0000_0064);
    send_word(32'h1358_5000);

    // The slot closes after HOLD_TIME crossings and the gates close again
    #8000.0;
    spi_frame(8'h80, 16'h0001, 16'h0000, value);
    #2000.0;

    checking = 1'b0;

    // A chip that never left reset shows no unknowns either
    if (links < 16'd48 || links > 16'd64)
      $error("LINKS_CFG reads %h, so the core did not come out of reset", links);

    if (unknown_nets == 0 && links >= 16'd48 && links <= 16'd64)
      $display("RESET-X PASS: %0d nets known from 100 ns after rst_n fell", WATCHED);
    else
      $display("RESET-X FAIL: %0d nets unknown", unknown_nets);
    $finish;
  end

endmodule
