// Slot tags of the region lookup

`ifdef TWINS
// Each slot tag register holds the lookup slot of one, two or three edges
// earlier on each copy, so it is compared only where a valid bit of the same
// age says that slot was looked up.
always_comb begin
  if (reference.walk_d1) begin
    slot_d1_when_walked: assert (reference.slot_d1 == gated.slot_d1);
  end
  if (reference.walk_d2) begin
    slot_d2_when_walked: assert (reference.slot_d2 == gated.slot_d2);
  end
  if (reference.second_valid) begin
    second_slot_when_valid: assert (reference.second_slot == gated.second_slot);
  end
end

// The update gate also opens on slot_loaded, which differs between the
// copies. Where none of its other terms is set, every lane register
// already holds its input, so a copy that loads changes nothing.
always_comb begin
  if (!(reference.entry_loaded || reference.walk_d2 || reference.walk_d3
        || reference.second_valid || reference.second_d1)) begin
    lane0_holds_input: assert (reference.upd0_link == reference.a_link
                               && reference.upd0_mask == reference.entry_a[31:0]);
    lane1_holds_input: assert (reference.upd1_link == reference.b_link
                               && reference.upd1_mask == reference.entry_b[31:0]);
    second_holds_input: assert (reference.second_link == reference.b_link
                                && reference.second_mask == reference.entry_b[31:0]);
  end
end
`endif
