# Global route, timing at the global routes, antennas and detailed route

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set ::clock_tree_built 1
load_stage $result_dir/4_cts.odb {slow fast}
set_propagated_clock [all_clocks]

# Test modes
# Shift and capture clock every domain through scan_clk, so crossings that
# the functional constraints cut are timed there for hold. Both modes are
# timed beside func at both corners, and repairs see all of them.
proc add_test_modes {corners} {
  global platform cell_corner pad_corner sram_corner macros
  read_sdc -mode func $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach mode {shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_mode func
    foreach corner $corners {
      set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib \
        $platform/lib/sg13g2_io_$pad_corner($corner).lib]
      foreach macro $macros {
        lappend libraries [macro_file $macro lib $sram_corner($corner)]
      }
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
}

add_test_modes {slow fast}
leave_request_hold_to_design {func shift capture}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Layers
# Metal2 and Metal3 carry the cells' pin access and most short nets, so they
# keep the most room in reserve. The tree's trunk goes on Metal4 and Metal5.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route
# The reserve above leaves a few edges at the channel ends of the lower row's
# gaps over their adjusted capacity, though within their tracks. The route
# is kept on the tracks, because wires squeezed between them are left to the
# kit's DRC deck.
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -allow_congestion -keep_to_tracks -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt.slow slow
report_stage_timing 5_1_grt.fast fast

# Repair at the global routes
# Sign-off extracts the slow corner with 12% more capacitance than the
# nominal rules that the flow uses, so repair keeps that much in hand
repair_design -cap_margin $route_repair_margin -slew_margin $route_repair_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing 5_2_grt_repaired.slow slow
report_stage_timing 5_2_grt_repaired.fast fast
save_stage 5_1_grt

# Antennas on the global routes, with room kept below the limits for the
# detailed wires
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement

# Detailed route
detailed_route -output_drc $report_dir/5_route.drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_route.antenna.rpt

# The database is written ahead of extraction, which drops the router's patches
save_stage 5_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/5_route.spef
read_spef $result_dir/5_route.spef
report_stage_timing 5_route.slow slow
report_stage_timing 5_route.fast fast
report_checks -path_delay min -scenes {shift_slow shift_fast capture_slow capture_fast} -group_path_count 10 \
  -format end -digits 3 > $report_dir/5_route.test_modes.rpt
report_clock_skew -digits 3 > $report_dir/5_route.skew.rpt
