// Chip testbench's workload run, timed by phase and by SPI traffic for the power figures
`timescale 1ns/1ps

module workload_timeline_tb;

  padma_rrc_tb bench ();

  realtime spi_busy_ns = 0.0;
  realtime spi_fall_ns = 0.0;
  int spi_frames = 0;
  realtime first_object_ns[int];
  realtime phase_done_ns[int];

  // SPI frames
  always @(negedge bench.spi_cs_n) begin
    spi_fall_ns = $realtime;
    spi_frames++;
  end

  always @(posedge bench.spi_cs_n)
    spi_busy_ns += $realtime - spi_fall_ns;

  // Objects and the end of each phase of the workload case
  always @(posedge bench.obj_valid) begin
    if (bench.load_id == 1) begin
      if (!first_object_ns.exists(bench.phase_index))
        first_object_ns[bench.phase_index] = $realtime;
    end
  end

  always @(bench.phase_index)
    if (bench.load_id == 1 && bench.phase_index > 0)
      phase_done_ns[bench.phase_index - 1] = $realtime;

  final begin
    $display("FIGURE timeline_end_ns %0.1f", $realtime);
    $display("FIGURE spi_frames %0d", spi_frames);
    $display("FIGURE spi_busy_ns %0.1f", spi_busy_ns);
    foreach (phase_done_ns[phase]) begin
      if (first_object_ns.exists(phase))
        $display("FIGURE phase_%0d_first_object_ns %0.1f", phase, first_object_ns[phase]);
      $display("FIGURE phase_%0d_done_ns %0.1f", phase, phase_done_ns[phase]);
    end
  end

endmodule
