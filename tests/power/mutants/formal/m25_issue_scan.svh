// Scan issue flag of bank 0 in mutant 25

`ifdef TWINS
// The flag has no reset, but clear_busy is set while rst_n is low, so the
// flag loads 0 on every clk edge in reset.
always_comb begin
  issue_scan_released: assert (!rst_n || reference.bank[0].issue_scan == gated.bank[0].issue_scan);
end
`endif
