# Scan flop swap after the floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/padma_rrc/setup.tcl

load_stage $result_dir/2_1_floorplan.odb

# The OCC counters and the synchronizers stay plain flops
swap_scan_flops $scan_skip_patterns

# Spare cells, where the level has them: their flops are scan flops from the
# start
if {$spare_plan ne ""} {
  source $spare_plan
}

save_stage 2_2_scan
