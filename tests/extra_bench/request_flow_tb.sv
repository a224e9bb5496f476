// Packet FIFO backlog, throttle after rst_n and ignored links, at the pins
`timescale 1ns/1ps

module request_flow_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real REQ_PERIOD = 12.475;
  localparam real OBJ_PERIOD = 24.95;
  localparam real SCLK_PERIOD = 100.0;
  localparam real CROSSING = 24.95;
  localparam real WATCHDOG_NS = 3.0e6;

  // Register addresses
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] MERGE_WINDOW = 16'h0002;
  localparam logic [15:0] DEPTH = 16'h0004;
  localparam logic [15:0] LINKS_CFG = 16'h0005;
  localparam logic [15:0] WINDOW = 16'h0010;
  localparam logic [15:0] DROPPED_WORDS = 16'h0020;
  localparam logic [15:0] IGNORED_LINK = 16'h0021;
  localparam logic [15:0] PERF = 16'h0030;
  localparam logic [15:0] PACKET_COUNT = 16'h003C;
  localparam logic [15:0] DRAIN = 16'h0100;
  localparam logic [15:0] REGION = 16'h4000;
  localparam logic [15:0] BANK_B = 16'h0400;

  // STATUS when idle: both FIFOs empty, no throttle, no clear, no reset
  localparam logic [15:0] STATUS_IDLE = 16'h0018;

  // Workload
  localparam int EVENTS = 60;
  localparam int EVENT_SPACING = 50;
  localparam int FIRST_CROSSING = 100;
  localparam int PROBE_CROSSING = 3300;
  localparam int HOLD = 40;
  localparam int DEPTH_VALUE = 6;
  localparam int DRAIN_MAX = 4;
  localparam int STOPPED_EVENTS = 4;
  localparam int CENTRE_ETA = 8;
  localparam int CENTRE_PHI = 8;
  localparam int HALF_WIDTH = 3;
  localparam int WIDTH = 2 * HALF_WIDTH + 1;
  localparam int INNER_KIND = 2;
  localparam int INNER_HALF_WIDTH = 2;

  // The packet FIFO is one 512 x 16 macro, four words a packet
  localparam int FIFO_PACKETS = 128;

  // Throttle timing. After rst_n the OCC starts about three core cycles
  // after the release and the domain reset two edges later, then the clear
  // runs 512 cycles, and the pin follows the core within 4 req_clk plus 8
  // core cycles. One more req_clk cycle covers the receiver's sample.
  localparam int RELEASE_CYCLES = 5;
  localparam int CLEAR_CYCLES = 512;
  localparam real FOLLOW_NS = 4 * REQ_PERIOD + 8 * CORE_PERIOD;
  localparam real SAMPLE_NS = REQ_PERIOD;

  // A credit returns at most DRAIN + 2 crossings after its packet's last word
  localparam real CREDIT_BACK_NS = (DRAIN_MAX + 2) * CROSSING + FOLLOW_NS + SAMPLE_NS;

  // The bus sends one packet per four req_clk cycles while packets wait, so a
  // gap this long with packets still owed is a stall
  localparam real STALL_NS = 40000.0;
  localparam real THROTTLE_WAIT_NS = 60000.0;

  // Pads
  logic core_clk = 1'b0;
  logic req_clk = 1'b0;
  logic obj_clk = 1'b0;
  logic sclk = 1'b0;
  logic rst_n = 1'b1;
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
    .core_clk(core_clk),
    .req_clk(req_clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out),
    .obj_clk(obj_clk),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .req_clk_out(req_clk_out),
    .req_valid(req_valid),
    .req_throttle(req_throttle),
    .req_data(req_data),
    .sclk(sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t ps] ERROR %s", $time, message);
  endfunction

  // Clocks
  real core_period = CORE_PERIOD;
  bit req_run = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period) && (core_period < 1.0))
      core_period = CORE_PERIOD;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // req_clk stops low and restarts on its own half-period grid
  initial begin
    forever begin
      #(REQ_PERIOD / 2.0);
      if (req_run || req_clk)
        req_clk = ~req_clk;
    end
  end

  initial begin
    #1.3;
    forever #(OBJ_PERIOD / 2.0) obj_clk = ~obj_clk;
  end

  int unsigned obj_cycle = 0;

  always @(posedge obj_clk)
    obj_cycle++;

  // SPI master, mode 0
  task automatic spi_shift(input logic [15:0] value, input int bits, output logic [15:0] sampled);
    sampled = 16'd0;
    for (int index = bits - 1; index >= 0; index--) begin
      spi_mosi = value[index];
      #(SCLK_PERIOD / 2.0 - 1.0);
      sampled[index] = spi_miso;
      #1.0;
      sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b0;
    end
    spi_mosi = 1'b0;
  endtask

  task automatic spi_write_burst(input logic [15:0] address, input logic [15:0] values[$]);
    logic [15:0] unused;
    spi_cs_n = 1'b0;
    spi_shift(16'h0000, 8, unused);
    spi_shift(address, 16, unused);
    foreach (values[index])
      spi_shift(values[index], 16, unused);
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [15:0] value);
    logic [15:0] values[$];
    values.push_back(value);
    spi_write_burst(address, values);
  endtask

  task automatic spi_read_burst(input logic [15:0] address, input int count, output logic [15:0] values[$]);
    logic [15:0] value;
    values.delete();
    spi_cs_n = 1'b0;
    spi_shift(16'h0080, 8, value);
    spi_shift(address, 16, value);
    spi_shift(16'h0000, 8, value);
    for (int index = 0; index < count; index++) begin
      spi_shift(16'h0000, 16, value);
      values.push_back(value);
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] value);
    logic [15:0] values[$];
    spi_read_burst(address, 1, values);
    value = values[0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_packet_count(output int count);
    logic [15:0] values[$];
    spi_read_burst(PACKET_COUNT, 2, values);
    count = int'({values[1], values[0]});
  endtask

  // CRC-8, polynomial 0x07, start 0xFF, over 56 bits most significant first
  function automatic logic [7:0] crc8(logic [55:0] bits);
    logic [7:0] crc = 8'hFF;
    for (int index = 55; index >= 0; index--) begin
      if (crc[7] ^ bits[index])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // Expected packets, keyed by crossing and link
  logic [31:0] expected_mask[int];
  int received[int];
  int packets_expected = 0;
  int packets_received = 0;
  realtime last_packet_time = 0;

  function automatic int packet_key(int crossing, int link);
    return crossing * 64 + link;
  endfunction

  function automatic void expect_packet(int crossing, int link, logic [31:0] mask);
    expected_mask[packet_key(crossing, link)] = mask;
    received[packet_key(crossing, link)] = 0;
    packets_expected++;
  endfunction

  function automatic void packet_complete(logic [63:0] packet);
    int link;
    int length;
    int crossing;
    int key;
    logic [31:0] mask;
    link = int'(packet[63:58]);
    length = int'(packet[57:52]);
    crossing = int'(packet[51:40]);
    mask = packet[39:8];
    key = packet_key(crossing, link);
    packets_received++;
    last_packet_time = $realtime;
    if (crc8(packet[63:8]) !== packet[7:0])
      fail($sformatf("bad CRC in packet %h, expected %h", packet, crc8(packet[63:8])));
    else if (!expected_mask.exists(key))
      fail($sformatf("unexpected packet link %0d crossing %0d length %0d mask %h", link, crossing, length, mask));
    else begin
      received[key] = received[key] + 1;
      if (received[key] > 1)
        fail($sformatf("packet link %0d crossing %0d left %0d times", link, crossing, received[key]));
      if (length != 1)
        fail($sformatf("packet link %0d crossing %0d has length %0d, expected 1", link, crossing, length));
      if (mask !== expected_mask[key])
        fail($sformatf("packet link %0d crossing %0d has mask %h, expected %h", link, crossing, mask,
                       expected_mask[key]));
    end
  endfunction

  function automatic int missing_packets(bit report);
    int count = 0;
    foreach (expected_mask[key]) begin
      if (received[key] != 0)
        continue;
      count++;
      if (report && count <= 6)
        fail($sformatf("packet link %0d crossing %0d never left", key % 64, key / 64));
    end
    return count;
  endfunction

  // Request bus receiver, sampled with the falling edge of req_clk_out,
  // halfway between the rising edges that the pad budget is timed to
  bit monitor_on = 1'b0;
  logic [15:0] packet_words[4];
  int word_count = 0;
  logic throttle_seen = 1'b1;
  realtime throttle_change = 0;
  int throttle_rises = 0;

  always @(negedge req_clk_out) begin
    if (monitor_on) begin
      if (req_throttle !== 1'b0 && req_throttle !== 1'b1)
        fail("req_throttle unknown");
      else if (req_throttle != throttle_seen) begin
        throttle_seen = req_throttle;
        throttle_change = $realtime;
        if (req_throttle)
          throttle_rises++;
      end
      if (req_valid === 1'b1) begin
        if (^req_data === 1'bx)
          fail("req_data unknown while req_valid is high");
        packet_words[word_count] = req_data;
        word_count++;
        if (word_count == 4) begin
          packet_complete({packet_words[0], packet_words[1], packet_words[2], packet_words[3]});
          word_count = 0;
        end
      end else begin
        if (req_valid !== 1'b0)
          fail("req_valid unknown");
        else if (req_data !== 16'd0)
          fail($sformatf("req_data %h while req_valid is low", req_data));
        if (word_count != 0)
          fail($sformatf("req_valid fell after %0d words of a packet", word_count));
        word_count = 0;
      end
    end
  end

  // Object bus, DDR, each half launched 3 ns after its edge. A word goes out
  // only while the receiver sees req_throttle low.
  function automatic logic [31:0] header(int crossing);
    return {20'd0, crossing[11:0]};
  endfunction

  function automatic logic [31:0] object(int kind, int eta, int phi);
    return {kind[3:0], eta[3:0], 4'h8, phi[3:0], 4'h8, 12'h0};
  endfunction

  task automatic idle_obj_cycle();
    @(posedge obj_clk);
    #3.0;
    obj_valid = 1'b0;
    obj_data = 16'd0;
  endtask

  task automatic send_words(input logic [31:0] words[$], input bit gated, output bit sent);
    realtime limit;
    sent = 1'b1;
    foreach (words[index]) begin
      limit = $realtime + THROTTLE_WAIT_NS;
      while (gated && throttle_seen !== 1'b0 && $realtime < limit)
        idle_obj_cycle();
      if (gated && throttle_seen !== 1'b0) begin
        fail($sformatf("req_throttle high for %0.0f ns with a word to send", THROTTLE_WAIT_NS));
        sent = 1'b0;
        break;
      end
      @(posedge obj_clk);
      #3.0;
      obj_valid = 1'b1;
      obj_data = words[index][31:16];
      @(negedge obj_clk);
      #3.0;
      obj_data = words[index][15:0];
    end
    idle_obj_cycle();
  endtask

  task automatic send_event(input int crossing, input int kind, input int eta, input int phi, input bit gated,
                            output bit sent);
    logic [31:0] words[$];
    words.push_back(header(crossing));
    words.push_back(object(kind, eta, phi));
    send_words(words, gated, sent);
  endtask

  // Throttle at the receiver
  task automatic wait_throttle_low(input real timeout, input string what, output bit low);
    realtime limit;
    limit = $realtime + timeout;
    while (throttle_seen !== 1'b0 && $realtime < limit)
      #(REQ_PERIOD);
    low = (throttle_seen === 1'b0);
    if (!low)
      fail($sformatf("%s: req_throttle still high after %0.0f ns", what, timeout));
  endtask

  task automatic expect_throttle_stays_low(input real span, input string what);
    int rises;
    rises = throttle_rises;
    #(span);
    if (throttle_rises != rises || throttle_seen !== 1'b0)
      fail($sformatf("%s: req_throttle rose %0d times within %0.0f ns", what, throttle_rises - rises, span));
  endtask

  // Power-up and configuration
  int links = 0;

  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_clear_done();
    logic [15:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      spi_read(STATUS, value);
      if (value[2:1] == 2'b00)
        return;
    end
    fail("bank clear did not end");
  endtask

  task automatic power_up();
    logic [15:0] value;
    #1.0;
    pulse_reset(199.3);
    #50.0;
    monitor_on = 1'b1;
    #950.0;
    spi_read(LINKS_CFG, value);
    links = int'(value);
    if (links != 48 && links != 64) begin
      fail($sformatf("LINKS_CFG reads %0d", links));
      links = 64;
    end
    wait_clear_done();
  endtask

  // Every link's drain time, 1 to 4 crossings
  function automatic int drain_of(int link);
    return 1 + link % DRAIN_MAX;
  endfunction

  task automatic configure_links(input int depth);
    logic [15:0] values[$];
    values.push_back(16'd0);
    values.push_back(16'(HOLD));
    values.push_back(16'(depth));
    spi_write_burst(MERGE_WINDOW, values);
    values.delete();
    for (int link = 0; link < links; link++)
      values.push_back(16'(drain_of(link)));
    spi_write_burst(DRAIN, values);
    spi_read_burst(MERGE_WINDOW, 3, values);
    if (values[0] !== 16'd0 || values[1] !== 16'(HOLD) || values[2] !== 16'(depth))
      fail($sformatf("MERGE_WINDOW %h HOLD_TIME %h DEPTH %h read back", values[0], values[1], values[2]));
  endtask

  // Region map of the 7 x 7 window around the centre. Region number n of
  // the window names link n in bank A and link n + 49 in bank B, both modulo
  // the link count, so one object names every link, some of them twice.
  function automatic int entry_link(int number, int bank);
    return (number + 49 * bank) % links;
  endfunction

  function automatic logic [31:0] entry_mask(int number, int bank);
    return (32'h1 << ((2 * number + bank) % 32)) | (32'(number + 1) << 24) | (32'(bank + 1) << 12);
  endfunction

  task automatic write_window_map();
    logic [15:0] values[$];
    logic [31:0] mask;
    int number;
    for (int bank = 0; bank < 2; bank++) begin
      for (int row = 0; row < WIDTH; row++) begin
        values.delete();
        for (int column = 0; column < WIDTH; column++) begin
          number = row * WIDTH + column;
          mask = entry_mask(number, bank);
          if (column != 0)
            values.push_back(16'd0);
          values.push_back(mask[15:0]);
          values.push_back(mask[31:16]);
          values.push_back(16'h8000 | 16'(entry_link(number, bank)));
        end
        spi_write_burst(REGION + 16'(bank) * BANK_B
                        + 16'(4 * ((CENTRE_ETA - HALF_WIDTH + row) * 16 + CENTRE_PHI - HALF_WIDTH)), values);
      end
    end
    spi_read_burst(REGION + BANK_B + 16'(4 * ((CENTRE_ETA + HALF_WIDTH) * 16 + CENTRE_PHI + HALF_WIDTH)), 3,
                   values);
    number = WIDTH * WIDTH - 1;
    if ({values[1], values[0]} !== entry_mask(number, 1) || values[2] !== (16'h8000 | 16'(entry_link(number, 1))))
      fail($sformatf("last region entry reads %h %h %h", values[2], values[1], values[0]));
  endtask

  function automatic void expect_event(int crossing);
    logic [31:0] masks[int];
    for (int number = 0; number < WIDTH * WIDTH; number++)
      for (int bank = 0; bank < 2; bank++) begin
        if (!masks.exists(entry_link(number, bank)))
          masks[entry_link(number, bank)] = 32'd0;
        masks[entry_link(number, bank)] |= entry_mask(number, bank);
      end
    if (masks.num() != links)
      fail($sformatf("the region map names %0d of the %0d links", masks.num(), links));
    foreach (masks[link])
      expect_packet(crossing, link, masks[link]);
  endfunction

  // An object of the inner kind walks the middle 5 x 5 regions of the map,
  // which name 38 links where LINKS is 64
  function automatic void expect_inner_event(int crossing);
    logic [31:0] masks[int];
    int number;
    for (int row = HALF_WIDTH - INNER_HALF_WIDTH; row <= HALF_WIDTH + INNER_HALF_WIDTH; row++)
      for (int column = HALF_WIDTH - INNER_HALF_WIDTH; column <= HALF_WIDTH + INNER_HALF_WIDTH; column++)
        for (int bank = 0; bank < 2; bank++) begin
          number = row * WIDTH + column;
          if (!masks.exists(entry_link(number, bank)))
            masks[entry_link(number, bank)] = 32'd0;
          masks[entry_link(number, bank)] |= entry_mask(number, bank);
        end
    foreach (masks[link])
      expect_packet(crossing, link, masks[link]);
  endfunction

  // Waits until every expected packet has left, or the bus stalls
  task automatic wait_packets(input string what, input bit list);
    int seen;
    realtime progress;
    seen = packets_received;
    progress = $realtime;
    while (missing_packets(1'b0) != 0 && $realtime - progress < STALL_NS) begin
      #(1000.0);
      if (packets_received != seen) begin
        seen = packets_received;
        progress = $realtime;
      end
    end
    if (missing_packets(1'b0) != 0)
      fail($sformatf("%s: %0d of %0d packets left, the bus has stalled for %0.0f ns with req_throttle %b", what,
                     packets_expected - missing_packets(list), packets_expected, STALL_NS, throttle_seen));
  endtask

  // End checks of the packet FIFO cases
  task automatic check_credits_back(input string what);
    logic [15:0] status;
    logic [15:0] dropped;
    int published;
    bit low;
    bit sent;

    // Every credit returns one drain time after the last packet
    wait_throttle_low(CREDIT_BACK_NS + 1000.0, {what, ", credits after the last packet"}, low);
    if (low && throttle_change > last_packet_time + CREDIT_BACK_NS)
      fail($sformatf("%s: req_throttle fell %0.1f ns after the last packet, bound %0.1f ns", what,
                     throttle_change - last_packet_time, CREDIT_BACK_NS));
    if (low)
      expect_throttle_stays_low(5000.0, what);
    expect_register(STATUS, STATUS_IDLE, {what, ", STATUS after the traffic"});
    spi_read(DROPPED_WORDS, dropped);
    if (dropped !== 16'd0)
      fail($sformatf("%s: DROPPED_WORDS %0d", what, dropped));
    read_packet_count(published);
    if (published != packets_received)
      fail($sformatf("%s: PACKET_COUNT %0d, %0d packets on the bus", what, published, packets_received));

    // With DEPTH 1 a link has credit only with no credit in use, so STATUS[0]
    // then tells whether every link's credit is back
    spi_write(DEPTH, 16'd1);
    #(2.0 * (FOLLOW_NS + SAMPLE_NS));
    spi_read(STATUS, status);
    if (status[0] !== 1'b0 || throttle_seen !== 1'b0)
      fail($sformatf("%s: with DEPTH 1, STATUS %h and req_throttle %b, so a link holds a credit that never returned",
                     what, status, throttle_seen));

    // One more event needs one credit of every link, so a link whose packet
    // does not leave has none. It goes out even with req_throttle high, to
    // tell which links those are.
    expect_event(PROBE_CROSSING);
    send_event(PROBE_CROSSING, 1, CENTRE_ETA, CENTRE_PHI, 1'b0, sent);
    wait_packets({what, ", event after the traffic"}, 1'b0);
    for (int link = 0; link < links; link++)
      if (received[packet_key(PROBE_CROSSING, link)] == 0)
        fail($sformatf("%s: link %0d has no credit after the traffic", what, link));
    wait_throttle_low(CREDIT_BACK_NS + 1000.0, {what, ", credits with DEPTH 1"}, low);
    if (low && throttle_change > last_packet_time + CREDIT_BACK_NS)
      fail($sformatf("%s: with DEPTH 1, req_throttle fell %0.1f ns after the last packet, bound %0.1f ns", what,
                     throttle_change - last_packet_time, CREDIT_BACK_NS));
    if (low)
      expect_throttle_stays_low(3000.0, {what, ", DEPTH 1"});
    expect_register(STATUS, STATUS_IDLE, {what, ", STATUS at the end"});
    $display("%s: %0d packets received, %0d expected", what, packets_received, packets_expected);
  endtask

  // Full packet FIFO, with req_clk running throughout or stopped while the
  // first events are built
  task automatic test_full_packet_fifo(input bit stopped);
    string what;
    int unsigned due;
    int built;
    int again;
    logic [15:0] status;
    bit low;
    bit sent;
    what = stopped ? "full_packet_fifo_stopped" : "full_packet_fifo";
    power_up();
    spi_write(WINDOW + 16'd1, 16'((HALF_WIDTH << 2) | HALF_WIDTH));
    configure_links(DEPTH_VALUE);
    write_window_map();
    wait_throttle_low(10000.0, {what, ", after the configuration"}, low);

    if (stopped) begin
      @(negedge req_clk);
      req_run = 1'b0;
    end
    due = obj_cycle + 4;
    for (int index = 0; index < EVENTS; index++) begin
      if (stopped && index == STOPPED_EVENTS) begin

        // The scoreboard must wait on the full FIFO with the events built
        repeat (HOLD + 3 * EVENT_SPACING) @(posedge obj_clk);
        read_packet_count(built);
        #(2000.0);
        read_packet_count(again);
        spi_read(STATUS, status);
        $display("%s: %0d packets published with req_clk stopped", what, built);
        if (built != again || built > FIFO_PACKETS || built >= STOPPED_EVENTS * links || status[4] !== 1'b0)
          fail($sformatf("%s: with req_clk stopped, PACKET_COUNT %0d then %0d and STATUS %h, expected a full FIFO",
                         what, built, again, status));
        req_run = 1'b1;
        due = obj_cycle;
      end
      while (obj_cycle < due)
        @(posedge obj_clk);
      expect_event(FIRST_CROSSING + EVENT_SPACING * index);
      send_event(FIRST_CROSSING + EVENT_SPACING * index, 1, CENTRE_ETA, CENTRE_PHI, 1'b1, sent);
      if (!sent) begin
        fail($sformatf("%s: event %0d of %0d not sent", what, index, EVENTS));
        break;
      end
      due = due + EVENT_SPACING;
    end
    wait_packets(what, 1'b1);
    check_credits_back(what);
  endtask

  // Full packet FIFO with req_clk running and events of two sizes. Whole-map
  // and inner-window events alternate, so the links in the FIFO repeat every
  // 102 packets. An overflow of the 128-entry list of queued links then
  // overwrites an entry of another link than the newest packet's, where
  // events of all 64 links would overwrite one of the same link.
  task automatic test_full_packet_fifo_mixed();
    string what;
    int unsigned due;
    int crossing;
    bit inner;
    bit low;
    bit sent;
    what = "full_packet_fifo_mixed";
    power_up();
    spi_write(WINDOW + 16'd1, 16'((HALF_WIDTH << 2) | HALF_WIDTH));
    spi_write(WINDOW + 16'(INNER_KIND), 16'((INNER_HALF_WIDTH << 2) | INNER_HALF_WIDTH));
    configure_links(DEPTH_VALUE);
    write_window_map();
    wait_throttle_low(10000.0, {what, ", after the configuration"}, low);

    due = obj_cycle + 4;
    for (int index = 0; index < EVENTS; index++) begin
      while (obj_cycle < due)
        @(posedge obj_clk);
      crossing = FIRST_CROSSING + EVENT_SPACING * index;
      inner = index % 2 == 1;
      if (inner)
        expect_inner_event(crossing);
      else
        expect_event(crossing);
      send_event(crossing, inner ? INNER_KIND : 1, CENTRE_ETA, CENTRE_PHI, 1'b1, sent);
      if (!sent) begin
        fail($sformatf("%s: event %0d of %0d not sent", what, index, EVENTS));
        break;
      end
      due = due + EVENT_SPACING;
    end
    wait_packets(what, 1'b1);
    check_credits_back(what);
  endtask

  // req_throttle after a release of rst_n with nothing to wake the core. The
  // receiver must see it high until the clear can have ended, and low within
  // the bound after it.
  task automatic check_throttle_release(input realtime release_time, input string what);
    realtime earliest;
    realtime latest;
    realtime fell;
    earliest = release_time + CLEAR_CYCLES * core_period;
    latest = release_time + (RELEASE_CYCLES + CLEAR_CYCLES) * core_period + FOLLOW_NS + SAMPLE_NS;
    fell = -1.0;
    #(100.0);
    while ($realtime < latest + 20000.0) begin
      @(negedge req_clk_out);
      #0.1;
      if (throttle_seen === 1'b0) begin
        fell = throttle_change;
        break;
      end
    end
    if (fell < 0.0)
      fail($sformatf("%s: req_throttle still high %0.0f ns after the release of rst_n, bound %0.1f ns", what,
                     $realtime - release_time, latest - release_time));
    else begin
      $display("%s: req_throttle fell %0.1f ns (%0.1f core cycles) after the release of rst_n", what,
               fell - release_time, (fell - release_time) / core_period);
      if (fell < earliest)
        fail($sformatf("%s: req_throttle fell %0.1f ns after the release of rst_n, before the clear can end (%0.1f ns)",
                       what, fell - release_time, earliest - release_time));
      if (fell > latest)
        fail($sformatf("%s: req_throttle fell %0.1f ns after the release of rst_n, bound %0.1f ns", what,
                       fell - release_time, latest - release_time));
      expect_throttle_stays_low(5000.0, what);
    end
    expect_register(STATUS, STATUS_IDLE, {what, ", STATUS"});
  endtask

  task automatic test_throttle_after_reset();
    realtime release_time;
    logic [15:0] value;
    real pulses[2] = '{100.0, 1000.0};

    // First release after power-up
    #1.0;
    pulse_reset(199.3);
    release_time = $realtime;
    monitor_on = 1'b1;
    check_throttle_release(release_time, "after power-up");
    spi_read(LINKS_CFG, value);
    links = (value == 16'd48) ? 48 : 64;

    // Configured and idle, then rst_n with every clock running
    foreach (pulses[index]) begin
      configure_links(DEPTH_VALUE);
      #(10000.0 + 37.0 * index);
      pulse_reset(pulses[index]);
      release_time = $realtime;
      check_throttle_release(release_time, $sformatf("after rst_n low for %0.0f ns", pulses[index]));
    end
  endtask

  // One ignored update from two entries with one link at or above LINKS
  task automatic test_ignored_link_pair();
    logic [15:0] values[$];
    logic [15:0] value;
    bit low;
    bit sent;
    power_up();
    if (links != 48) begin
      fail($sformatf("ignored_link_pair needs LINKS 48 and LINKS_CFG reads %0d: not applicable to this design", links));
      return;
    end
    configure_links(DEPTH_VALUE);
    spi_write(WINDOW + 16'd1, 16'd0);
    values.delete();
    values.push_back(16'h0001);
    values.push_back(16'h0000);
    values.push_back(16'h8000 | 16'd50);
    spi_write_burst(REGION + 16'(4 * 'h11), values);
    values.delete();
    values.push_back(16'h0002);
    values.push_back(16'h0000);
    values.push_back(16'h8000 | 16'd50);
    spi_write_burst(REGION + BANK_B + 16'(4 * 'h11), values);

    // Links 50 and 51 in one region are two updates
    values.delete();
    values.push_back(16'h0004);
    values.push_back(16'h0000);
    values.push_back(16'h8000 | 16'd50);
    spi_write_burst(REGION + 16'(4 * 'h12), values);
    values.delete();
    values.push_back(16'h0008);
    values.push_back(16'h0000);
    values.push_back(16'h8000 | 16'd51);
    spi_write_burst(REGION + BANK_B + 16'(4 * 'h12), values);
    wait_throttle_low(10000.0, "ignored_link_pair, after the configuration", low);

    send_event(FIRST_CROSSING, 1, 1, 1, 1'b1, sent);
    repeat (HOLD + 40) @(posedge obj_clk);
    spi_read(IGNORED_LINK, value);
    if (value !== 16'd1)
      fail($sformatf("IGNORED_LINK reads %0d after one update of link 50 from both banks, expected 1", value));
    spi_read_burst(PERF, 2, values);
    if ({values[1], values[0]} !== 32'd1)
      fail($sformatf("LOOKUP_COUNT %0d, expected 1", {values[1], values[0]}));

    spi_write(IGNORED_LINK, 16'd0);
    send_event(FIRST_CROSSING + EVENT_SPACING, 1, 1, 2, 1'b1, sent);
    repeat (HOLD + 40) @(posedge obj_clk);
    spi_read(IGNORED_LINK, value);
    if (value !== 16'd2)
      fail($sformatf("IGNORED_LINK reads %0d after updates of links 50 and 51, expected 2", value));
    if (packets_received != 0)
      fail($sformatf("%0d packets for links at or above LINKS", packets_received));
    expect_register(DROPPED_WORDS, 16'd0, "ignored_link_pair");
    expect_register(STATUS, STATUS_IDLE, "ignored_link_pair, STATUS");
  endtask

  // Stimulus
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "full_packet_fifo": test_full_packet_fifo(1'b0);
      "full_packet_fifo_stopped": test_full_packet_fifo(1'b1);
      "full_packet_fifo_mixed": test_full_packet_fifo_mixed();
      "throttle_after_reset": test_throttle_after_reset();
      "ignored_link_pair": test_ignored_link_pair();
      default: fail($sformatf("no case named \"%s\"", test_name));
    endcase
    $display("%s: %0.1f us simulated", test_name, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
