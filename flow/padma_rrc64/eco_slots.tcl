# Release 2.1 ECO: throttle while every slot is taken, in metal only

# The throttle register's next state gains "no slot is free". The free-slot
# search is found in the routed netlist by its function, or rebuilt from its
# widest parts with spare gates next to the slot table, and one spare gate in
# front of the throttle register joins it to the existing next state. Every
# cell keeps its master and place: only nets change, and only they are routed
# again.

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set eco_dir $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_reports
set changes [open $eco_reports/6_eco.changes.rpt w]

read_libraries {slow}
read_db $result_dir/6_final.odb
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc microns {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Throttle register and the polarity it stores
# Synthesis names a register after its RTL name and its reset type, which
# gives the RTL reset value. The cell's own reset pin gives the value that it
# stores after reset. Where the two differ the register holds the complement.
set throttle {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_scoreboard.throttle_core$*} [plain_name $inst]]} {
    lappend throttle $inst
  }
}
if {[llength $throttle] != 1} {
  error "eco_slots: [llength $throttle] throttle registers in the scoreboard"
}
set throttle [lindex $throttle 0]
set throttle_name [$throttle getName]
if {![regexp {\$_(?:S?DFFE?|ALDFFE?)_[PN][PN]([01])} [plain_name $throttle] -> rtl_reset]} {
  error "eco_slots: no reset value in the name [plain_name $throttle]"
}
set master [$throttle getMaster]
if {[$master findMTerm RESET_B] ne "NULL" && [$master findMTerm SET_B] eq "NULL"} {
  set cell_reset 0
} elseif {[$master findMTerm SET_B] ne "NULL" && [$master findMTerm RESET_B] eq "NULL"} {
  set cell_reset 1
} else {
  error "eco_slots: [$master getName] has no single reset pin"
}
set stores_complement [expr {$rtl_reset != $cell_reset}]
set next_net [[$throttle findITerm D] getNet]
puts $changes "throttle register [plain_name $throttle] ([$master getName]) at [microns [lindex [centre $throttle] 0]] [microns [lindex [centre $throttle] 1]] um"
puts $changes "  resets to $rtl_reset in the RTL and to $cell_reset in the cell, so it stores the [expr {$stores_complement ? {complement} : {true value}}]"
puts $changes "  next-state net [$next_net getName]"

# Free-slot search by function
# The netlist of this database goes to the search, which simulates every net
# whose cone reaches only the slot-state registers.
write_verilog $eco_dir/6_eco_start.v
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set found [exec python3 flow/padma_rrc64/free_slot_net.py $eco_dir/6_eco_start.v $liberty]
set whole {}
set parts {}
foreach line [split $found \n] {
  if {[regexp {^search (\S+) (true|inverse)$} $line -> name polarity]} {
    lappend whole [list $name $polarity]
  } elseif {[regexp {^part (\S+) (true|inverse) (\S+)$} $line -> name polarity slots]} {
    lappend parts [list $name $polarity $slots]
  } elseif {$line ne ""} {
    error "eco_slots: unread line from the search: $line"
  }
}
if {[llength $whole] > 0} {
  set terms [list [lrange [lindex $whole 0] 0 1]]
  puts $changes "free-slot search: net [lindex $terms 0 0] ([lindex $terms 0 1])"
} elseif {[llength $parts] > 0} {
  set terms {}
  puts $changes "free-slot search: merged away by synthesis, rebuilt from [llength $parts] parts"
  foreach part $parts {
    lassign $part name polarity slots
    lappend terms [list $name $polarity]
    puts $changes "  net $name ($polarity) slots $slots"
  }
} else {
  error "eco_slots: no net carries the free-slot search or a part of it"
}

# Spare gates
# A gate is free while its output is open and every input is on one of its
# group's tie-low nets. Gates that an earlier attempt gave up are left out.
proc free_gates {excluded} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(\d+)_(inv|buf|nand2|nor2|and2|or2|xor2|mux2|a21oi|o21ai)$} $name -> row column kind]
        || $name in $excluded} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ![string match spare_*_zero_* [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    if {$free} {
      dict set groups spare_${row}_$column $kind $inst
    }
  }
  return $groups
}

