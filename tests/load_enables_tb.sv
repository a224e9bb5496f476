// Chip testbench around the flat RTL, dumping load enables and clocks for scripts/load_enables.py
`timescale 1ns/1ps

module load_enables_tb;

  padma_rrc_tb bench ();

  load_enables_signals signals ();

  // As in idle_power_tb, the dump starts with the sustained phase and the
  // window is cut later from the bench's FIGURE lines
  localparam int SUSTAINED_PHASE = 3;

  string vcd_file = "load_enables.vcd";

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file))
      ;
    wait (bench.load_id == 1 && bench.phase_index == SUSTAINED_PHASE);
    $display("FIGURE dump_start_ns %0.1f", $realtime);
    $dumpfile(vcd_file);
    signals.dump();
  end

endmodule
