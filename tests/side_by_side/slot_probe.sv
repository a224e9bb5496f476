// Walker and slot table events of the chip testbench, in core cycles after the phase's start
module slot_probe;
  real from_cycle = 0;
  real to_cycle = 0;

  initial begin
    void'($value$plusargs("probe_from=%f", from_cycle));
    void'($value$plusargs("probe_to=%f", to_cycle));
  end

  // Values are those of the cycle that the edge ends
  always @(posedge padma_rrc_tb.dut.u_core.core_clk_gated) begin
    real cycle;
    string line;
    cycle = ($realtime - padma_rrc_tb.phase_origin) / (padma_rrc_tb.CROSSING / 3.0);
    if (padma_rrc_tb.phase_origin > 0 && cycle >= from_cycle && cycle <= to_cycle) begin
      line = "";

      // Walker
      if (padma_rrc_tb.dut.u_core.u_cone_expander.header_retire)
        line = {line, $sformatf(" header %0d", padma_rrc_tb.dut.u_core.u_cone_expander.word[11:0])};
      if (padma_rrc_tb.dut.u_core.u_cone_expander.load)
        line = {line, $sformatf(" load %h on slot %0d", padma_rrc_tb.dut.u_core.u_cone_expander.word,
                                padma_rrc_tb.dut.u_core.u_cone_expander.event_slot)};
      if (padma_rrc_tb.dut.u_core.u_cone_expander.look_valid)
        line = {line, $sformatf(" lookup %h", padma_rrc_tb.dut.u_core.u_cone_expander.look_region)};

      // Slot table
      if (padma_rrc_tb.dut.u_core.u_slot_table.match_accept)
        line = {line, $sformatf(" match %0d", padma_rrc_tb.dut.u_core.u_slot_table.match_crossing)};
      if (padma_rrc_tb.dut.u_core.u_slot_table.match_done)
        line = {line, $sformatf(" matched slot %0d", padma_rrc_tb.dut.u_core.u_slot_table.match_slot)};
      if (padma_rrc_tb.dut.u_core.u_slot_table.close_take)
        line = {line, $sformatf(" close proposed %0d", padma_rrc_tb.dut.u_core.u_slot_table.close_index)};
      if (padma_rrc_tb.dut.u_core.u_slot_table.close_notify)
        line = {line, $sformatf(" closed %0d", padma_rrc_tb.dut.u_core.u_slot_table.close_proposal_slot)};
      else if (padma_rrc_tb.dut.u_core.u_slot_table.close_proposal)
        line = {line, " proposal lapsed"};
      if (padma_rrc_tb.dut.u_core.crossing_tick)
        line = {line, " tick"};

      // Open slots as slot:first crossing/hold left
      line = {line, $sformatf(" | walk %b on %0d |", padma_rrc_tb.dut.u_core.u_cone_expander.walk_busy,
                              padma_rrc_tb.dut.u_core.u_cone_expander.walk_slot)};
      for (int slot = 0; slot < 32; slot++)
        if (padma_rrc_tb.dut.u_core.u_slot_table.state[slot] == 2'd1)
          line = {line, $sformatf(" %0d:%0d/%0d", slot, padma_rrc_tb.dut.u_core.u_slot_table.first[slot],
                                  padma_rrc_tb.dut.u_core.u_slot_table.hold_left[slot])};
      $display("cycle %0.1f:%s", cycle, line);
    end
  end
endmodule