# Spare groups by distance from a point
proc groups_near {point} {
  global groups
  set ranked {}
  dict for {group gates} $groups {
    set any [lindex [dict values $gates] 0]
    lappend ranked [list [distance $point [centre $any]] $group]
  }
  return [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
}

# Takes the nearest free gate of a kind, and marks it used
proc take_gate {point kind} {
  global groups used
  foreach group [groups_near $point] {
    if {[dict exists $groups $group $kind]} {
      set gate [dict get $groups $group $kind]
      dict unset groups $group $kind
      lappend used $gate
      return $gate
    }
  }
  error "eco_slots: no free spare $kind"
}

# Connections
# The spare gates are kept from the optimizers, so the flag is lifted while
# their pins move and set again after. A tie-low net that loses a load is
# routed again.
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc connect_pin {gate pin net} {
  set iterm [$gate findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc gate_output {gate inputs {named {}}} {
  global new_nets
  $gate setDoNotTouch 0
  set pins {}
  set output {}
  foreach mterm [[$gate getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  if {$named ne ""} {
    set pins $named
  }
  if {[llength $pins] != [llength $inputs]} {
    error "eco_slots: [$gate getName] has [llength $pins] inputs, given [llength $inputs]"
  }
  foreach pin $pins net $inputs {
    connect_pin $gate $pin $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_slots_[incr new_nets]]
  connect_pin $gate $output $net
  $gate setDoNotTouch 1
  return $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_slots: no net $name"
  }
  return $net
}

# Routing of the planned nets
proc route_nets {names} {
  global eco_reports signal_layers
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $eco_reports/6_eco.congestion.rpt -allow_congestion -keep_to_tracks
  detailed_route -output_drc $eco_reports/6_eco.drc.rpt -verbose 1
}

# Wiring of the release outside the plan
# The router also cures the loops that it finds on other nets of the release
# and moves neighbours aside, so every net outside the plan gets its routed
# release 2.0 wiring back from the release's DEF, and the layout is read
# again from the result.
proc keep_release_wires {name} {
  global eco_dir result_dir planned
  write_def $eco_dir/6_eco.$name.def
  set restored [exec python3 flow/padma_rrc64/keep_wires.py $result_dir/6_final.def $eco_dir/6_eco.$name.def \
    $eco_dir/6_eco.$name.kept.def --planned $eco_dir/6_eco.planned.txt]
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_def $eco_dir/6_eco.$name.kept.def
  return $restored
}

# Nets on either side of the router's violations
proc violation_nets {report} {
  drt::check_drc -output_file $report
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string range $source 4 end]
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Centres of the router's violations
proc violation_boxes {report} {
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]] [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]]
    }
  }
  close $channel
  return $boxes
}

