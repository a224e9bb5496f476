# Hand-off read-back: the written SDC of one mode against the hand-off netlist and one corner's SPEF

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

# Another level's folder, such as an ECO's
if {[info exists ::env(RESULT_DIR)]} {
  set result_dir $::env(RESULT_DIR)
  set report_dir $result_dir/reports
}

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)

read_libraries $corner
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/$design.$corner.spef
read_sdc $handoff_dir/$design.$mode.sdc
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early

set file $handoff_dir/readback.$mode.$corner.txt
report_parasitic_annotation > $file
set channel [open $file a]
puts $channel "$mode $corner: netlist $design.v, $design.$corner.spef, $design.$mode.sdc"
puts $channel "worst setup slack [format %.3f [worst_slack -max]] ns, worst hold slack [format %.3f [worst_slack -min]] ns"
puts $channel "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
close $channel
puts "readback: $mode at $corner written"
