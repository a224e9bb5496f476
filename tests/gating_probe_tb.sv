// Chip testbench around release 2.1's RTL, printing the load conditions that the RTL leaves implicit
`timescale 1ns/1ps

module gating_probe_tb;

  padma_rrc_tb bench ();

  // As in load_enables_tb, printing starts with the sustained phase and the
  // window is cut later from the bench's FIGURE lines
  localparam int SUSTAINED_PHASE = 3;

  bit started;

  initial begin
    wait (bench.load_id == 1 && bench.phase_index == SUSTAINED_PHASE);
    $display("FIGURE dump_start_ns %0.1f", $realtime);
    started = 1;
  end

  wire core_clock = bench.dut.u_core.core_clk_gated;

  // Per-link counters
  logic [63:0] used_load;
  logic [63:0] owed_load;
  logic [63:0] drain_load;
  logic [63:0] expire_load;
  logic [63:0] waiting_load;
  logic [63:0] used_change;
  logic [63:0] owed_change;
  logic [63:0] drain_change;
  logic [63:0] expire_change;
  logic [63:0] waiting_change;

  for (genvar l = 0; l < 64; l++) begin : link
    logic [3:0] used_seen;
    logic [3:0] owed_seen;
    logic [9:0] drain_seen;
    logic       expire_seen;
    logic       waiting_seen;

    always_comb begin
      used_load[l] = bench.dut.u_core.u_scoreboard.link[l].served.commit
        || bench.dut.u_core.u_scoreboard.link[l].served.expire
        || bench.dut.u_core.u_scoreboard.link[l].served.give_back
        || bench.dut.u_core.u_scoreboard.owe_all;
      owed_load[l] = bench.dut.u_core.u_scoreboard.link[l].served.leave
        || bench.dut.u_core.u_scoreboard.link[l].served.expire
        || bench.dut.u_core.u_scoreboard.owe_all;
      drain_load[l] = bench.dut.u_core.u_scoreboard.link[l].served.drain_timer == 10'd0
        ? bench.dut.u_core.u_scoreboard.link[l].served.owed != 4'd0
          && !bench.dut.u_core.u_scoreboard.link[l].served.expire
          && !bench.dut.u_core.u_scoreboard.clear_busy
        : bench.dut.u_core.u_scoreboard.tick;
      expire_load[l] = bench.dut.u_core.u_scoreboard.link[l].served.expire
        || (bench.dut.u_core.u_scoreboard.tick && bench.dut.u_core.u_scoreboard.link[l].served.drain_timer == 10'd1);
      waiting_load[l] = bench.dut.u_core.u_scoreboard.link[l].served.commit
        || (bench.dut.u_core.u_scoreboard.bank_return_valid[l % 4]
            && !bench.dut.u_core.u_scoreboard.bank_return_clear[l % 4]
            && bench.dut.u_core.u_scoreboard.bank_return_row[4*(l % 4) +: 4] == 4'(l / 4)
            && bench.dut.u_core.u_scoreboard.return_nonzero[l % 4]);
    end

    // A change shows on the edge after the one that made it
    always_comb begin
      used_change[l] = bench.dut.u_core.u_scoreboard.link[l].served.used !== used_seen;
      owed_change[l] = bench.dut.u_core.u_scoreboard.link[l].served.owed !== owed_seen;
      drain_change[l] = bench.dut.u_core.u_scoreboard.link[l].served.drain_timer !== drain_seen;
      expire_change[l] = bench.dut.u_core.u_scoreboard.link[l].served.expire !== expire_seen;
      waiting_change[l] = bench.dut.u_core.u_scoreboard.link[l].served.waiting !== waiting_seen;
    end

    always @(posedge core_clock) begin
      used_seen <= bench.dut.u_core.u_scoreboard.link[l].served.used;
      owed_seen <= bench.dut.u_core.u_scoreboard.link[l].served.owed;
      drain_seen <= bench.dut.u_core.u_scoreboard.link[l].served.drain_timer;
      expire_seen <= bench.dut.u_core.u_scoreboard.link[l].served.expire;
      waiting_seen <= bench.dut.u_core.u_scoreboard.link[l].served.waiting;
    end
  end

  // Queued links, packet buffer and seen maps
  wire       list_write_enable = bench.dut.u_core.u_scoreboard.publish;
  wire [6:0] list_write = bench.dut.u_core.u_scoreboard.list_write;
  wire       buffer_write_enable = bench.dut.u_core.u_scoreboard.staged_valid;
  wire [1:0] buffer_write = bench.dut.u_core.u_scoreboard.buffer_write;
  wire       seen_issue = bench.dut.u_core.u_cone_expander.issue;
  wire       seen_map = bench.dut.u_core.u_cone_expander.active_map;
  wire [7:0] seen_region = bench.dut.u_core.u_cone_expander.region;
  wire       seen_clear = bench.dut.u_core.u_cone_expander.load && bench.dut.u_core.u_cone_expander.next_valid;

  // The values are those before the edge, which the flops sample, and the
  // change vectors belong to the previous line's edge
  always @(posedge core_clock) begin
    if (started) begin
      $display("PROBE %0.1f %h %h %h %h %h %h %h %h %h %h %b %h %b %h %b %b %h %b", $realtime,
               used_load, owed_load, drain_load, expire_load, waiting_load,
               used_change, owed_change, drain_change, expire_change, waiting_change,
               list_write_enable, list_write, buffer_write_enable, buffer_write,
               seen_issue, seen_map, seen_region, seen_clear);
    end
  end

endmodule