# Where the search's parts come from
set points {}
foreach term $terms {
  set driver [[find_net [lindex $term 0]] getFirstOutput]
  lappend points [centre [$driver getInst]]
}
set slot_end [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
puts $changes "slot table end at [microns [lindex $slot_end 0]] [microns [lindex $slot_end 1]] um"

# Attempts
# Each attempt makes the change on the release database and routes it. A
# neighbour that a new pin displaces shows as a violation once the release
# wiring is back, and the spare gate nearest to it is then given up: the
# next attempt starts again from the release DEF with the next nearest one.
set excluded {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  if {$attempt > 1} {
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_def $result_dir/6_final.def
  }
  set block [ord::get_db_block]
  set throttle [$block findInst $throttle_name]
  set next_net [[$throttle findITerm D] getNet]
  set groups [free_gates $excluded]
  set used {}
  set touched [dict create]
  set new_nets 0

  # Search near the slot table
  # Its parts are joined by the spare gates of the groups nearest the
  # parts' drivers: inverse parts through an inverter, pairs by an OR2.
  # Once the group's OR2 is taken, a MUX2 that selects the first part by
  # itself (S and A1) ORs the pair as well, and a NOR2 with an inverter
  # comes last.
  set true_nets {}
  foreach term $terms {
    lassign $term name polarity
    set net [find_net $name]
    if {$polarity eq "inverse"} {
      set net [gate_output [take_gate $slot_end inv] [list $net]]
    }
    lappend true_nets $net
  }
  while {[llength $true_nets] > 1} {
    set true_nets [lassign $true_nets first second]
    set group [lindex [groups_near $slot_end] 0]
    if {[dict exists $groups $group or2]} {
      set joined [gate_output [take_gate $slot_end or2] [list $first $second]]
    } elseif {[dict exists $groups $group mux2]} {
      set joined [gate_output [take_gate $slot_end mux2] [list $second $first $first] {A0 A1 S}]
    } else {
      set nor [gate_output [take_gate $slot_end nor2] [list $first $second]]
      set joined [gate_output [take_gate $slot_end inv] [list $nor]]
    }
    lappend true_nets $joined
  }
  set any_free [lindex $true_nets 0]

  # Gate in front of the throttle register
  # A register that stores the complement of throttle takes the AND of its
  # next-state net and "some slot is free", one that stores throttle itself
  # the OR with "no slot is free".
  set register_end [centre $throttle]
  if {$stores_complement} {
    set joint [take_gate $register_end and2]
    set search_net $any_free
  } else {
    set search_net [gate_output [take_gate $register_end inv] [list $any_free]]
    set joint [take_gate $register_end or2]
  }
  touch $next_net
  set throttle_next [gate_output $joint [list $next_net $search_net]]
  set d_pin [$throttle findITerm D]
  $d_pin disconnect
  $d_pin connect $throttle_next
  global_connect

  set planned [dict keys $touched]
  set planned_file [open $eco_dir/6_eco.planned.txt w]
  puts $planned_file [join $planned \n]
  close $planned_file
  # The layout is read again below, so gates are kept by name from here
  set used [lmap gate $used {$gate getName}]
  puts $changes "attempt $attempt: spare gates [join $used { }]"

  route_nets $planned
  set restored [keep_release_wires routed]
  set crossing [violation_nets $eco_reports/6_eco.kept.drc.rpt]
  if {[llength $crossing] == 0} {
    break
  }

  # The used gate nearest each violation is given up
  puts $changes "attempt $attempt: violations between [join $crossing { }] once the release wiring is back"
  foreach box [violation_boxes $eco_reports/6_eco.kept.drc.rpt] {
    set nearest {}
    foreach gate $used {
      set gap [distance $box [centre [[ord::get_db_block] findInst $gate]]]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $gate]
      }
    }
    lappend excluded [lindex $nearest 1]
    puts $changes "attempt $attempt: gives up [lindex $nearest 1]"
  }
}
if {[llength $crossing] > 0} {
  error "eco_slots: no spare gates found whose pins displace no neighbour"
}
puts $changes "release wiring put back on [llength $restored] nets outside the plan: [join $restored { }]"

set block [ord::get_db_block]
puts $changes "spare cells used: [llength $used]"
foreach name $used {
  set gate [$block findInst $name]
  lassign [centre $gate] x y
  set pins {}
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $changes "  [$gate getName] [[$gate getMaster] getName] at [microns $x] [microns $y] um: [join $pins { }]"
}

puts $changes "nets routed again: [llength $planned]"
foreach name $planned {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set state [expr {[string match eco_slots_* $name] ? "new" : "rerouted"}]
  puts $changes "  $name ($state, $loads loads)"
}

# The spare cells stay kept from the optimizers, which the DEF does not record
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_\d+_} [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
check_placement

# The new wires by layer
report_wire_length -net $planned -detailed_route -verbose > $eco_reports/6_eco.wires.rpt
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
