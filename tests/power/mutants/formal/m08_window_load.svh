// Window registers of mutant 8

`ifdef TWINS
// They load on every opening of their gate in the mutant, so they are twins
// only while a walk is under way, which is when the walk reads them.
always_comb begin
  if (reference.position_valid) begin
    window_eta_last: assert (reference.eta_last == gated.eta_last);
    window_phi_first: assert (reference.phi_first == gated.phi_first);
    window_phi_last: assert (reference.phi_last == gated.phi_last);
    window_position_slot: assert (reference.position_slot == gated.position_slot);
  end
end

// The lookup slot follows position_slot one edge later. Where the window
// gate did not open on the last edge, the two are equal on each side.
always_comb begin
  if (reference.position_valid && !gated.window_loaded) begin
    look_follows_reference: assert (reference.look_slot == reference.position_slot);
    look_follows_gated: assert (gated.look_slot == gated.position_slot);
  end
end
`endif
