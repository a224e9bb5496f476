# Simulation netlist of a placed stage, written from its DEF

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

read_libraries typ
read_def $::env(STAGE_DEF)
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] \
  $::env(STAGE_NETLIST)
