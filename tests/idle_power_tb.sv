// Chip testbench around the routed netlist, dumping activity for the idle-power check
`timescale 1ns/1ps

module idle_power_tb;

  padma_rrc_tb bench ();

  // The workload's fourth phase is the sustained one and the idle stretch
  // follows it, so the dump starts with that phase to keep the file small.
  // The windows themselves are cut later from the bench's FIGURE lines.
  localparam int SUSTAINED_PHASE = 3;

  string vcd_file = "idle_power.vcd";

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file))
      ;
    wait (bench.load_id == 1 && bench.phase_index == SUSTAINED_PHASE);
    $display("FIGURE dump_start_ns %0.1f", $realtime);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
  end

endmodule
