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

# Pads of each edge in their order, at positions from the gap rule: a supply
# pad never abuts another pad or a corner. The kit's supply pads break its
# contact and TopVia2 spacing rules (Cnt.b, TV2.b) where they abut another
# pad, and one 1 um IO filler between them clears both. That 1 um goes to each
# gap beside a supply pad first, and the rest of the edge's slack to the
# narrowest gaps one micron at a time, so that an edge with room spreads its
# pads evenly.
set pad_insts {}
foreach edge {north east south west} {
  set row IO_[string toupper $edge]
  set names {}
  set supply {}
  foreach pad $pads($edge) {
    set inst [[ord::get_db_block] findInst u_pad_$pad]
    if {$inst eq "NULL"} {
      error "pad u_pad_$pad of the $edge edge is not in the netlist"
    }
    lappend names u_pad_$pad
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    if {abs($width - $pad_width) > 0.001} {
      error "pad u_pad_$pad is $width um wide, the ring takes $pad_width"
    }
    lappend supply [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]
  }
  set count [llength $names]
  set start [expr {$bondpad_size + $sealring_offset + $corner_size}]
  set length [expr {$die_size - 2 * $start}]
  set slack [expr {round($length - $count * $pad_width)}]
  # Gap k lies before pad k; gap $count after the last pad
  set gaps {}
  for {set k 0} {$k <= $count} {incr k} {
    set before [expr {$k > 0 && [lindex $supply [expr {$k - 1}]]}]
    set after [expr {$k < $count && [lindex $supply $k]}]
    lappend gaps [expr {($before || $after) ? 1 : 0}]
  }
  set needed [tcl::mathop::+ {*}$gaps]
  if {$needed > $slack} {
    error "the $edge edge has $slack um beside its pads and its supply pads need $needed"
  }
  for {set left [expr {$slack - $needed}]} {$left > 0} {incr left -1} {
    set narrowest 0
    for {set k 1} {$k <= $count} {incr k} {
      if {[lindex $gaps $k] < [lindex $gaps $narrowest]} {
        set narrowest $k
      }
    }
    lset gaps $narrowest [expr {[lindex $gaps $narrowest] + 1}]
  }
  set position $start
  foreach name $names gap [lrange $gaps 0 end-1] {
    set position [expr {$position + $gap}]
    place_pad -row $row -location $position $name
    set box [[[ord::get_db_block] findInst $name] getBBox]
    if {$edge in {north south}} {
      set low [expr {[$box xMin] / 1000.0}]
      set high [expr {[$box xMax] / 1000.0}]
    } else {
      set low [expr {[$box yMin] / 1000.0}]
      set high [expr {[$box yMax] / 1000.0}]
    }
    if {abs($low - $position) > 0.001 || abs($high - $position - $pad_width) > 0.001} {
      error "pad $name stands from $low to $high um along the $edge edge, not from $position"
    }
    set position [expr {$position + $pad_width}]
  }
  puts "pad ring: $edge edge, $count pads, gaps of [lsort -integer -unique $gaps] um, $needed beside supply pads"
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
