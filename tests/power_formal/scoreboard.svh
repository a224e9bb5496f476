// Bitmap engine interface
// The engine accepts a bank request only while the request is valid, and the
// scan registers' gate relies on that: 2.1 counts scan_row on any accept.
always_comb begin
  accept_only_requests: assume ((bank_request_accept & ~reference_bank_request_valid) == 4'd0);
end
