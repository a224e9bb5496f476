// Hold counters of mutant 27

`ifdef TWINS
// Each slot's counter is read only while the slot is open (state 1), and it
// starts free because the mutant leaves it out of the reset.
for (genvar s = 0; s < 32; s++) begin : hold_left_when_open
  always_comb begin
    if (2'(reference.state[s]) == 2'd1) begin
      equal: assert (reference.hold_left[s] == gated.hold_left[s]);
    end
  end
end
`endif
