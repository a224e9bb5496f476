# Die, pad ring, tracks and macros

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl
file mkdir $report_dir

read_libraries
read_verilog $result_dir/1_synth.v
link_design $design
read_constraints

initialize_floorplan -die_area [list 0 0 $die_size $die_size] -core_area $core_box -site CoreSite

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $sealring_offset}]

set pad_insts {}
foreach edge {north east south west} {
  set row IO_[string toupper $edge]
  set names {}
  foreach pad $pads($edge) {
    set inst [[ord::get_db_block] findInst u_pad_$pad]
    if {$inst eq "NULL"} {
      error "pad u_pad_$pad of the $edge edge is not in the netlist"
    }
    lappend names u_pad_$pad
  }
  place_pads -row $row {*}$names
  lappend pad_insts {*}$names
}

# Every pad instance must belong to an edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    if {![$inst isPlaced]} {
      error "pad [$inst getName] has no edge"
    }
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment

place_bondpad -bond bondpad_70x70 $pad_insts -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# Chip ports on the bond pads' Metal5
# The bond pad is metal on every layer from Metal2 up, and its port is put
# on Metal5 so that no signal net of the chip is drawn above the routing
# layers. TopMetal1 and TopMetal2 carry the grid alone.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $port_layer {*}$rect
    }
  }
}

# Macros, as the plan of this level places them
source $macro_plan

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows stop short of every macro by its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers

save_stage 2_1_floorplan
