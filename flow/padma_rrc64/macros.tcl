# Release 2.0 macro plan, sourced by the floorplan stage after the pad ring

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

# Bitmap banks around one channel against the west edge: upper row R0 with
# pins down, lower row mirrored with pins up. The channel's east end stays
# open to the scoreboard, so its wires need not pass between the banks.
lassign [macro_size RM_IHPSG13_2P_512x32_c2_bm_bist] bank_width bank_height
set upper_y [expr {$channel_middle + $channel_height / 2.0}]
set lower_y [expr {$channel_middle - $channel_height / 2.0 - $bank_height}]
set block_left [expr {$core_left + $macro_halo + $block_west_gap}]
set columns [list $block_left [expr {$block_left + $bank_width + $block_gap}]]
foreach bank [lrange $bitmap_banks 0 1] x $columns {
  place_macro -macro_name $bank -location [list $x $upper_y] -orientation R0
}
foreach bank [lrange $bitmap_banks 2 3] x $columns {
  place_macro -macro_name $bank -location [list $x $lower_y] -orientation MX
}

# Packet FIFO against the east edge, mirrored with its pins up to the
# scoreboard and its read side near the request pads
lassign [macro_size RM_IHPSG13_2P_512x16_c2_bm_bist] packet_width packet_height
set x [expr {$core_right - $macro_halo - $packet_width}]
place_macro -macro_name $packet_fifo -location [list $x [expr {$packet_top - $packet_height}]] -orientation MX
