# Trial: spare grid with 250 um margins, density 0.45

source flow/padma_rrc64/setup.tcl
set result_dir build/trials/spares250
set report_dir $result_dir/reports

set spare_margin 250.0
set place_density 0.45
