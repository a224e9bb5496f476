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
  puts $channel "request_outputs_off_design [join [request_outputs_off_design] { }]"
  close $channel
}

# Request outputs whose pad is not driven straight through the designed
# delay cells of one bit, in order, from a register. Returns the count and
# the first ten outputs with what was found instead.
proc request_outputs_off_design {} {
  global request_delay_stages
  set block [ord::get_db_block]
  set misses {}
  set outputs 0
  foreach pad [$block getInsts] {
    if {![string match u_pad_req_* [$pad getName]] || [$pad getName] eq "u_pad_req_clk_out"
        || ![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
      continue
    }
    incr outputs
    set net [[$pad findITerm c2p] getNet]
    set stage $request_delay_stages
    set bit ""
    set found {}
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        lappend found "undriven [$net getName]"
        break
      }
      set inst [$driver getInst]
      set name [string map {\\ ""} [$inst getName]]
      if {[[$inst getMaster] isSequential]} {
        break
      }
      if {![regexp {^u_core\.u_req_transmitter\.u_delay\.g_bit\[(\d+)\]\.g_stage\[(\d+)\]\.u_cell$} $name -> cell_bit cell_stage]} {
        # Ahead of the first delay cell, synthesis may leave an inverter of
        # the register's polarity; cells that the repair steps add are named
        # after their step
        if {$stage != 0 || ![regexp {^_\d+_$} $name] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          lappend found "$name ([[$inst getMaster] getName])"
        }
      } elseif {$cell_stage != $stage - 1 || ($bit ne "" && $cell_bit != $bit)} {
        lappend found "$name out of order"
      } else {
        set stage $cell_stage
        set bit $cell_bit
      }
      set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
      }]
      if {[llength $inputs] != 1} {
        lappend found "$name has [llength $inputs] inputs"
        break
      }
      set net [lindex $inputs 0]
    }
    if {$stage != 0} {
      lappend found "[expr {$request_delay_stages - $stage}] of $request_delay_stages delay cells"
    }
    if {$found ne ""} {
      lappend misses "[$pad getName]: [join $found {, }]"
    }
  }
  if {$outputs == 0} {
    lappend misses "no request output pads found"
  }
  return [list [llength $misses] {*}[lrange $misses 0 9]]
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

# The request outputs' hold is carried by their designed delay cells. In the
# flow's sessions, with both corners loaded, hold repair padded 16 of the 18
# outputs with buffers ahead of the delay cells, where one corner at a time
# gives them 0.48 ns of hold slack without. So the repairs leave their hold
# alone, and the request window report times it a corner at a time.
proc leave_request_hold_to_design {modes} {
  foreach mode $modes {
    set_mode $mode
    set_false_path -hold -to [get_ports {req_valid req_throttle req_data[*]}]
  }
  set_mode func
}

# With ideal clocks the forwarded req_clk_out has none of its pad's delay, so
# at placement the request outputs miss setup by about 4 ns, and repair puts
# buffers or inverter pairs ahead of their delay cells. Each first delay cell
# is joined back to its register's output, and repair cells left without
# loads are removed. The outputs are timed once the tree is built.
proc rejoin_request_delay_lines {} {
  set block [ord::get_db_block]
  set rejoined 0
  foreach inst [$block getInsts] {
    if {![string match {u_core.u_req_transmitter.u_delay.*.g_stage\[0\].u_cell} [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set inversions 0
    set passed {}
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {[[$driver getMaster] isSequential] || [regexp {^_\d+_$} [$driver getName]]} {
        break
      }
      lappend passed $driver
      if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$passed eq "" || $inversions % 2} {
      continue
    }
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $net
    $inst setDoNotTouch 1
    incr rejoined
    foreach cell $passed {
      set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set output_net [$output getNet]
      if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
      }
    }
  }
  puts "request delay lines: $rejoined rejoined to their registers"
}
