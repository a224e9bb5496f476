// Chip-level testbench for padma_rrc, driven and observed at the pads only
`timescale 1ns/1ps

module padma_rrc_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real REQ_PERIOD = 12.475;
  localparam real OBJ_PERIOD = 24.95;
  localparam real SCLK_PERIOD = 100.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CROSSING = 24.95;
  localparam int DRAIN_STEP_COUNT = 5;  // the drain steps of the links case
  localparam real REQ_SETUP = 5.6;
  localparam real REQ_HOLD = 1.0;
  localparam int CLEAR_CYCLES = 512;
  localparam int STIM_MAX = 4096;
  localparam int EXP_MAX = 4096;
  localparam int MESSAGE_LIMIT = 40;
  localparam real WATCHDOG_NS = 4.0e6;

  // Latest throttle fall after a drain time: two crossings of tick and sync, the
  // 4 req_clk plus 8 core cycles of the throttle path, and the sampling edge
  localparam real THROTTLE_LATE = 2 * CROSSING + 4 * REQ_PERIOD + 8 * CORE_PERIOD + 2 * REQ_PERIOD;

  // Stimulus operations, as tests/gen_cases.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_CHECK = 8'h02;
  localparam logic [7:0] OP_CHECK_RANGE = 8'h03;
  localparam logic [7:0] OP_PHASE = 8'h10;
  localparam logic [7:0] OP_WORD = 8'h11;
  localparam logic [7:0] OP_TIMED_WRITE = 8'h12;
  localparam logic [7:0] OP_REQ_STOP = 8'h13;
  localparam logic [7:0] OP_REQ_START = 8'h14;
  localparam logic [7:0] OP_FRAMING = 8'h15;
  localparam logic [7:0] OP_LOST_EVENTS = 8'h16;
  localparam logic [7:0] OP_TIMED_STATUS = 8'h17;
  localparam logic [7:0] OP_PHASE_END = 8'h1F;

  // Register addresses
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] MERGE_WINDOW = 16'h0002;
  localparam logic [15:0] HOLD_TIME = 16'h0003;
  localparam logic [15:0] DEPTH = 16'h0004;
  localparam logic [15:0] LINKS_CFG = 16'h0005;
  localparam logic [15:0] WINDOW = 16'h0010;
  localparam logic [15:0] DROPPED_WORDS = 16'h0020;
  localparam logic [15:0] IGNORED_LINK = 16'h0021;
  localparam logic [15:0] BAD_HEADER = 16'h0022;
  localparam logic [15:0] FRAMING = 16'h0023;
  localparam logic [15:0] PERF = 16'h0030;
  localparam logic [15:0] DRAIN = 16'h0100;
  localparam logic [15:0] REGION = 16'h4000;

  // Pads
  logic core_clk = 1'b0;
  logic req_clk = 1'b0;
  logic obj_clk = 1'b0;
  logic sclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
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
    .core_clk(core_clk),
    .req_clk(req_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // Results

  int errors = 0;
  string test_name = "workload";
  string case_name = "";
  int seed = 1;

  // Packets on the bus before the latest perf clear or rst_n
  longint perf_base_packets = 0;

  // Bank A and bank B of the first, a middle and the last region
  int reset_regions[6] = '{0, 'h35, 255, 256, 256 + 'h35, 511};

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("[%0t ps] ERROR %s", $time, message);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  // Clocks

  real core_period = CORE_PERIOD;
  bit req_run = 1'b1;

  initial begin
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
    forever begin
      #(OBJ_PERIOD / 2.0);
      obj_clk = ~obj_clk;
    end
  end

  // scan_clk stops low, as a tester holds it between pulses
  bit scan_run = 1'b1;

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_run || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  // Core cycles since the latest release of rst_n
  longint core_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  // Object bus, DDR, each half launched 3 ns after its edge

  int unsigned obj_cycle = 0;
  logic [31:0] word_queue[$];
  int unsigned word_cycle[$];
  bit word_framing[$];
  int words_sent = 0;

  bit obj_pins_held = 1'b0;

  initial begin
    logic [31:0] word;
    bit framing;
    forever begin
      @(posedge obj_clk);
      obj_cycle++;
      if (obj_pins_held)
        continue;
      if (word_queue.size() != 0 && word_cycle[0] <= obj_cycle) begin
        word = word_queue.pop_front();
        void'(word_cycle.pop_front());
        framing = word_framing.pop_front();
        #3.0;
        obj_valid = 1'b1;
        obj_data = word[31:16];
        @(negedge obj_clk);
        #3.0;
        obj_valid = !framing;
        obj_data = word[15:0];
        words_sent++;
      end else begin
        #3.0;
        obj_valid = 1'b0;
        @(negedge obj_clk);
        #3.0;
        obj_valid = 1'b0;
      end
    end
  end

  function automatic void queue_word(int unsigned cycle, logic [31:0] word, bit framing);
    word_queue.push_back(word);
    word_cycle.push_back(cycle);
    word_framing.push_back(framing);
  endfunction

  function automatic logic [31:0] header(int crossing);
    return {20'd0, crossing[11:0]};
  endfunction

  function automatic logic [31:0] object(int kind, int region);
    return {kind[3:0], region[7:4], 4'h8, region[3:0], 4'h8, 12'h0};
  endfunction

  // SPI master, mode 0: MOSI changes on the falling edge, MISO is taken just before the rising edge

  bit spi_busy = 1'b0;
  realtime spi_frame_end = 0;
  logic [15:0] spi_data[$];
  logic [15:0] spi_result[$];

  task automatic spi_begin();
    wait (!spi_busy);
    spi_busy = 1'b1;
    spi_cs_n = 1'b0;
  endtask

  task automatic spi_end();
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_frame_end = $realtime;
    #(2.0 * SCLK_PERIOD);
    spi_busy = 1'b0;
  endtask

  task automatic spi_shift(input logic [15:0] value, input int bits, output logic [15:0] sampled);
    sampled = 16'd0;
    for (int index = bits - 1; index >= 0; index--) begin
      spi_mosi = value[index];
      #(SCLK_PERIOD / 2.0 - 1.0);
      sampled[index] = spi_miso;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
        fail("spi_miso unknown inside a frame");
      #1.0;
      sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b0;
    end
    spi_mosi = 1'b0;
  endtask

  // Writes the words in spi_data from address on
  task automatic spi_write_burst(input logic [15:0] address);
    logic [15:0] unused;
    if (address <= PERF && int'(PERF) < int'(address) + spi_data.size())
      perf_base_packets = packets_received;
    spi_begin();
    spi_shift(16'h0000, 8, unused);
    spi_shift(address, 16, unused);
    foreach (spi_data[index])
      spi_shift(spi_data[index], 16, unused);
    spi_end();
  endtask

  // Reads count words from address on into spi_result
  task automatic spi_read_burst(input logic [15:0] address, input int count);
    logic [15:0] value;
    spi_begin();
    spi_shift(16'h0080, 8, value);
    spi_shift(address, 16, value);
    spi_shift(16'h0000, 8, value);
    if (value !== 16'd0)
      fail($sformatf("spi_miso not low during the dummy byte (%h)", value));
    spi_result.delete();
    for (int index = 0; index < count; index++) begin
      spi_shift(16'h0000, 16, value);
      spi_result.push_back(value);
    end
    spi_end();
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [15:0] value);
    spi_data.delete();
    spi_data.push_back(value);
    spi_write_burst(address);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] value);
    spi_read_burst(address, 1);
    value = spi_result[0];
  endtask

  task automatic spi_expect(input logic [15:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // A frame cut short by spi_cs_n after bits bits of command, address and data
  task automatic spi_abort(input logic [7:0] command, input logic [15:0] address, input logic [15:0] data,
                           input int bits);
    logic [47:0] frame;
    logic [15:0] unused;
    frame = {command, address, data, 8'h00};
    spi_begin();
    for (int index = 0; index < bits; index++)
      spi_shift({15'd0, frame[47 - index]}, 1, unused);
    #(SCLK_PERIOD / 4.0);
    spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD);
    spi_busy = 1'b0;
  endtask

  task automatic read_perf(input int index, output longint value);
    spi_read_burst(PERF + 16'(2 * index), 2);
    value = {spi_result[1], spi_result[0]};
  endtask

  // CRC-8, polynomial 0x07, over 56 bits most significant first

  function automatic logic [7:0] crc8(logic [55:0] bits);
    logic [7:0] crc = 8'd0;
    for (int index = 55; index >= 0; index--) begin
      if (crc[7] ^ bits[index])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // Expected packets, pooled over every case loaded in the run

  logic [63:0] stim[STIM_MAX];
  logic [91:0] expected_mem[EXP_MAX];
  int stim_pc = 0;
  int load_id = 0;
  int phase_index = 0;
  int links_cfg = 64;

  logic [63:0] pool_words[$];
  logic [3:0] pool_flag[$];
  int pool_group[$];
  int pool_key[$];
  bit pool_used[$];
  int pending[int];
  bit group_link_used[int];
  int group_matches[int];
  int filtered = 0;

  task automatic load_case(input string name);
    string path;
    for (int index = 0; index < STIM_MAX; index++)
      stim[index] = 64'd0;
    for (int index = 0; index < EXP_MAX; index++)
      expected_mem[index] = 92'd0;
    path = {"tests/cases/", name, ".stim"};
    $readmemh(path, stim);
    path = {"tests/cases/", name, ".exp"};
    $readmemh(path, expected_mem);
    load_id++;
    phase_index = 0;
    stim_pc = 0;
    if (stim[0][63:56] == OP_END)
      fail({"no stimulus read from tests/cases/", name, ".stim"});
    for (int index = 0; index < EXP_MAX; index++) begin
      logic [91:0] line;
      int key;
      line = expected_mem[index];
      if (line[67:64] == 4'd0)
        continue;
      if (int'(line[63:58]) >= links_cfg) begin
        filtered++;
        continue;
      end
      key = load_id * 256 + int'(line[91:84]);
      pool_words.push_back(line[63:0]);
      pool_flag.push_back(line[67:64]);
      pool_group.push_back(line[83:68] == 16'd0 ? 0 : load_id * 65536 + int'(line[83:68]));
      pool_key.push_back(key);
      pool_used.push_back(1'b0);
      if (line[67:64] == 4'd1) begin
        if (!pending.exists(key))
          pending[key] = 0;
        pending[key] = pending[key] + 1;
      end
    end
  endtask

  // Request bus receiver, sampled with the falling edge of req_clk_out, inside the
  // window that the 5.6 ns setup and 1.0 ns hold leave around its rising edge

  bit monitor_on = 1'b0;
  bit allow_partial = 1'b0;
  bit expect_quiet_bus = 1'b0;
  logic [15:0] packet_buffer[4];
  int word_count = 0;
  int packets_received = 0;
  int partial_packets = 0;
  int idle_data_cycles = 0;
  realtime first_idle_data = 0;
  int unsigned last_packet_cycle = 0;
  realtime last_packet_end = 0;
  longint req_out_edges = 0;

  realtime packet_time[$];
  longint packet_edges[$];
  logic [63:0] packet_log[$];

  // req_clk cycles per packet, counted after a restart of req_clk
  int measure_packets = 0;
  int measured_packets = 0;
  int measured_cycles = 0;
  bit measure_armed = 1'b0;
  bit measure_running = 1'b0;

  // Throttle as the receiver sees it
  logic throttle_seen = 1'b1;
  bit trace = 1'b0;
  realtime throttle_change_time[$];
  bit throttle_change_value[$];

  function automatic void match_packet(logic [63:0] packet);
    int found = -1;
    int link = int'(packet[63:58]);
    for (int index = 0; index < pool_words.size(); index++) begin
      if (!pool_used[index] && pool_flag[index] == 4'd1 && pool_words[index] == packet) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      for (int index = 0; index < pool_words.size(); index++) begin
        if (pool_used[index] || pool_flag[index] != 4'd2 || pool_words[index] != packet)
          continue;
        if (pool_group[index] != 0 && group_link_used.exists(pool_group[index] * 64 + link))
          continue;
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected packet link %0d crossing %0d length %0d mask %h (words %h)",
                     packet[63:58], {packet[51:48], packet[47:40]}, packet[57:52], packet[39:8], packet));
      return;
    end
    pool_used[found] = 1'b1;
    if (pool_flag[found] == 4'd1)
      pending[pool_key[found]] = pending[pool_key[found]] - 1;
    if (pool_group[found] != 0) begin
      group_link_used[pool_group[found] * 64 + link] = 1'b1;
      if (!group_matches.exists(pool_group[found]))
        group_matches[pool_group[found]] = 0;
      group_matches[pool_group[found]] = group_matches[pool_group[found]] + 1;
    end
  endfunction

  function automatic void packet_complete();
    logic [63:0] packet;
    packet = {packet_buffer[0], packet_buffer[1], packet_buffer[2], packet_buffer[3]};
    packets_received++;
    last_packet_cycle = obj_cycle;
    last_packet_end = $realtime;
    packet_time.push_back($realtime);
    packet_edges.push_back(req_out_edges);
    packet_log.push_back(packet);
    if (trace)
      $display("[%0t ps] packet link %0d crossing %0d length %0d mask %h", $time, packet[63:58],
               {packet[51:48], packet[47:40]}, packet[57:52], packet[39:8]);
    if (crc8(packet[63:8]) != packet[7:0])
      fail($sformatf("bad CRC in packet %h (expected %h)", packet, crc8(packet[63:8])));
    else
      match_packet(packet);
  endfunction

  always @(posedge req_clk_out)
    req_out_edges++;

  always @(negedge req_clk_out) begin
    if (monitor_on) begin
      if (req_throttle !== 1'b0 && req_throttle !== 1'b1)
        fail("req_throttle unknown");
      else if (req_throttle != throttle_seen) begin
        throttle_seen = req_throttle;
        throttle_change_time.push_back($realtime);
        throttle_change_value.push_back(req_throttle);
        if (trace)
          $display("[%0t ps] throttle %b", $time, req_throttle);
      end
      if (measure_running)
        measured_cycles++;
      if (req_valid === 1'b1) begin
        if (expect_quiet_bus)
          fail("req_valid high while the bus must stay idle");
        if (^req_data === 1'bx)
          fail("req_data unknown while req_valid is high");
        if (measure_armed && word_count == 0) begin
          measure_armed = 1'b0;
          measure_running = 1'b1;
          measured_cycles = 1;
        end
        packet_buffer[word_count] = req_data;
        word_count++;
        if (word_count == 4) begin
          packet_complete();
          word_count = 0;
          if (measure_running) begin
            measured_packets++;
            if (measured_packets == measure_packets)
              measure_running = 1'b0;
          end
        end
      end else begin
        if (req_valid !== 1'b0)
          fail("req_valid unknown");
        else if (req_data !== 16'd0) begin
          if (idle_data_cycles == 0)
            first_idle_data = $realtime;
          idle_data_cycles++;
        end
        if (word_count != 0) begin
          partial_packets++;
          if (!allow_partial)
            fail($sformatf("req_valid fell after %0d words of a packet", word_count));
          else
            $display("[%0t ps] note: partial packet of %0d words at a reset", $time, word_count);
        end
        word_count = 0;
      end
    end
  end

  function automatic bit throttle_at(realtime moment);
    bit value = 1'b1;
    for (int index = 0; index < throttle_change_time.size(); index++) begin
      if (throttle_change_time[index] > moment)
        break;
      value = throttle_change_value[index];
    end
    return value;
  endfunction

  // Lowest sample of throttle in (start, stop]
  function automatic bit throttle_fell_between(realtime start, realtime stop);
    if (!throttle_at(start))
      return 1'b1;
    for (int index = 0; index < throttle_change_time.size(); index++)
      if (throttle_change_time[index] > start && throttle_change_time[index] <= stop
          && !throttle_change_value[index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit throttle_changed_between(realtime start, realtime stop);
    foreach (throttle_change_time[index])
      if (throttle_change_time[index] > start && throttle_change_time[index] <= stop)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic realtime first_throttle_fall(realtime after);
    for (int index = 0; index < throttle_change_time.size(); index++)
      if (throttle_change_time[index] >= after && !throttle_change_value[index])
        return throttle_change_time[index];
    return -1.0;
  endfunction

  // Request outputs against the forwarded clock at the pads. The hold is checked here
  // only where the RTL models the output delay; changes on the clock edge itself
  // mean that it does not, and the sign-off timing check then covers the 1.0 ns.

  realtime last_out_rise = 0;
  int changes_on_edge = 0;
  int changes_delayed = 0;
  int hold_misses = 0;
  realtime change_min = 1.0e9;

  always @(posedge req_clk_out)
    last_out_rise = $realtime;

  always @(req_data or req_valid) begin
    realtime delta;
    if (monitor_on && req_run && rst_n) begin
      delta = $realtime - last_out_rise;
      if (delta <= 0.001 || delta >= REQ_PERIOD - 0.001)
        changes_on_edge++;
      else begin
        changes_delayed++;
        if (delta < change_min)
          change_min = delta;
        if (delta < REQ_HOLD || delta > REQ_PERIOD - REQ_SETUP)
          hold_misses++;
      end
    end
  end

  // Stimulus execution

  int unsigned phase_base = 0;
  bit phase_abort = 1'b0;
  logic [63:0] timed_queue[$];
  bit timed_running = 1'b0;
  realtime timed_write_start[$];
  realtime timed_write_end[$];
  realtime req_stop_time = 0;
  realtime req_start_time = 0;
  int phase_held_packets = 0;
  logic [15:0] shadow[int];

  task automatic timed_worker();
    logic [63:0] entry;
    logic [15:0] value;
    while (timed_queue.size() != 0) begin
      entry = timed_queue.pop_front();
      wait (obj_cycle >= phase_base + entry[55:32] || phase_abort);
      if (phase_abort)
        break;
      case (entry[63:56])
        OP_TIMED_WRITE: begin
          timed_write_start.push_back($realtime);
          spi_write(entry[31:16], entry[15:0]);
          timed_write_end.push_back(spi_frame_end);
        end
        OP_TIMED_STATUS: begin
          spi_read(STATUS, value);
          if ((value & entry[31:16]) !== (entry[15:0] & entry[31:16]))
            fail($sformatf("STATUS reads %h, expected %h under mask %h", value, entry[15:0], entry[31:16]));
        end
        OP_REQ_STOP: begin
          @(negedge req_clk);
          req_run = 1'b0;
          req_stop_time = $realtime;
        end
        OP_REQ_START: begin
          measure_packets = phase_held_packets - 50;
          measured_packets = 0;
          measure_armed = measure_packets > 0;
          req_run = 1'b1;
          req_start_time = $realtime;
        end
        default: fail($sformatf("bad timed entry %h", entry));
      endcase
    end
    timed_running = 1'b0;
  endtask

  task automatic run_config();
    logic [63:0] entry;
    logic [15:0] address;
    logic [15:0] value;
    forever begin
      entry = stim[stim_pc];
      case (entry[63:56])
        OP_PHASE, OP_END: return;
        OP_WRITE: begin
          address = entry[31:16];
          spi_data.delete();
          while (stim[stim_pc][63:56] == OP_WRITE && stim[stim_pc][31:16] == address + 16'(spi_data.size())) begin
            shadow[int'(stim[stim_pc][31:16])] = stim[stim_pc][15:0];
            spi_data.push_back(stim[stim_pc][15:0]);
            stim_pc++;
          end
          spi_write_burst(address);
        end
        OP_CHECK: begin
          spi_read(entry[31:16], value);
          if (value !== entry[15:0])
            fail($sformatf("register %h reads %h, the model gives %h", entry[31:16], value, entry[15:0]));
          stim_pc++;
        end
        OP_CHECK_RANGE: begin
          spi_read(entry[31:16], value);
          if (value < entry[15:0] || value > entry[55:32])
            fail($sformatf("register %h reads %0d, the model gives %0d to %0d", entry[31:16], value, entry[15:0],
                           entry[55:32]));
          stim_pc++;
        end
        OP_LOST_EVENTS: begin
          int lost = 0;
          for (int group = int'(entry[31:16]); group <= int'(entry[15:0]); group++)
            if (!group_matches.exists(load_id * 65536 + group))
              lost++;
          $display("[%0t ps] note: %0d of %0d events after the overflow lost whole", $time, lost,
                   int'(entry[15:0]) - int'(entry[31:16]) + 1);
          if (lost == 0)
            fail("no event header was dropped by the overflow");
          stim_pc++;
        end
        default: begin
          fail($sformatf("bad configuration entry %h at %0d", entry, stim_pc));
          stim_pc++;
        end
      endcase
    end
  endtask

  function automatic int missing_required(int key, bit report);
    int count = 0;
    for (int index = 0; index < pool_words.size(); index++) begin
      if (pool_used[index] || pool_flag[index] != 4'd1 || (key >= 0 && pool_key[index] != key))
        continue;
      count++;
      if (report && count <= 8)
        fail($sformatf("missing packet link %0d crossing %0d length %0d mask %h",
                       pool_words[index][63:58], {pool_words[index][51:48], pool_words[index][47:40]},
                       pool_words[index][57:52], pool_words[index][39:8]));
    end
    return count;
  endfunction

  // State seen over SPI when a phase hangs
  task automatic diagnose();
    logic [15:0] status;
    logic [15:0] dropped;
    longint perf[7];
    spi_read(STATUS, status);
    spi_read(DROPPED_WORDS, dropped);
    for (int index = 0; index < 7; index++)
      read_perf(index, perf[index]);
    $display("[%0t ps] STATUS %h, DROPPED_WORDS %0d, lookups %0d, updates %0d, packets built %0d, %0d received, throttle %b",
             $time, status, dropped, perf[0], perf[3], perf[6], packets_received, throttle_seen);
  endtask

  task automatic run_phase();
    logic [63:0] entry;
    int duration;
    int quiet;
    int key;
    int unsigned limit;
    entry = stim[stim_pc];
    if (entry[63:56] != OP_PHASE) begin
      fail($sformatf("expected a phase at entry %0d, found %h", stim_pc, entry));
      return;
    end
    duration = int'(entry[15:0]);
    quiet = int'(entry[31:16]);
    key = load_id * 256 + phase_index;
    phase_held_packets = pending.exists(key) ? pending[key] : 0;
    stim_pc++;
    phase_abort = 1'b0;
    phase_base = obj_cycle + 4;
    timed_queue.delete();
    while (stim[stim_pc][63:56] != OP_PHASE_END && stim[stim_pc][63:56] != OP_END) begin
      entry = stim[stim_pc];
      case (entry[63:56])
        OP_WORD: queue_word(phase_base + entry[55:32], entry[31:0], 1'b0);
        OP_FRAMING: queue_word(phase_base + entry[55:32], entry[31:0], 1'b1);
        default: timed_queue.push_back(entry);
      endcase
      stim_pc++;
    end
    stim_pc++;
    if (timed_queue.size() != 0) begin
      timed_running = 1'b1;
      fork
        timed_worker();
      join_none
    end
    limit = phase_base + 3 * duration + 2 * quiet + 4000;
    forever begin
      @(posedge obj_clk);
      if (phase_abort)
        break;
      if (word_queue.size() == 0 && !timed_running && (!pending.exists(key) || pending[key] == 0)
          && obj_cycle >= phase_base + duration && obj_cycle >= last_packet_cycle + quiet)
        break;
      if (obj_cycle > limit) begin
        fail($sformatf("phase %0d of case %0d did not complete: %0d packets missing", phase_index, load_id,
                       missing_required(key, 1'b1)));
        diagnose();
        break;
      end
    end
    if (phase_abort) begin
      word_queue.delete();
      word_cycle.delete();
      word_framing.delete();
      wait (!timed_running);
    end
    phase_index++;
  endtask

  // Power-up and the first frame after rst_n, which is a read

  realtime release_time = 0;
  longint release_edges = 0;

  task automatic release_reset();
    rst_n = 1'b1;
    release_time = $realtime;
    release_edges = core_edges;
    perf_base_packets = packets_received;
  endtask

  // rst_n starts high, so the reset has a falling edge
  task automatic power_up();
    logic [15:0] value;
    #1.0;
    rst_n = 1'b0;
    #199.3;
    release_reset();
    #50;
    monitor_on = 1'b1;
    #950;
    spi_read_burst(STATUS, 5);
    if (spi_result[0][1:0] !== 2'b11)
      fail($sformatf("STATUS %h during the bank clear: clearing and throttle must be set", spi_result[0]));
    if (spi_result[1] !== 16'd0 || spi_result[2] !== 16'd16 || spi_result[3] !== 16'd8)
      fail($sformatf("reset values MERGE_WINDOW %h HOLD_TIME %h DEPTH %h", spi_result[1], spi_result[2],
                     spi_result[3]));
    links_cfg = int'(spi_result[4]);
    if (links_cfg < 48 || links_cfg > 64) begin
      fail($sformatf("LINKS_CFG reads %0d", links_cfg));
      links_cfg = 64;
    end
    wait_clear_done();
    check_reset_values(1'b0, "after power-up");
  endtask

  // Register reset values over SPI, once the bank clear has ended
  function automatic void expect_word(input logic [15:0] address, input logic [15:0] value,
                                      input logic [15:0] expected, input string when);
    if (value !== expected)
      fail($sformatf("register %h reads %h %s, expected %h", address, value, when, expected));
  endfunction

  task automatic check_reset_values(input bit every_link, input string when);
    logic [15:0] expected[6];
    expected = '{16'h0000, 16'h0018, 16'h0000, 16'h0010, 16'h0008, 16'(links_cfg)};
    spi_read_burst(CTRL, 6);
    for (int index = 0; index < 6; index++)
      expect_word(CTRL + 16'(index), spi_result[index], expected[index], when);
    spi_read_burst(WINDOW, 16);
    for (int index = 0; index < 16; index++)
      expect_word(WINDOW + 16'(index), spi_result[index], 16'd0, when);
    spi_read_burst(DROPPED_WORDS, 4);
    for (int index = 0; index < 4; index++)
      expect_word(DROPPED_WORDS + 16'(index), spi_result[index], 16'd0, when);
    spi_read_burst(PERF, 16);
    for (int index = 0; index < 16; index++)
      expect_word(PERF + 16'(index), spi_result[index], 16'd0, when);
    if (every_link) begin
      spi_read_burst(DRAIN, 64);
      for (int index = 0; index < 64; index++)
        expect_word(DRAIN + 16'(index), spi_result[index], 16'd0, when);
      foreach (reset_regions[index]) begin
        spi_read_burst(REGION + 16'(4 * reset_regions[index]), 3);
        for (int word = 0; word < 3; word++)
          expect_word(REGION + 16'(4 * reset_regions[index] + word), spi_result[word], 16'd0, when);
      end
    end
  endtask

  // Perf registers against the bus and the core cycles since rst_n
  task automatic check_perf(input bit compare_packets, input string when);
    longint value[7];
    longint cycles;

    // Taken before the read, because every caller waits for the traffic to end
    cycles = core_edges - release_edges;
    spi_read_burst(PERF, 14);
    for (int index = 0; index < 7; index++)
      value[index] = {spi_result[2 * index + 1], spi_result[2 * index]};
    $display("[%0t ps] note: perf %s: lookups %0d (%0d to %0d), updates %0d (%0d to %0d), packets %0d, %0d core cycles since rst_n",
             $time, when, value[0], value[1], value[2], value[3], value[4], value[5], value[6], cycles);
    if (compare_packets && value[6] != longint'(packets_received) - perf_base_packets)
      fail($sformatf("PACKET_COUNT %0d %s, %0d packets received on the bus", value[6], when,
                     longint'(packets_received) - perf_base_packets));
    for (int group = 0; group < 2; group++) begin
      longint count = value[3 * group];
      longint first = value[3 * group + 1];
      longint last = value[3 * group + 2];
      string name = group == 0 ? "LOOKUP" : "UPDATE";
      if (count == 0 && (first != 0 || last != 0))
        fail($sformatf("%s_FIRST %0d and _LAST %0d %s with no event counted", name, first, last, when));
      else if (count != 0 && (first > last || last > cycles || (last - first + 1) * (group + 1) < count))
        fail($sformatf("%s_COUNT %0d, _FIRST %0d, _LAST %0d %s, %0d core cycles since rst_n", name, count,
                       first, last, when, cycles));
    end
  endtask

  task automatic wait_clear_done();
    logic [15:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      spi_read(STATUS, value);
      if (value[1] == 1'b0 && value[2] == 1'b0)
        return;
    end
    fail("bank clear did not end");
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic finish_run();
    int missing;
    realtime quiet_start;
    quiet_start = $realtime;
    wait_ns(2000.0);
    missing = missing_required(-1, 1'b1);
    if (missing != 0)
      fail($sformatf("%0d expected packets never arrived", missing));
    if (word_count != 0)
      fail("request bus stopped inside a packet");
    if (idle_data_cycles != 0)
      fail($sformatf("req_data not 0 in %0d cycles with req_valid low, the first at %0.1f ns", idle_data_cycles,
                     first_idle_data));
    if (changes_on_edge != 0)
      $display("note: %0d request output changes on the req_clk_out edge: no output delay modelled, hold left to timing",
               changes_on_edge);
    else if (hold_misses != 0)
      fail($sformatf("%0d request output changes outside %0.1f to %0.3f ns after req_clk_out", hold_misses,
                     REQ_HOLD, REQ_PERIOD - REQ_SETUP));
    else if (changes_delayed != 0)
      $display("note: request outputs change at least %0.3f ns after req_clk_out", change_min);
    $display("%0d packets received, %0d partial, %0d expected packets above LINKS_CFG left out", packets_received,
             partial_packets, filtered);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Runs

  task automatic test_workload();
    longint value[7];
    logic [15:0] dropped;
    real per_cycle;
    realtime sustained_start;
    realtime sustained_end;
    realtime idle_start;
    longint edges;
    int received;

    load_case("workload");
    run_config();

    // Burst of 200 objects behind one header
    run_phase();
    spi_read(DROPPED_WORDS, dropped);
    if (dropped >= 200)
      fail("every object of the burst was dropped");
    else
      figure("crossings_per_object", 200.0 / real'(200 - int'(dropped)));
    if (200.0 / real'(200 - int'(dropped)) > 1.0)
      fail($sformatf("crossings_per_object above 1.0: %0d of 200 objects dropped", dropped));

    // Lookup stretch
    run_config();
    run_phase();
    run_config();
    for (int index = 0; index < 7; index++)
      read_perf(index, value[index]);
    per_cycle = real'(value[0]) / real'(value[2] - value[1] + 1);
    figure("lookups_per_cycle", per_cycle);
    if (per_cycle < 1.0)
      fail($sformatf("lookups_per_cycle %0.4f below 1.0 (count %0d, first %0d, last %0d)", per_cycle, value[0],
                     value[1], value[2]));
    per_cycle = real'(value[3]) / real'(value[5] - value[4] + 1);
    figure("updates_per_cycle", per_cycle);
    if (per_cycle < 2.0)
      fail($sformatf("updates_per_cycle %0.4f below 2.0 (count %0d, first %0d, last %0d)", per_cycle, value[3],
                     value[4], value[5]));

    // Packets held behind a stopped req_clk
    run_config();
    run_phase();
    if (measure_packets <= 0 || measured_packets != measure_packets)
      fail($sformatf("req_clk figure not measured: %0d of %0d packets", measured_packets, measure_packets));
    else begin
      per_cycle = real'(measured_cycles) / real'(measured_packets);
      figure("req_cycles_per_packet", per_cycle);
      if (per_cycle > 4.0)
        fail($sformatf("req_cycles_per_packet %0.4f above 4.0", per_cycle));
    end

    // Sustained traffic, then idle after the credits refill
    run_config();
    fork
      run_phase();
      begin
        wait (obj_cycle >= phase_base + 80);
        sustained_start = $realtime;
        wait (obj_cycle >= phase_base + 780);
        sustained_end = $realtime;
      end
    join
    $display("FIGURE sustained_start_ns %0.1f", sustained_start);
    $display("FIGURE sustained_end_ns %0.1f", sustained_end);
    spi_expect(STATUS, 16'h0018, "STATUS before the idle stretch");
    received = packets_received;
    edges = req_out_edges;
    expect_quiet_bus = 1'b1;
    idle_start = $realtime;
    wait_ns(6000.0);
    expect_quiet_bus = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (throttle_at(idle_start) || throttle_changed_between(idle_start, $realtime))
      fail("throttle not low throughout the idle stretch");
    if (req_out_edges - edges < 470)
      fail($sformatf("req_clk_out gave %0d edges in 6 us of idle", req_out_edges - edges));
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    check_perf(1'b1, "after the workload");
  endtask

  // rst_n in mid-traffic, then words from the first obj_clk cycle after its release
  task automatic test_reset_pin();
    logic [15:0] value;
    longint lookups;
    realtime fall;
    int unsigned first_cycle;

    load_case("reset_pin");
    run_config();
    fork
      run_phase();
      begin
        wait (obj_cycle >= phase_base + 200);
        #7.1;
        allow_partial = 1'b1;
        rst_n = 1'b0;
        phase_abort = 1'b1;
        #1.0;
        if (req_valid !== 1'b0)
          fail("req_valid not low 1 ns into rst_n");
      end
    join
    for (int index = 0; index < 4; index++)
      queue_word(obj_cycle + 1 + index, index[0] ? object(1, 16) : header(3000 + index), 1'b0);
    repeat (24) begin
      wait_ns(REQ_PERIOD / 2.0);
      if (req_valid !== 1'b0)
        fail("req_valid high while rst_n is low");
    end
    wait (word_queue.size() == 0);
    @(posedge obj_clk);
    #11.0;
    release_reset();
    first_cycle = obj_cycle + 1;
    for (int index = 0; index < 20; index++) begin
      queue_word(first_cycle + 2 * index, header(3100 + index), 1'b0);
      queue_word(first_cycle + 2 * index + 1, object(1, index), 1'b0);
    end
    #(1000.0 - 11.0);
    allow_partial = 1'b0;
    spi_read(STATUS, value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("STATUS %h 1 us after rst_n: clearing and throttle must be set", value));

    // The objects are walked right after the clear, so the cycle stamps are
    // read while the core has run only about 800 cycles since the release
    check_perf(1'b0, "after rst_n in traffic");
    spi_read_burst(MERGE_WINDOW, 3);
    if (spi_result[0] !== 16'd0 || spi_result[1] !== 16'd16 || spi_result[2] !== 16'd8)
      fail("configuration not back at its reset values after rst_n");
    wait_clear_done();
    fall = first_throttle_fall(release_time);
    if (fall < release_time + CLEAR_CYCLES * core_period || fall > release_time + CLEAR_CYCLES * core_period + 1500.0)
      fail($sformatf("throttle fell %0.1f ns after rst_n, expected after the %0d-cycle clear", fall - release_time,
                     CLEAR_CYCLES));
    read_perf(0, lookups);
    spi_read(DROPPED_WORDS, value);
    $display("[%0t ps] note: after rst_n %0d of 20 header and object pairs walked, %0d words dropped", $time,
             lookups, value);
    if (lookups > 20 || lookups < 17)
      fail($sformatf("%0d of the 20 objects sent from the first cycle after rst_n were walked", lookups));
    spi_expect(WINDOW + 16'd1, 16'd0, "WINDOW[1] after rst_n");
    spi_expect(DRAIN, 16'd0, "DRAIN[0] after rst_n");
    spi_expect(REGION + 16'h0082, 16'd0, "region entry after rst_n");
    load_case("reset_pin_after");
    run_config();
    run_phase();
    test_mode_checks();
    short_reset_pin(1'b0);
    short_reset_pin(1'b1);
  endtask

  // rst_n low for 4 ns, less than half of every clock period, on an idle bus
  // or right after a stream of words. From the first obj_clk cycle after it:
  // objects without a header and framing errors in turn, a bad header with
  // an object, then six events of one object each.
  localparam real SHORT_RESET_NS = 4.0;

  task automatic short_reset_pin(input bit busy);
    int unsigned start;
    int unsigned first_cycle;
    longint lookups;
    logic [15:0] value;
    string when;
    when = busy ? "after a short rst_n under words" : "after a short rst_n";
    start = obj_cycle + 2;
    if (busy)
      for (int index = 0; index < 20; index++)
        queue_word(start + index, index[0] ? object(1, 16 + index) : header(3300 + index), 1'b0);
    wait (obj_cycle == start + (busy ? 19 : 0));
    #7.1;
    rst_n = 1'b0;
    #(SHORT_RESET_NS);
    release_reset();
    first_cycle = obj_cycle + 1;
    for (int step = 0; step < 12; step++)
      queue_word(first_cycle + step, object(1, 32 + step), step[0]);
    queue_word(first_cycle + 12, header(3600), 1'b0);
    queue_word(first_cycle + 13, object(1, 48), 1'b0);
    for (int index = 0; index < 6; index++) begin
      queue_word(first_cycle + 16 + 2 * index, header(3400 + index), 1'b0);
      queue_word(first_cycle + 17 + 2 * index, object(1, 64 + index), 1'b0);
    end
    #(1000.0 - SHORT_RESET_NS);
    spi_read(STATUS, value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("STATUS %h 1 us %s: clearing and throttle must be set", value, when));
    wait_clear_done();
    wait_ns(2000.0);

    // The domain's reset synchronizer ignores the words of the first two
    // cycles at most, and every later word counts
    spi_read_burst(DROPPED_WORDS, 4);
    if (spi_result[0] < 16'd5 || spi_result[0] > 16'd7)
      fail($sformatf("DROPPED_WORDS %0d %s, expected 5 to 7", spi_result[0], when));
    expect_word(IGNORED_LINK, spi_result[1], 16'd0, when);
    expect_word(BAD_HEADER, spi_result[2], 16'd1, when);
    if (spi_result[3] < 16'd4 || spi_result[3] > 16'd6)
      fail($sformatf("FRAMING %0d %s, expected 4 to 6", spi_result[3], when));
    read_perf(0, lookups);
    if (lookups != 6)
      fail($sformatf("%0d lookups %s, expected one for each of the 6 events", lookups, when));
  endtask

  // Test modes at the pins. In capture the object domain runs on scan_clk, and
  // each fall of scan_en gives exactly two req_clk pulses at req_clk_out; in
  // shift req_clk_out carries scan_clk alone. Shift may leave any state behind
  // in a scanned netlist, so rst_n follows.
  longint scan_edges = 0;

  always @(posedge scan_clk)
    scan_edges++;

  task automatic test_mode_checks();
    longint lookups;
    longint edges;
    longint scan_start;
    logic [15:0] value;

    spi_write(PERF, 16'd0);
    spi_data.delete();
    for (int index = 0; index < 4; index++)
      spi_data.push_back(16'd0);
    spi_write_burst(DROPPED_WORDS);
    monitor_on = 1'b0;

    // A header for crossing 100 and an object in the unmapped top row, each
    // held for one scan_clk cycle and taken as both halves of a word
    @(negedge scan_clk);
    test_mode = 1'b1;
    obj_pins_held = 1'b1;
    @(posedge scan_clk);
    #10.0;
    obj_valid = 1'b1;
    obj_data = 16'h0064;
    @(posedge scan_clk);
    #10.0;
    obj_data = 16'h1F01;
    @(posedge scan_clk);
    #10.0;
    obj_valid = 1'b0;
    obj_data = 16'h0000;
    repeat (4)
      @(posedge scan_clk);
    @(negedge scan_clk);
    test_mode = 1'b0;
    obj_pins_held = 1'b0;
    wait_ns(100.0);
    monitor_on = 1'b1;
    wait_ns(2000.0);
    spi_read_burst(DROPPED_WORDS, 4);
    for (int index = 0; index < 4; index++)
      expect_word(DROPPED_WORDS + 16'(index), spi_result[index], 16'd0, "after two words in capture mode");
    read_perf(0, lookups);
    if (lookups != 3)
      fail($sformatf("%0d lookups for the object sent in capture mode, expected 3", lookups));

    // Capture requests
    monitor_on = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    for (int request = 0; request < 3; request++) begin
      @(negedge scan_clk);
      #5.0;
      scan_en = 1'b1;
      edges = req_out_edges;
      scan_start = scan_edges;
      repeat (5 + request)
        @(posedge scan_clk);
      @(negedge scan_clk);
      scan_run = 1'b0;
      #5.0;
      if (req_out_edges - edges != scan_edges - scan_start)
        fail($sformatf("req_clk_out gave %0d pulses in shift for %0d scan_clk pulses", req_out_edges - edges,
                       scan_edges - scan_start));
      scan_en = 1'b0;
      edges = req_out_edges;
      wait_ns(300.0);
      if (req_out_edges - edges != 2)
        fail($sformatf("req_clk_out gave %0d pulses for capture request %0d, expected 2", req_out_edges - edges,
                       request));
      scan_run = 1'b1;
    end
    @(negedge scan_clk);
    test_mode = 1'b0;

    rst_n = 1'b0;
    #200.0;
    release_reset();
    #50.0;
    monitor_on = 1'b1;
    #950.0;
    wait_clear_done();
    check_reset_values(1'b1, "after the test modes and rst_n");
  endtask

  task automatic test_reset_obj();
    load_case("reset_obj");
    run_config();
    allow_partial = 1'b0;
    while (stim[stim_pc][63:56] == OP_PHASE) begin
      run_phase();
      run_config();
    end
    check_perf(1'b1, "after the object-side resets");
  endtask

  task automatic test_reset_core();
    realtime clear_end;
    realtime earliest;
    load_case("reset_core");
    run_config();
    allow_partial = 1'b1;
    timed_write_end.delete();
    run_phase();
    allow_partial = 1'b0;
    if (timed_write_end.size() != 2)
      fail("core reset frames not sent");
    else begin
      clear_end = timed_write_end[1];

      // Credits restart at 0 after a core reset, so throttle holds for one drain time past the clear
      earliest = clear_end + CLEAR_CYCLES * core_period + 40 * CROSSING - 150.0;
      if (throttle_fell_between(timed_write_end[0], earliest))
        fail($sformatf("throttle fell %0.1f ns after the core reset ended, before the clear and one drain time",
                       first_throttle_fall(timed_write_end[0]) - clear_end));
    end
    check_perf(1'b0, "after the core reset");

    // Shortest core resets, idle and in traffic
    run_config();
    allow_partial = 1'b1;
    while (stim[stim_pc][63:56] == OP_PHASE) begin
      run_phase();
      run_config();
    end
    allow_partial = 1'b0;
  endtask

  task automatic test_reset_req();
    load_case("reset_req");
    run_config();
    allow_partial = 1'b1;
    timed_write_start.delete();
    timed_write_end.delete();
    fork
      run_phase();

      // From the end of the frame that sets CTRL[2] to the start of the one that clears it
      begin
        wait (timed_write_end.size() == 1);
        wait_ns(200.0);
        while (timed_write_start.size() == 1) begin
          @(negedge req_clk_out);
          if (timed_write_start.size() == 1 && req_valid !== 1'b0)
            fail("req_valid high during the req_clk soft reset");
        end
      end
    join
    allow_partial = 1'b0;
    run_config();
    run_phase();
    check_perf(1'b0, "after the request-side reset");
  endtask

  // Frames back to back, aborted frames and region accesses, under traffic
  task automatic spi_exercise();
    logic [15:0] value;
    logic [15:0] window_value;
    window_value = 16'h0005;
    spi_write(WINDOW + 16'd15, window_value);
    for (int index = 0; index < 12; index++) begin
      window_value = 16'($urandom_range(0, 15));
      spi_write(WINDOW + 16'd15, window_value);
      spi_expect(WINDOW + 16'd15, window_value, "write then read back");
      spi_write(WINDOW + 16'd14, 16'(index));
      spi_expect(WINDOW + 16'd14, 16'(index), "write then read back");
    end

    // Cut inside the data byte, the address and the command
    spi_abort(8'h00, WINDOW + 16'd15, window_value ^ 16'h000F, 8 + 16 + 13);
    spi_expect(WINDOW + 16'd15, window_value, "write cut by spi_cs_n");
    spi_abort(8'h00, WINDOW + 16'd15, window_value ^ 16'h000F, 8 + 9);
    spi_expect(WINDOW + 16'd15, window_value, "write cut in its address");
    spi_abort(8'h80, WINDOW + 16'd14, 16'h0000, 8 + 16 + 8 + 5);
    spi_expect(WINDOW + 16'd14, 16'd11, "read after a cut read");
    spi_abort(8'h00, WINDOW + 16'd15, 16'h0000, 3);
    spi_write(WINDOW + 16'd15, 16'h000A);
    spi_expect(WINDOW + 16'd15, 16'h000A, "write after a frame cut in its command");

    // Command with unknown bits, read-only and unmapped addresses
    spi_begin();
    spi_shift(16'h0001, 8, value);
    spi_shift(WINDOW + 16'd15, 16, value);
    spi_shift(16'h0003, 16, value);
    spi_end();
    spi_expect(WINDOW + 16'd15, 16'h000A, "frame with unknown command bits");
    spi_write(LINKS_CFG, 16'h0001);
    spi_expect(LINKS_CFG, 16'(links_cfg), "write to LINKS_CFG");
    spi_expect(16'h0FFF, 16'h0000, "unmapped address");

    // Region entries during the walk
    foreach (shadow[address]) begin
      if (address >= REGION && address[1:0] == 2'd0) begin
        spi_read_burst(16'(address), 3);
        for (int word = 0; word < 3; word++)
          if (spi_result[word] !== shadow[address + word])
            fail($sformatf("region word %h reads %h, written %h", address + word, spi_result[word],
                           shadow[address + word]));
      end
    end
    spi_data.delete();
    spi_data.push_back(16'hBEEF);
    spi_data.push_back(16'hDEAD);
    spi_data.push_back(16'h802F);
    spi_write_burst(REGION + 16'h03C0);
    spi_read_burst(REGION + 16'h03C0, 3);
    if (spi_result[0] !== 16'hBEEF || spi_result[1] !== 16'hDEAD || spi_result[2][15] !== 1'b1
        || spi_result[2][5:0] !== 6'h2F)
      fail($sformatf("region entry F0 reads %h %h %h", spi_result[0], spi_result[1], spi_result[2]));

    // Burst of four windows and a burst read
    spi_data.delete();
    for (int index = 0; index < 4; index++)
      spi_data.push_back(16'(index + 3));
    spi_write_burst(WINDOW + 16'd12);
    spi_read_burst(WINDOW + 16'd12, 4);
    for (int index = 0; index < 4; index++)
      if (spi_result[index] !== 16'(index + 3))
        fail($sformatf("burst read of WINDOW[%0d] gives %h", 12 + index, spi_result[index]));
  endtask

  task automatic test_spi();
    logic [15:0] value;
    load_case("spi");
    run_config();
    fork
      run_phase();
      spi_exercise();
    join

    // Bank A commit under 7 x 7 windows on its region
    run_config();
    run_phase();

    // A stray write of 0 to address 0 after any frame would clear this soft reset
    spi_write(CTRL, 16'h0001);
    for (int index = 0; index < 10; index++) begin
      spi_write(HOLD_TIME, 16'(20 + index));
      spi_expect(HOLD_TIME, 16'(20 + index), "write then read back");
      spi_write(DRAIN + 16'(index), 16'(index * 37));
      spi_expect(DRAIN + 16'(index), 16'(index * 37), "write then read back");
    end
    spi_expect(CTRL, 16'h0001, "CTRL after twenty frames");
    spi_write(CTRL, 16'h0000);
    check_perf(1'b1, "after the spi traffic");
    commits_during_init();
  endtask

  // Two region commits in one frame while the region banks are still being
  // cleared after rst_n. At the nominal clock the clear is over before a write
  // can arrive, so the core clock runs ten times slower until it has ended.
  task automatic commits_during_init();
    logic [15:0] written[7];
    written = '{16'h1234, 16'h5678, 16'h8003, 16'h0000, 16'h9ABC, 16'hDEF0, 16'h8004};
    rst_n = 1'b0;
    #200.0;
    core_period = 10.0 * CORE_PERIOD;
    release_reset();
    #1000.0;
    spi_data.delete();
    foreach (written[index])
      spi_data.push_back(written[index]);
    spi_write_burst(REGION + 16'h01C0);
    if (spi_frame_end - release_time > 256 * core_period)
      fail("region commits not sent during the bank clear");
    wait_ns(40000.0);
    core_period = CORE_PERIOD;
    wait_clear_done();
    spi_read_burst(REGION + 16'h01C0, 7);
    for (int index = 0; index < 7; index++)
      expect_word(REGION + 16'h01C0 + 16'(index), spi_result[index], index == 3 ? 16'd0 : written[index],
                  "after commits that waited for the bank clear");
  endtask

  task automatic wait_throttle_low(input real timeout);
    realtime start;
    start = $realtime;
    while (throttle_seen !== 1'b0 && $realtime < start + timeout)
      @(negedge req_clk_out);
  endtask

  task automatic test_credit();
    realtime leave;
    realtime fall;
    realtime drain_ns;
    longint edges;
    longint edges_at_leave;
    int first_index;
    drain_ns = 200 * CROSSING;
    load_case("credit");
    run_config();

    // Throttle falls one drain time after the packet left, seen on req_clk_out while idle
    run_phase();
    wait_throttle_low(2.0 * drain_ns);
    if (packet_time.size() != 1)
      fail($sformatf("%0d packets in the first credit phase", packet_time.size()));
    else begin
      leave = packet_time[0];
      edges_at_leave = packet_edges[0];
      fall = first_throttle_fall(leave);
      edges = edges_at_leave;
      if (throttle_at(leave - 1.0) !== 1'b1)
        fail("throttle not high while link 10 has no credit");
      if (fall < 0 || fall < leave + drain_ns - 20.0 || fall > leave + drain_ns + THROTTLE_LATE)
        fail($sformatf("throttle fell %0.1f ns after the packet left, drain time %0.1f ns", fall - leave, drain_ns));
      else
        $display("[%0t ps] note: throttle fell %0.1f ns after the packet left, %0d req_clk_out edges meanwhile",
                 $time, fall - leave, req_out_edges - edges);
      if (req_out_edges - edges < longint'((fall - leave) / REQ_PERIOD) - 2)
        fail("req_clk_out stopped while the request domain was idle");
    end

    // Packet held behind a stopped req_clk: the drain starts when it leaves
    first_index = packet_time.size();
    run_phase();
    wait_throttle_low(2.0 * drain_ns);
    if (packet_time.size() != first_index + 1)
      fail("held packet not received");
    else begin
      leave = packet_time[first_index];
      if (leave < req_start_time)
        fail("packet left while req_clk was stopped");
      fall = first_throttle_fall(req_start_time);
      if (fall < leave + drain_ns - 20.0 || fall > leave + drain_ns + THROTTLE_LATE)
        fail($sformatf("throttle fell %0.1f ns after the held packet left, drain time %0.1f ns", fall - leave,
                       drain_ns));
    end

    // A slot retires while its link waits for credit
    first_index = packet_time.size();
    run_phase();
    begin
      realtime first_leave = -1;
      realtime second_leave = -1;
      for (int index = first_index; index < packet_log.size(); index++) begin
        if (packet_log[index][63:58] != 6'd10)
          continue;
        if ({packet_log[index][51:48], packet_log[index][47:40]} == 12'd70)
          first_leave = packet_time[index];
        if ({packet_log[index][51:48], packet_log[index][47:40]} == 12'd80)
          second_leave = packet_time[index];
      end
      if (first_leave < 0 || second_leave < 0)
        fail("link 10 packets of the waiting phase missing");
      else if (second_leave < first_leave + drain_ns - 100.0)
        fail($sformatf("second link 10 packet left %0.1f ns after the first, inside the drain time",
                       second_leave - first_leave));
    end

    // Every event has a slot of its own and crossings rise with the events
    run_config();
    first_index = packet_time.size();
    run_phase();
    for (int index = first_index + 1; index < packet_log.size(); index++)
      if ({packet_log[index][51:48], packet_log[index][47:40]} < {packet_log[index - 1][51:48], packet_log[index - 1][47:40]}) begin
        fail($sformatf("slot of crossing %0d retired after the younger one of crossing %0d",
                       {packet_log[index][51:48], packet_log[index][47:40]},
                       {packet_log[index - 1][51:48], packet_log[index - 1][47:40]}));
        break;
      end
    check_perf(1'b1, "after the credit phases");
  endtask

  task automatic test_plain(input string name);
    load_case(name);
    run_config();
    while (stim[stim_pc][63:56] == OP_PHASE) begin
      run_phase();
      run_config();
    end
  endtask

  // Every link. All links pending in one slot are served in round-robin order,
  // which with credit everywhere is a rotation of ascending link numbers. Then
  // one packet per link with DEPTH 1: throttle falls one drain time of that
  // link after its packet left, first with distinct DRAIN values, then with 0.
  function automatic int drain_of(int link);
    int value = shadow.exists(int'(DRAIN) + link) ? int'(shadow[int'(DRAIN) + link][9:0]) : 0;
    return value == 0 ? 1 : value;
  endfunction

  task automatic check_drain_readback(input string when);
    spi_read_burst(DRAIN, 64);
    for (int link = 0; link < 64; link++)
      expect_word(DRAIN + 16'(link), spi_result[link],
                  link < links_cfg && shadow.exists(int'(DRAIN) + link) ? shadow[int'(DRAIN) + link] & 16'h03FF : 16'd0,
                  when);
  endtask

  task automatic check_round_robin(input int first_index, input int expected);
    int descents = 0;
    int count = packet_log.size() - first_index;
    int links[$];
    for (int index = first_index; index < packet_log.size(); index++)
      links.push_back(int'(packet_log[index][63:58]));
    if (count != expected)
      fail($sformatf("%0d packets from the slot naming every link, expected %0d", count, expected));
    for (int index = 1; index < count; index++)
      if (links[index] <= links[index - 1])
        descents++;
    if (count > 1 && (descents > 1 || (descents == 1 && links[count - 1] >= links[0])))
      fail($sformatf("links of one slot not served in round-robin order: %p", links));
  endtask

  task automatic check_drains(input int first_index);
    for (int index = first_index; index < packet_log.size(); index++) begin
      int link = int'(packet_log[index][63:58]);
      realtime leave = packet_time[index];
      realtime drain_ns = drain_of(link) * CROSSING;
      realtime fall = first_throttle_fall(leave);
      if (throttle_at(leave - 1.0) !== 1'b1)
        fail($sformatf("throttle low while link %0d has its only credit out", link));
      if (fall < 0 || fall < leave + drain_ns - 20.0 || fall > leave + drain_ns + THROTTLE_LATE)
        fail($sformatf("throttle fell %0.1f ns after the packet of link %0d left, drain time %0.1f ns", fall - leave,
                       link, drain_ns));
    end
  endtask

  task automatic test_links();
    int first_index;
    load_case("links");
    run_config();
    check_drain_readback("after a write to every DRAIN address");

    first_index = packet_log.size();
    run_phase();
    check_round_robin(first_index, 48);

    wait_throttle_low(5000.0);
    run_config();
    first_index = packet_log.size();
    run_phase();
    check_drains(first_index);

    run_config();
    check_drain_readback("after DRAIN 0 to every link");
    first_index = packet_log.size();
    run_phase();
    check_drains(first_index);

    // Drain steps: one link at a time with DRAIN d and then d + 1. The mean
    // time from a packet's departure to the fall of throttle must grow by one
    // crossing, which the window of check_drains alone does not resolve.
    for (int step = 0; step < DRAIN_STEP_COUNT; step++) begin
      realtime delay[2];
      int link[2];
      int drain[2];
      for (int half = 0; half < 2; half++) begin
        wait_throttle_low(5000.0);
        run_config();
        first_index = packet_log.size();
        run_phase();
        check_drains(first_index);
        delay[half] = mean_drain_delay(first_index, link[half]);
        drain[half] = link[half] < 0 ? 0 : drain_of(link[half]);
      end
      if (link[0] < 0 || link[0] != link[1] || drain[1] != drain[0] + 1)
        fail($sformatf("drain step %0d: packets of links %0d and %0d, DRAIN %0d and %0d", step, link[0], link[1],
                       drain[0], drain[1]));
      else if (delay[1] - delay[0] < CROSSING / 2 || delay[1] - delay[0] > 3 * CROSSING / 2)
        fail($sformatf("link %0d: throttle fell %0.1f ns later with DRAIN %0d than with %0d, expected one crossing",
                       link[1], delay[1] - delay[0], drain[1], drain[0]));
      else
        $display("drain step link %0d, DRAIN %0d to %0d: %0.1f ns later", link[1], drain[0], drain[1],
                 delay[1] - delay[0]);
    end
    run_config();
    check_perf(1'b1, "after the link phases");
  endtask

  // Mean time from departure to the next fall of throttle over the packets
  // since first_index, which must all be of one link; link is -1 otherwise.
  function automatic realtime mean_drain_delay(input int first_index, output int link);
    realtime sum = 0;
    int count = 0;
    link = -1;
    for (int index = first_index; index < packet_log.size(); index++) begin
      int this_link = int'(packet_log[index][63:58]);
      realtime fall = first_throttle_fall(packet_time[index]);
      if ((count != 0 && this_link != link) || fall < 0) begin
        link = -1;
        return 0;
      end
      link = this_link;
      sum += fall - packet_time[index];
      count++;
    end
    if (count == 0)
      link = -1;
    return count == 0 ? 0 : sum / count;
  endfunction

  task automatic test_overflow();
    logic [15:0] value;
    load_case("overflow");
    run_config();
    run_phase();
    spi_read(DROPPED_WORDS, value);
    if (value == 16'd0)
      fail("no word dropped by the object FIFO overflow");
    spi_write(BAD_HEADER, 16'd0);
    spi_write(FRAMING, 16'd0);
    run_config();
    run_phase();
    run_config();
    check_perf(1'b1, "after the overflow");
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("case=%s", case_name))
      ;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    if (core_period < CORE_PERIOD * 0.99 || core_period > CORE_PERIOD * 1.01)
      core_period = CORE_PERIOD;
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    power_up();
    case (test_name)
      "workload": test_workload();
      "reset_pin": test_reset_pin();
      "reset_obj": test_reset_obj();
      "reset_core": test_reset_core();
      "reset_req": test_reset_req();
      "spi": test_spi();
      "credit": test_credit();
      "bank_pair": begin
        test_plain("bank_pair");
        test_plain("slots");
        check_perf(1'b1, "after the bank-pair and slot cases");
      end
      "overflow": test_overflow();
      "merge_hold": begin
        test_plain("merge_hold");
        test_links();
      end
      "random": begin
        test_plain($sformatf("random_s%0d", seed));
        check_perf(1'b1, "after the random traffic");
      end
      "case": test_plain(case_name);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
