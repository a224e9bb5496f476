# Setup and hold slack at the clock gates' enable pins, for one mode and corner

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl
source $gated_clocks

set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
set ::clock_tree_built 1

read_libraries $corner
read_db $result_dir/$stage.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_wire_values

# Routed stages are extracted, the tree stage is estimated from the placement
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/$stage.gate_checks.$mode.$corner.spef
  read_spef $report_dir/$stage.gate_checks.$mode.$corner.spef
}

report_gate_checks $report_dir/$stage.gate_checks.$mode.$corner.txt $corner
