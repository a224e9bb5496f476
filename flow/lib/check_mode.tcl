# Constraint checks of one mode on the placed database

source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

load_stage $result_dir/3_place.odb slow
estimate_parasitics -placement
write_timing_checks $report_dir/3_place.$::env(MODE).checks.rpt
