# Clock arrival at every register and macro clock pin, one row a pin, mode and corner

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

# Another level's folder, such as an ECO's
if {[info exists ::env(RESULT_DIR)]} {
  set result_dir $::env(RESULT_DIR)
  set report_dir $result_dir/reports
}

set stage $::env(CLOCK_STAGE)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1

read_libraries $corner
read_db $result_dir/$stage.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_values

# Routed stages are extracted, the tree stage is estimated from the placement
set routed [expr {![string match 4_* $stage]}]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/$stage.clocks.$mode.$corner.spef
  read_spef $report_dir/$stage.clocks.$mode.$corner.spef
} else {
  estimate_parasitics -placement
}

# Clock pins of registers and of the SRAMs
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] flop
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[string match *_CLK $pin_name] && ![string match *_BIST_* $pin_name] && [$iterm getNet] ne "NULL"} {
      dict set sinks "[$inst getName]/$pin_name" macro
    }
  }
}

# The arrival of the pin's active edge, counted from the clock's own edge.
# Every clock here rises at 0 and falls at half its period, and every tree
# is shorter than half a period, so a pin whose fall comes first sits behind
# an odd number of inverters and is taken on the clock's falling edge.
proc active_latency {pin period} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  if {$rise <= $fall} {
    return $rise
  }
  return [expr {$rise - $period / 2.0}]
}

set file [open $report_dir/$stage.clock_sinks.$mode.$corner.csv w]
set count 0
foreach {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    set names {}
    foreach clock $clocks {
      lappend names [get_name $clock]
    }
    puts $file "$mode,$corner,[join [lsort $names] +],$kind,,$name"
    continue
  }
  set clock [lindex $clocks 0]
  set latency [active_latency $pin [get_property $clock period]]
  puts $file "$mode,$corner,[get_name $clock],$kind,$latency,$name"
  incr count
}
close $file
puts "clock report: $mode at $corner, $count of [dict size $sinks] sinks on one clock"
