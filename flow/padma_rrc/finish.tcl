# Fill cells, final checks and the final database, DEF and netlist

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set ::clock_tree_built 1
load_stage $result_dir/5_route.odb {slow fast}
set_propagated_clock [all_clocks]

# Fill
# Decap cells break the kit's Metal1 spacing rule (M1.b) next to some
# cells, so the rows are filled with plain fill cells alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Checks on the finished layout
drt::check_drc -output_file $report_dir/6_final.drc.rpt
check_antennas -report_file $report_dir/6_final.antenna.rpt
write_flow_checks $report_dir/6_final.checks.rpt

save_stage 6_final
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $result_dir/6_final.v

# Timing on the extracted wires, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef
report_stage_timing 6_final.slow slow
report_stage_timing 6_final.fast fast
report_clock_skew -digits 3 > $report_dir/6_final.skew.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
