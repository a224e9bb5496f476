// Bank A read data of mutant 19

`ifdef TWINS
// A write to bank A also loads its output register in the mutant, and a
// read of bank B alone then copies that word into entry_a. The unit reads
// entry_a only for a walk, a map rebuild, a bank B commit or a bank A
// configuration read, so it is compared only in those cycles.
always_comb begin
  if (reference.walk_d2 || reference.rebuild_d2
      || (reference.commit_d2 && (reference.commit_bank_d2 || gated.commit_bank_d2))
      || (reference.read_d2 && !(reference.read_bank_d2 && gated.read_bank_d2))) begin
    entry_a_when_used: assert (reference.entry_a == gated.entry_a);
  end
end
`endif
