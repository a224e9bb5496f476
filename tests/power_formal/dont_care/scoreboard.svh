// Bitmap engine returns
// A link's bitmap sits in bank link % 4, so a take returns on the bank of
// the link being taken, while that take is in flight. The scoreboard's own
// assertion take_returns_only_when_expected states the second half.
always_comb begin
  take_returns_on_its_bank: assume (!reference.take_return
                                    || (reference.take_in_flight
                                        && bank_return_valid[reference.take_link[1:0]]));
end
