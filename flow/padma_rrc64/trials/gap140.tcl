# Trial: 140 um between the bitmap bank columns, density 0.45

source flow/padma_rrc64/setup.tcl
set result_dir build/trials/gap140
set report_dir $result_dir/reports

set block_gap 140.0
set place_density 0.45
