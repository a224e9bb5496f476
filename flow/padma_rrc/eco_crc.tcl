# Release 1.1 ECO: the packet CRC starts from 0xFF

# The CRC is affine in its data, so the new CRC is the old one XOR 0x44 (the
# CRC of 56 zero bits from 0xFF) and only CRC bits 6 and 2 invert. Each CRC
# bit is the output of one XOR tree whose last gate drives the hold muxes of
# the four packet-queue entries. That gate is swapped in place for its
# complement, which has the same footprint, and only its nets are routed
# again. The base layers hold no spare cells, and no inverted copy of any
# input of the trees exists, so no change in the metal layers alone can do it.

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set eco_dir $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_reports
set changes [open $eco_reports/6_eco.changes.rpt w]

read_libraries {slow}
read_db $result_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Lookups
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc fanout_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set queue_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_scoreboard\.buffer\[(\d)\]\[(\d+)\]\$} [plain_name $inst] -> entry bit]} {
    dict set queue_flops $entry,$bit $inst
  }
}
puts $changes "packet queue registers found: [dict size $queue_flops]"

# The last gate of a CRC bit's tree: the only net that the next-state logic
# of all four entries of that bit shares, two gates ahead of their D pins
proc crc_root {bit} {
  global queue_flops
  set shared {}
  for {set entry 0} {$entry < 4} {incr entry} {
    if {![dict exists $queue_flops $entry,$bit]} {
      error "no register for packet queue entry $entry bit $bit"
    }
    set flop [dict get $queue_flops $entry,$bit]
    set names {}
    foreach near [input_nets [driver_of [[$flop findITerm D] getNet]]] {
      foreach far [input_nets [driver_of $near]] {
        lappend names [$far getName]
      }
    }
    if {$entry == 0} {
      set shared [lsort -unique $names]
    } else {
      set shared [lmap name $shared {expr {$name in $names ? $name : [continue]}}]
    }
  }
  if {[llength $shared] != 1} {
    error "CRC bit $bit: [llength $shared] nets shared by the four entries: $shared"
  }
  set net [[ord::get_db_block] findNet [lindex $shared 0]]
  set gate [driver_of $net]
  if {[[$gate getMaster] getName] ni {sg13g2_xor2_1 sg13g2_xnor2_1}} {
    error "CRC bit $bit ends in [plain_name $gate] ([[$gate getMaster] getName])"
  }
  return $gate
}

# Inverted copies of the trees' inputs
# A gate that drives nothing but the next gate of one tree can take an
# inverted input, which inverts that CRC bit by a change of wiring alone.
proc metal_only_choices {root} {
  set choices {}
  set gates [list $root]
  while {[llength $gates] > 0} {
    set gates [lassign $gates gate]
    foreach net [input_nets $gate] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[string match sg13g2_inv_* [[$other getMaster] getName]]} {
          lappend choices "[plain_name $gate] input [$net getName] has inverter [plain_name $other]"
        }
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [fanout_count $net] == 1} {
        set source [$driver getInst]
        if {[string match sg13g2_inv_* [[$source getMaster] getName]]} {
          lappend choices "[plain_name $gate] input [$net getName] is inverted by [plain_name $source]"
        } elseif {[[$source getMaster] getName] in {sg13g2_xor2_1 sg13g2_xnor2_1}} {
          lappend gates $source
        }
      }
    }
  }
  return $choices
}

# Swap for the complement gate
# The two masters name their output differently, so the gate is taken out
# and placed again under its own name, at its own site and orientation.
proc swap_for_complement {gate} {
  global block db
  set complement [dict create sg13g2_xnor2_1 {sg13g2_xor2_1 Y X} sg13g2_xor2_1 {sg13g2_xnor2_1 X Y}]
  lassign [dict get $complement [[$gate getMaster] getName]] new_master old_output new_output
  set name [$gate getName]
  lassign [$gate getLocation] x y
  set orient [$gate getOrient]
  set status [$gate getPlacementStatus]
  set nets [dict create]
  foreach pin [list A B $old_output] {
    dict set nets $pin [[$gate findITerm $pin] getNet]
  }

  odb::dbInst_destroy $gate
  set inst [odb::dbInst_create $block [$db findMaster $new_master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  [$inst findITerm A] connect [dict get $nets A]
  [$inst findITerm B] connect [dict get $nets B]
  [$inst findITerm $new_output] connect [dict get $nets $old_output]
  return [dict values $nets]
}

# Routing settings as at the release's route stage
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Swap the last gate of CRC bits 6 and 2
set touched_nets {}
foreach bit {6 2} {
  set root [crc_root $bit]
  set old_master [[$root getMaster] getName]
  set choices [metal_only_choices $root]
  puts $changes "crc bit $bit: last gate [plain_name $root] ($old_master), metal-only choices [llength $choices]"
  foreach choice $choices {
    puts $changes "  $choice"
  }
  set name [$root getName]
  foreach net [swap_for_complement $root] {
    lappend touched_nets $net
  }
  set inst [$block findInst $name]
  puts $changes "crc bit $bit: swapped [plain_name $inst] $old_master -> [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
  puts $changes "crc bit $bit: gate [plain_name $inst]"
}
global_connect

# Route the touched nets again
foreach net $touched_nets {
  puts $changes "rerouted net [$net getName] ([fanout_count $net] loads)"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_reports/6_eco.congestion.rpt -allow_congestion -keep_to_tracks
detailed_route -output_drc $eco_reports/6_eco.drc.rpt -verbose 1
check_placement
close $changes

# Checks and the final database, DEF and netlist
set result_dir $eco_dir
set report_dir $eco_reports
drt::check_drc -output_file $report_dir/6_final.drc.rpt
check_antennas -report_file $report_dir/6_final.antenna.rpt
write_flow_checks $report_dir/6_final.checks.rpt

save_stage 6_final
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $result_dir/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/6_final.spef
