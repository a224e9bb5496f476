// Release 2.1 facts behind the transmitter's gate
// The gate opens on send or valid_flop, so the word count and data flop must
// already be clear whenever valid_flop is low. Both clear in the cycle after
// the last send, which is the cycle in which valid_flop falls.
`ifdef TWINS
always_comb begin
  count_clear_when_idle: assert (reference.word_count == 2'd0 || reference.valid_flop);
  data_clear_when_idle: assert (reference.data_flop == 16'd0 || reference.valid_flop);
end
`endif
