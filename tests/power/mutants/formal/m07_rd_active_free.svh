// Read-side handshake flag of mutant 7

`ifdef TWINS
// The flag has no reset, but it loads 0 on every rd_clk_free edge while
// rd_rst_n is low, and the synchronizer holds rd_rst_n low for two of them.
always_comb begin
  rd_active_free_released: assert (!rd_rst_n || reference.rd_active_free == gated.rd_active_free);
end
`endif
