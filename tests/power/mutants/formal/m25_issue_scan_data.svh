// Bank 0 read data of mutant 25

`ifdef TWINS
// A scan flag left set at the reset makes the mutant read bank 0 once more
// in reset, so its macro output, read data and return data may differ from
// release 2.1 until the next read. Each is compared where it is used: the
// macro output in the fetch stage, the read data in the merge stage and the
// return data while it is valid.
always_comb begin
  macro_output_when_fetched: assert (!(reference.bank[0].fetch_update || reference.bank[0].fetch_scan
      || reference.bank[0].fetch_take)
      || reference.bank[0].u_sram.u_macro.u_model.a_dout == gated.bank[0].u_sram.u_macro.u_model.a_dout);
  read_data_when_merged: assert (!(reference.bank[0].merge_update || reference.bank[0].merge_scan
      || reference.bank[0].merge_take) || reference.bank[0].read_data_q == gated.bank[0].read_data_q);
  return_data_when_valid: assert (!reference.bank[0].return_valid
      || reference.bank[0].return_data == gated.bank[0].return_data);
end
`endif
