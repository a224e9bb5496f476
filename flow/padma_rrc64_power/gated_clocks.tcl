# Clock gates of the registers: each gate by its registers, and a buffer tree
# behind every gate

source flow/lib/reset_tree.tcl

proc clock_gates {} {
  global gate_cell gate_pattern
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell && [string match $gate_pattern [string map {\\ ""} [$inst getName]]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc tree_cell {iterm} {
  return [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]
}

# Placement by the registers
# Global placement already puts most gates among their registers, next to
# the logic of their enables. A gate that it left farther than reach from
# the box of its registers is moved to the nearest point of that box. Most
# gated groups spread over hundreds of microns, and moving every gate to the
# middle of its registers made core_clk's latest arrival at the clock stage
# 3.91 ns, against 3.10 ns this way.
proc place_clock_gates {reach} {
  set gates [clock_gates]
  set limit [ord::microns_to_dbu $reach]
  set distances {}
  set moves {}
  foreach gate $gates {
    set places [lmap iterm [gate_loads $gate] {load_place $iterm}]
    if {$places eq ""} {
      continue
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set master [$gate getMaster]
    lassign [$gate getLocation] old_x old_y
    set x [expr {$old_x + [$master getWidth] / 2}]
    set y [expr {$old_y + [$master getHeight] / 2}]
    set near_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set near_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    lappend distances [ord::dbu_to_microns $distance]
    if {$distance <= $limit} {
      continue
    }
    $gate setLocation [expr {$near_x - [$master getWidth] / 2}] [expr {$near_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend moves [ord::dbu_to_microns $distance]
  }
  if {$distances eq ""} {
    puts "clock gates: none of $::gate_pattern found"
    return
  }
  set inside [llength [lsearch -all -exact -real $distances 0.0]]
  puts [format "clock gates: %d of %d inside the box of their registers, %d within %.0f um, %d moved by up to %.1f um" \
    $inside [llength $distances] [expr {[llength $distances] - [llength $moves]}] $reach [llength $moves] \
    [expr {$moves eq "" ? 0.0 : [tcl::mathfunc::max {*}$moves]}]]
}

# Buffers behind bare gates
# The tree builder can leave a gated clock of ten registers or fewer without
# a tree, and then the gate drives them all over the fanout limit of 8. The
# registers left on a gate's own net are split into clusters of at most the
# leaf size and span, and each cluster gets a buffer at its middle. Where the
# gate then still drives too many pins, its loads are clustered again at
# twice the span.
proc buffer_bare_gates {leaf_size leaf_span buffer_cell} {
  set gates [clock_gates]
  set mended 0
  set buffers 0
  foreach gate $gates {
    set loads {}
    foreach iterm [gate_loads $gate] {
      if {![tree_cell $iterm]} {
        lappend loads [list $iterm {*}[load_place $iterm]]
      }
    }
    if {$loads eq ""} {
      continue
    }
    set tag [string map {\\ "" . _ [ _ ] _} [$gate getName]]
    set span $leaf_span
    while {$loads ne ""} {
      foreach group [split_loads $loads $leaf_size [ord::microns_to_dbu $span]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set pins [lmap load $group {
          set iterm [lindex $load 0]
          get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -load_pins $pins -buffer_cell $buffer_cell \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name ${tag}_leaf -net_name ${tag}_leaf
        incr buffers
      }
      set loads [lmap iterm [gate_loads $gate] {list $iterm {*}[load_place $iterm]}]
      if {[llength $loads] <= $leaf_size} {
        break
      }
      set span [expr {$span * 2}]
    }
    incr mended
  }
  puts "gated trees: $mended of [llength $gates] gates drove registers directly, $buffers buffers added"
}

# Worst setup and hold slack at the gates' enable pins in each scene, one
# line a check
proc report_gate_checks {file scenes} {
  set gates [clock_gates]
  set channel [open $file w]
  puts $channel "gates [llength $gates]"
  if {$gates ne ""} {
    set pins [get_pins [lmap gate $gates {string cat [$gate getName] /GATE}]]
    foreach scene $scenes {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
        if {$paths eq ""} {
          puts $channel "$scene $check none"
          continue
        }
        set path [lindex $paths 0]
        puts $channel [format "%s %s %.3f %s" $scene $check [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $channel
}
