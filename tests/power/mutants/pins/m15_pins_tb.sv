// Release 3.0 and mutant 15 on the same pins, through resets that come while
// obj_clk is stopped in the object FIFO's reset handshake
`timescale 1ns/1ps

module m15_pins_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real REQ_PERIOD = 12.475;
  localparam real OBJ_PERIOD = 24.95;
  localparam real SCLK_PERIOD = 100.0;
  localparam int FRAME_BITS = 40;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] DROPPED_WORDS = 16'h0020;
  localparam logic [15:0] PERF = 16'h0030;
  localparam logic [15:0] REGION = 16'h4000;

  // Region of every object, mapped to one link in bank A
  localparam int REGION_USED = 8'h21;
  localparam logic [15:0] LINK_USED = 16'd5;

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

  wire        reference_req_clk_out, mutant_req_clk_out;
  wire        reference_req_valid, mutant_req_valid;
  wire        reference_req_throttle, mutant_req_throttle;
  wire [15:0] reference_req_data, mutant_req_data;
  wire        reference_spi_miso, mutant_spi_miso;
  wire [5:0]  reference_scan_out, mutant_scan_out;

  padma_rrc_r30 u_release30 (
    .obj_clk      (obj_clk),
    .obj_valid    (obj_valid),
    .obj_data     (obj_data),
    .req_clk_out  (reference_req_clk_out),
    .req_valid    (reference_req_valid),
    .req_throttle (reference_req_throttle),
    .req_data     (reference_req_data),
    .sclk         (sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (reference_spi_miso),
    .core_clk     (core_clk),
    .req_clk      (req_clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (6'd0),
    .scan_out     (reference_scan_out)
  );

  padma_rrc_m15 u_mutant15 (
    .obj_clk      (obj_clk),
    .obj_valid    (obj_valid),
    .obj_data     (obj_data),
    .req_clk_out  (mutant_req_clk_out),
    .req_valid    (mutant_req_valid),
    .req_throttle (mutant_req_throttle),
    .req_data     (mutant_req_data),
    .sclk         (sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (mutant_spi_miso),
    .core_clk     (core_clk),
    .req_clk      (req_clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (6'd0),
    .scan_out     (mutant_scan_out)
  );

  // Clocks
  // obj_clk stops low after the cycle in which obj_run falls, and a restart
  // gives its first rising edge at once.
  real core_period = CORE_PERIOD;
  bit obj_run = 1'b1;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial forever #(REQ_PERIOD / 2.0) req_clk = ~req_clk;

  initial begin
    #1.3;
    forever begin
      wait (obj_run);
      obj_clk = 1'b1;
      #(OBJ_PERIOD / 2.0);
      obj_clk = 1'b0;
      #(OBJ_PERIOD / 2.0);
    end
  end

  longint core_edges = 0;
  longint obj_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge obj_clk)
    obj_edges++;

  // Comparison
  // Every output of both copies is sampled just before every edge of every
  // clock, from the first release of rst_n on. The first difference of each
  // output in a trial is reported.
  typedef enum int {REQ_CLK_OUT, REQ_VALID, REQ_THROTTLE, REQ_DATA, SPI_MISO, SCAN_OUT, OUTPUTS} output_t;

  string output_names[OUTPUTS] = '{"req_clk_out", "req_valid", "req_throttle", "req_data", "spi_miso", "scan_out"};

  bit comparing = 1'b0;
  bit reset_seen = 1'b0;
  longint compared = 0;
  int trial = 0;
  bit [OUTPUTS-1:0] trial_differed;
  longint restart_core_edges = 0;
  longint restart_obj_edges = 0;
  bit restarted = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge rst_n)
    if (reset_seen)
      comparing = 1'b1;

  clocking every_edge @(posedge core_clk or negedge core_clk or posedge req_clk or negedge req_clk
                        or posedge obj_clk or negedge obj_clk or posedge sclk or negedge sclk);
    input reference_clk_out = reference_req_clk_out, mutant_clk_out = mutant_req_clk_out;
    input reference_valid = reference_req_valid, mutant_valid = mutant_req_valid;
    input reference_throttle = reference_req_throttle, mutant_throttle = mutant_req_throttle;
    input reference_data = reference_req_data, mutant_data = mutant_req_data;
    input reference_miso = reference_spi_miso, mutant_miso = mutant_spi_miso;
    input reference_scan = reference_scan_out, mutant_scan = mutant_scan_out;
    input window = comparing;
  endclocking

  function automatic void compare(output_t index, logic [15:0] reference, logic [15:0] mutant);
    if (reference === mutant || trial_differed[index])
      return;
    trial_differed[index] = 1'b1;
    if (restarted)
      $display("PAIR MISMATCH trial %0d: %s is %0h in release 3.0 and %0h in mutant 15 at %0.3f ns, %0d obj_clk and %0d core_clk rising edges after the restart",
               trial, output_names[index], reference, mutant, $realtime, obj_edges - restart_obj_edges,
               core_edges - restart_core_edges);
    else
      $display("PAIR MISMATCH trial %0d: %s is %0h in release 3.0 and %0h in mutant 15 at %0.3f ns, before the restart",
               trial, output_names[index], reference, mutant, $realtime);
  endfunction

  always @(every_edge)
    if (every_edge.window) begin
      compared++;
      compare(REQ_CLK_OUT, 16'(every_edge.reference_clk_out), 16'(every_edge.mutant_clk_out));
      compare(REQ_VALID, 16'(every_edge.reference_valid), 16'(every_edge.mutant_valid));
      compare(REQ_THROTTLE, 16'(every_edge.reference_throttle), 16'(every_edge.mutant_throttle));
      compare(REQ_DATA, every_edge.reference_data, every_edge.mutant_data);
      compare(SPI_MISO, 16'(every_edge.reference_miso), 16'(every_edge.mutant_miso));
      compare(SCAN_OUT, 16'(every_edge.reference_scan), 16'(every_edge.mutant_scan));
    end

  // Probes inside both copies, for the report
  wire mutant_stage2 = u_mutant15.u_core.u_obj_fifo.u_sync_rd_request.stage2;
  wire reference_busy = u_release30.u_core.u_obj_fifo.busy_core;
  wire mutant_busy = u_mutant15.u_core.u_obj_fifo.busy_core;
  wire reference_wake = u_release30.u_core.core_wake;
  wire mutant_wake = u_mutant15.u_core.core_wake;

  bit busy_differed = 1'b0;
  bit wake_differed = 1'b0;

  always @(posedge core_clk) begin
    if (comparing && reference_busy !== mutant_busy)
      busy_differed = 1'b1;
    if (comparing && reference_wake !== mutant_wake)
      wake_differed = 1'b1;
  end

  // SPI master, mode 0
  // The bench goes on with release 3.0's reading. The mutant's goes to
  // mutant_sampled and differing words to read_differences.
  logic [15:0] mutant_sampled;
  string read_differences;

  task automatic spi_shift(input logic [15:0] value, input int bits, output logic [15:0] sampled);
    sampled = 16'd0;
    mutant_sampled = 16'd0;
    for (int index = bits - 1; index >= 0; index--) begin
      spi_mosi = value[index];
      #(SCLK_PERIOD / 2.0 - 1.0);
      sampled[index] = reference_spi_miso;
      mutant_sampled[index] = mutant_spi_miso;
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
    spi_write_burst(address, '{value});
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
      if (value !== mutant_sampled)
        read_differences = {read_differences, $sformatf(" %h:%0d/%0d", address + 16'(index), value, mutant_sampled)};
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD);
  endtask

  // Object bus, DDR, each half launched 3 ns after its edge
  function automatic logic [31:0] header(int crossing);
    return {20'd0, crossing[11:0]};
  endfunction

  function automatic logic [31:0] object(int kind, int region);
    return {kind[3:0], region[7:4], 4'h8, region[3:0], 4'h8, 12'h0};
  endfunction

  task automatic send_words(input logic [31:0] words[$]);
    foreach (words[index]) begin
      @(posedge obj_clk);
      #3.0;
      obj_valid = 1'b1;
      obj_data = words[index][31:16];
      @(negedge obj_clk);
      #3.0;
      obj_data = words[index][15:0];
    end
    @(posedge obj_clk);
    #3.0;
    obj_valid = 1'b0;
    obj_data = 16'd0;
  endtask

  // Header and object pairs back to back, crossings from first on
  task automatic send_events(input int first, input int count);
    logic [31:0] words[$];
    for (int index = 0; index < count; index++) begin
      words.push_back(header(first + index));
      words.push_back(object(1, REGION_USED));
    end
    send_words(words);
  endtask

  task automatic stop_obj_clk();
    obj_run = 1'b0;
    if (obj_clk)
      @(negedge obj_clk);
  endtask

  // One trial
  // prime: the reset whose handshake obj_clk stops in (pin, core or obj)
  // stop: obj_clk rising edges before the stop, from the release of rst_n or
  //   from the last sclk edge of the CTRL write that ends the soft reset
  // second: rst_n pulse, or the CTRL value written and then cleared
  // wait_ns: after the second reset, with obj_clk still stopped
  // phase_ns: restart after a rising core_clk edge
  // idle_ns: from the restart to the first word
  typedef struct {
    string prime;
    int    stop;
    string second;
    real   wait_ns;
    real   phase_ns;
    real   idle_ns;
  } trial_t;

  int stale_trials = 0;
  int busy_trials = 0;
  int wake_trials = 0;
  int differing_trials = 0;
  int unexplained_trials = 0;
  int output_trials[OUTPUTS] = '{default: 0};

  task automatic run_trial(input trial_t setting);
    logic [15:0] counts[$];
    logic [15:0] perf[$];
    logic [15:0] status[$];
    bit stale;
    string outputs;
    trial++;
    trial_differed = '0;
    busy_differed = 1'b0;
    wake_differed = 1'b0;
    restarted = 1'b0;
    read_differences = "";

    // Full reset with every clock running
    obj_run = 1'b1;
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;

    // Handshake under way
    if (setting.prime == "pin") begin
      repeat (setting.stop) @(posedge obj_clk);
      stop_obj_clk();
    end else begin
      #1000.0;
      spi_write(CTRL, (setting.prime == "core") ? 16'h0002 : 16'h0001);
      fork
        spi_write(CTRL, 16'h0000);
        begin
          repeat (FRAME_BITS) @(posedge sclk);
          repeat (setting.stop) @(posedge obj_clk);
          stop_obj_clk();
        end
      join
    end
    stale = mutant_stage2;

    // Second reset with obj_clk stopped, and the region entry. After rst_n
    // the entry is written only if the wait leaves time for it.
    if (setting.second == "pin") begin
      #50.0;
      rst_n = 1'b0;
      #100.0;
      rst_n = 1'b1;
      if (setting.wait_ns >= 1000.0)
        spi_write_burst(REGION + 16'(4 * REGION_USED), '{16'h000F, 16'h0000, 16'h8000 | LINK_USED});
    end else begin
      spi_write_burst(REGION + 16'(4 * REGION_USED), '{16'h000F, 16'h0000, 16'h8000 | LINK_USED});
      spi_write(CTRL, setting.second.atohex());
      spi_write(CTRL, 16'h0000);
    end
    #(setting.wait_ns);

    // Restart, traffic and the counters
    @(posedge core_clk);
    #(setting.phase_ns);
    restart_core_edges = core_edges;
    restart_obj_edges = obj_edges;
    restarted = 1'b1;
    obj_run = 1'b1;
    #(setting.idle_ns);
    send_events(100, 24);
    #3000.0;
    spi_read_burst(STATUS, 1, status);
    spi_read_burst(DROPPED_WORDS, 4, counts);
    spi_read_burst(PERF, 14, perf);
    #3000.0;

    outputs = "";
    for (int index = 0; index < OUTPUTS; index++)
      if (trial_differed[index]) begin
        outputs = {outputs, " ", output_names[index]};
        output_trials[index]++;
      end
    if (stale) stale_trials++;
    if (busy_differed) busy_trials++;
    if (wake_differed) wake_trials++;
    if (trial_differed != '0) differing_trials++;
    if (trial_differed != '0 && !stale) unexplained_trials++;
    $display("PAIR TRIAL %0d prime %s stop %0d second %s wait %0.0f phase %0.2f idle %0.0f: stage2 %0d, busy_core %s, core_wake %s, pins %s | dropped %0d lookups %0d first %0d%s%s",
             trial, setting.prime, setting.stop, setting.second, setting.wait_ns, setting.phase_ns,
             setting.idle_ns, stale, busy_differed ? "apart" : "equal", wake_differed ? "apart" : "equal",
             (outputs == "") ? "equal" : {"apart:", outputs}, counts[0], perf[0], perf[2],
             (read_differences == "") ? "" : " | reads apart (3.0/mutant)", read_differences);
  endtask

  // Sweep
  // The stop runs over the window in which stage2 is set, with one stop on
  // each side. The core soft reset holds stage2 set until its release.
  string primes[$] = '{"pin", "core", "obj"};
  string seconds[$] = '{"pin", "3", "7", "1", "2"};
  real waits[$] = '{200.0, 3000.0, 12000.0};
  real phases[$] = '{0.7, 4.9};
  real idles[$] = '{0.0, 3000.0};
  int stop_first = 0;
  int stop_last = 7;

  initial begin
    string only_prime;
    string only_second;
    real only_wait;
    trial_t setting;
    if ($value$plusargs("prime=%s", only_prime))
      primes = '{only_prime};
    if ($value$plusargs("second=%s", only_second))
      seconds = '{only_second};
    void'($value$plusargs("stop_first=%d", stop_first));
    void'($value$plusargs("stop_last=%d", stop_last));
    if ($test$plusargs("quick")) begin
      waits = '{12000.0};
      phases = '{0.7};
      idles = '{0.0};
    end
    if ($value$plusargs("wait_ns=%f", only_wait))
      waits = '{only_wait};

    #1.0;
    rst_n = 1'b0;
    foreach (primes[p])
      for (int stop = stop_first; stop <= stop_last; stop++)
        foreach (seconds[s])
          foreach (waits[w])
            foreach (phases[f])
              foreach (idles[i]) begin
                setting = '{primes[p], stop, seconds[s], waits[w], phases[f], idles[i]};
                run_trial(setting);
              end

    $display("PAIR SUMMARY %0d trials, %0d with stage2 set at the stop, %0d with busy_core apart, %0d with core_wake apart, %0d with a pin apart, %0d edge samples",
             trial, stale_trials, busy_trials, wake_trials, differing_trials, compared);
    for (int index = 0; index < OUTPUTS; index++)
      $display("PAIR OUTPUT %s apart in %0d trials", output_names[index], output_trials[index]);

    // A difference without stage2 set at the stop cannot come from mutant 15
    if (compared == 0)
      $display("PAIR FAIL (no edge compared)");
    else if (unexplained_trials != 0)
      $display("PAIR FAIL (%0d trials differ without stage2 set at the stop)", unexplained_trials);
    else if (differing_trials != 0)
      $display("PAIR DIFFER (%0d trials, each with stage2 set at the stop)", differing_trials);
    else
      $display("PAIR EQUAL");
    $finish;
  end

endmodule
