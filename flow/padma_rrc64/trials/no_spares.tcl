# Trial: no spare cells

source flow/padma_rrc64/setup.tcl
set result_dir build/trials/no_spares
set report_dir $result_dir/reports

set spare_plan ""
