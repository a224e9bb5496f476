# Hand-off views of the final database, one view, mode and corner a session

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set sdc constraints/$mode.sdc
set ::clock_tree_built 1

# Writes one view and adds its line to the manifest
proc write_view {kind file args} {
  global handoff_dir sources
  {*}$args $handoff_dir/$file
  set command [regsub -all {\s+} [join $args] " "]
  set channel [open $handoff_dir/MANIFEST a]
  puts $channel [format "%-9s %-24s %s" $kind $file "$command, from [join $sources {, }]"]
  close $channel
}

read_libraries $corner
read_db $result_dir/6_final.odb
read_sdc $sdc
set sources [list $result_dir/6_final.odb $sdc]
set_propagated_clock [all_clocks]
set_wire_values

switch $view {
  abstract {
    write_view lef $design.lef write_abstract_lef -bloat_occupied_layers
    set physical_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8]
    write_view netlist $design.pg.v write_verilog -include_pwr_gnd -remove_cells $physical_cells
  }
  liberty {
    # The model would carry an input's driving cell in every arc from that
    # port, so it is written only from an SDC that sets none.
    set channel [open $sdc]
    set constraints [read $channel]
    close $channel
    if {[regexp -line {^\s*set_driving_cell} $constraints]} {
      error "$sdc sets a driving cell, write the model from a copy without it"
    }

    read_spef $result_dir/6_final.spef
    lappend sources $result_dir/6_final.spef
    write_view liberty $design.$corner.lib write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design
  }
  sdc {
    write_view sdc $design.$mode.sdc write_sdc
  }
  default {
    error "unknown hand-off view $view"
  }
}
