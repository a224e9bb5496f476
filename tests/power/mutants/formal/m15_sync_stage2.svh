// Second stage of the read request synchronizer of mutant 15

`ifdef TWINS
// The stage has no reset, but it loads the cleared first stage on every
// wr_clk edge while wr_rst_n is low.
always_comb begin
  stage2_released: assert (!wr_rst_n || reference.u_sync_rd_request.stage2 == gated.u_sync_rd_request.stage2);
end
`endif
