# Flat word-level RTL with load enables on the flip-flops, for yosys -c

foreach lib $::env(LOAD_ENABLES_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_slang --ignore-assertions --allow-use-before-declare --top padma_rrc {*}$::env(LOAD_ENABLES_RTL)
yosys hierarchy -top padma_rrc

yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean

# Small arrays become flip-flops, one enable per word. Synchronous resets
# stay in the data logic, so an enable is every condition that loads the
# register, the reset included.
yosys memory
yosys opt_dff -nosdff

# Enables of the same logic become one net, so they form one group. The
# flip-flops are left out, because equal registers must still count apart.
yosys opt_merge t:*dff* %n
yosys opt_clean

# Cells that the Verilog writer can't print are mapped here, before the
# nets are named, so the JSON and the Verilog stay one netlist
yosys bmuxmap
yosys demuxmap
yosys bwmuxmap
yosys opt_clean

# Nets without an RTL name get short ones that the simulator dumps as they
# are and the JSON shares
yosys rename -enumerate -pattern n%
yosys tee -o $::env(LOAD_ENABLES_OUT)/flat.stat stat

yosys write_json $::env(LOAD_ENABLES_OUT)/flat.json
yosys write_verilog -noattr $::env(LOAD_ENABLES_OUT)/flat.v
