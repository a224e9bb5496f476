# Trial: routability-driven global placement aiming at 0.8 of the routing
# capacity

source flow/padma_rrc64/setup.tcl
set result_dir build/trials/routability
set report_dir $result_dir/reports

set place_routability_driven 1
set place_routability_target 0.8
