// Pin register and buffer indices
// pin_data loads only after a read in release 3.0, so it is compared only
// while data_at_pins marks it as holding a word. The buffer has three
// entries, and an index of 3 would read a word that the solver may choose
// apart on the two sides.
`ifdef TWINS
always_comb begin
  pin_data_when_used: assert (!reference.data_at_pins || reference.pin_data == gated.pin_data);
  buffer_index: assert (reference.buffer_head != 2'd3 && reference.buffer_tail != 2'd3);
end
`endif
