# Procedures shared by the stage scripts

proc macro_file {macro kind corner} {
  global platform kit
  if {$kind eq "lef"} {
    set name $macro.lef
  } else {
    set name ${macro}_$corner.lib
  }
  if {[file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  return $kit/sg13g2_sram/$kind/$name
}

proc read_libraries {{corners {}}} {
  global platform cell_corner pad_corner sram_corner macros
  if {$corners eq ""} {
    set corners $::corners
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros {
    read_lef [macro_file $macro lef {}]
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    read_liberty -corner $corner $platform/lib/sg13g2_io_$pad_corner($corner).lib
    foreach macro $macros {
      read_liberty -corner $corner [macro_file $macro lib $sram_corner($corner)]
    }
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

proc read_constraints {} {
  global derate_late derate_early
  read_sdc $::env(SDC_FILE)
  set_timing_derate -late $derate_late
  set_timing_derate -early $derate_early
}

proc load_stage {odb {corners {}}} {
  read_libraries $corners
  read_db $odb
  read_constraints
  set_wire_values
}

proc save_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
}

proc report_stage_timing {name corner} {
  global report_dir
  set file $report_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -scenes $corner -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -scenes $corner -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
}

# Macro legality and supply connections, one count a line for the CI check
proc write_flow_checks {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getOrient] ni {R0 MX} || ![$inst isPlaced] || !$inside} {
      lappend illegal [$inst getName]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend unconnected "$net grid: $message"
    }
  }

  set channel [open $file w]
  puts $channel "illegal_macros [llength $illegal] [lrange $illegal 0 9]"
  puts $channel "unconnected_supply_pins [llength $unconnected] [lrange $unconnected 0 9]"
  close $channel
}

# Endpoints that no timing check bounds, as a count for the CI check. The
# timer's own list also holds two kinds that are bounded all the same, so
# they go to a side report with their reason: output ports on which a clock
# is defined (the forwarded req_clk_out is the clock itself, and the bus
# beside it is timed against it), and pins whose only paths come from an
# unclocked port under a set_max_delay (the scan chain heads behind scan_in),
# which have a finite slack.
proc write_timing_checks {file} {
  set listing [file rootname $file].unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $listing.raw

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set unconstrained {}
  set bounded {}
  set channel [open $listing.raw]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "output" && $name in $clock_ports} {
      lappend bounded "$name clock source"
      continue
    }
    set pin [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
    if {$pin ne "" && [get_property $pin slack_max] ne "INF"} {
      lappend bounded "$name max delay, slack [get_property $pin slack_max]"
      continue
    }
    lappend unconstrained $name
  }
  close $channel
  file delete $listing.raw

  set channel [open $listing w]
  foreach item $unconstrained {
    puts $channel "unconstrained $item"
  }
  foreach item $bounded {
    puts $channel "bounded $item"
  }
  close $channel

  set channel [open $file w]
  puts $channel "unconstrained_endpoints [llength $unconstrained] [lrange $unconstrained 0 9]"
  close $channel
}
