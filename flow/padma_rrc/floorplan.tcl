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

# Macros, by master and by name within a master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

set object_fifo [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set region_banks [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set bitmap_banks [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set packet_fifo [macros_of RM_IHPSG13_2P_512x16_c2_bm_bist]
if {[llength $object_fifo] != 1 || [llength $region_banks] != 2 || [llength $bitmap_banks] != 4 || [llength $packet_fifo] != 1} {
  error "expected 1 object FIFO, 2 region banks, 4 bitmap banks and 1 packet FIFO"
}

lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]

# Top row under the north pads, pins down onto the expander and lookup
lassign [macro_size RM_IHPSG13_2P_256x32_c2_bm_bist] fifo_width fifo_height
lassign [macro_size RM_IHPSG13_1P_256x48_c2_bm_bist] region_width region_height
set row_width [expr {$fifo_width + 2 * $region_width}]
set gap [expr {($core_width - 2 * $macro_halo - $row_width) / 2.0}]
set x [expr {$core_left + $macro_halo}]
set top [expr {$core_top - $macro_halo}]
place_macro -macro_name $object_fifo -location [list $x [expr {$top - $fifo_height}]] -orientation R0
set x [expr {$x + $fifo_width + $gap}]
foreach bank $region_banks {
  place_macro -macro_name $bank -location [list $x [expr {$top - $region_height}]] -orientation R0
  set x [expr {$x + $region_width + $gap}]
}

# Bitmap banks around one channel: upper row R0 with pins down, lower row
# mirrored with pins up. The packet FIFO continues the lower row to the east.
lassign [macro_size RM_IHPSG13_2P_512x32_c2_bm_bist] bank_width bank_height
lassign [macro_size RM_IHPSG13_2P_512x16_c2_bm_bist] packet_width packet_height
set block_gap [expr {2 * $macro_halo + 20.0}]
set block_width [expr {2 * $bank_width + $packet_width + 2 * $block_gap}]
set block_left [expr {$core_left + ($core_width - $block_width) / 2.0}]
set channel_middle 1450.0
set upper_y [expr {$channel_middle + $channel_height / 2.0}]
set lower_y [expr {$channel_middle - $channel_height / 2.0 - $bank_height}]
set columns [list $block_left [expr {$block_left + $bank_width + $block_gap}]]
foreach bank [lrange $bitmap_banks 0 1] x $columns {
  place_macro -macro_name $bank -location [list $x $upper_y] -orientation R0
}
foreach bank [lrange $bitmap_banks 2 3] x $columns {
  place_macro -macro_name $bank -location [list $x $lower_y] -orientation MX
}
set x [expr {[lindex $columns 1] + $bank_width + $block_gap}]
place_macro -macro_name $packet_fifo -location [list $x [expr {$channel_middle - $channel_height / 2.0 - $packet_height}]] -orientation MX

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows stop short of every macro by its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers

save_stage 2_1_floorplan
