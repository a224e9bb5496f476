// Bitmap banks with a shared free read word (bitmap_macro_free.sv)
// Reads leave the content alone, so the two sides may read in different
// cycles, but where both read they must read the same row.
for (genvar b = 0; b < 4; b++) begin : bank_pins
  always_comb begin
    writes_equal: assert (reference.bank[b].u_sram.write_enable == gated.bank[b].u_sram.write_enable
        && (!reference.bank[b].u_sram.write_enable
            || (reference.bank[b].u_sram.write_address == gated.bank[b].u_sram.write_address
                && reference.bank[b].u_sram.write_data == gated.bank[b].u_sram.write_data)));
    reads_same_row: assert (!(reference.bank[b].u_sram.read_enable && gated.bank[b].u_sram.read_enable)
        || reference.bank[b].u_sram.read_address == gated.bank[b].u_sram.read_address);
  end
end
