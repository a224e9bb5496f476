# Clock trees, then setup and hold repair with the trees in place

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

load_stage $result_dir/3_place.odb {slow fast}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_routing_layers -signal $signal_layers

# The row point nearest to a pin, for cells that must sit by a pad
proc nearest_row_point {x y} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), max([$box xMin], [$box xMax] - 20000))}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $px [$box yMin]]
    }
  }
  return $best
}

# Moves the clock controller of one pad, its idle gate and the cells on the
# pad's own net next to that pad. The controller's unnamed logic follows
# where every net of a cell stays within the group.
proc gather_at_pad {pad patterns} {
  set block [ord::get_db_block]
  set pin [[$block findInst $pad] findITerm p2c]
  set pad_net [$pin getNet]
  set group {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set group [$inst getName] $inst
      }
    }
  }
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCore]} {
      continue
    }
    dict set group [$inst getName] $inst
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
      if {[dict exists $group [$inst getName]] || ![[$inst getMaster] isCore]} {
        continue
      }
      set inside 1
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        incr nets
        foreach other [$net getITerms] {
          if {![dict exists $group [[$other getInst] getName]] && [$other getInst] ne $inst} {
            set inside 0
            break
          }
        }
        if {!$inside} {
          break
        }
      }
      if {$inside && $nets > 0} {
        dict set group [$inst getName] $inst
      }
    }
  }
  set box [$pin getBBox]
  lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]] x y
  set index 0
  foreach {name inst} $group {
    $inst setLocation [expr {$x + ($index % 8) * 8000}] [expr {$y - ($index / 8) * 3780}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "clock root: [dict size $group] cells of $pad moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Clock roots by their pads
gather_at_pad u_pad_core_clk {u_core.u_occ_core.* u_core.u_idle_gate_core.*}
gather_at_pad u_pad_req_clk {u_core.u_occ_req.* u_core.u_idle_gate_req.*}
if {$gated_clocks ne ""} {
  source $gated_clocks
  place_clock_gates $gate_reach
}
detailed_placement

# The clock controller's own registers run on the pad's clock and talk only
# to the controller's gates next to them. Their pins, and those behind the
# inverter for its falling-edge select flops, are noted here, so that they can
# be put back on the pad's net once the tree is built.
proc pad_island {pad} {
  set net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend pins $iterm $net
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          foreach sink [[$output getNet] getITerms] {
            if {$sink ne $output} {
              lappend pins $sink [$output getNet]
            }
          }
        }
      }
    }
  }
  return $pins
}

proc restore_island {pad pins} {
  set moved 0
  foreach {iterm net} $pins {
    if {[$iterm getNet] ne $net} {
      # The controller's clock gates are held by dont_touch, which also
      # locks their pins
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
      incr moved
    }
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1} {
          set output [$iterm getNet]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr removed
          set found 1
          break
        }
      }
    }
  }

  # The pad drives a long wire with soft edges, so one strong buffer by the
  # controller takes over the pad's loads
  set net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
  set xs {}
  set ys {}
  foreach {iterm original} $pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name ${pad}_root -net_name ${pad}_root]
  set_dont_touch $buffer
  puts "clock root: $moved pins put back on the net of $pad, $removed tree cells removed"
}

set core_island [pad_island u_pad_core_clk]
set request_island [pad_island u_pad_req_clk]

# Trees
# IHP's Liberty limits every pin to a fanout of 8, clock nets included, so
# the leaf clusters hold 8 sinks at most. The gates of the OCCs and the clock
# muxes are kept single, so that every tree hangs behind its idle gate. An
# inverter tree passes both edges alike, which the falling-edge registers of
# the object receiver need, and it has fewer levels than a buffer tree.
estimate_parasitics -placement
set tree_options {-sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -max_skew 0.25 -no_gate_clones -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}}
# A level that balances without the data paths takes the tree builder's own
# option for it from the tools' hook
if {!$tree_timing} {
  source tools/tree_untimed.tcl
}
if {[catch {clock_tree_synthesis {*}$tree_options} message]} {
  # In some placements the tree builder stops on scan_clk, whose tree it
  # reports as not reaching its root, while it balances the clock's four
  # sinks (the OCC scan gates and the clock muxes) against the trees already
  # built behind them, and it leaves the database as it was. The trees are
  # then built again with the scan pad's net left out, so the four sinks stay
  # on that net and hold repair in the test modes takes up the skew between
  # them. A second stop ends the stage. The released levels never stop here,
  # so their trees do not change.
  set scan_root [[[[ord::get_db_block] findInst u_pad_scan_clk] findITerm p2c] getNet]
  set_cts_config -skip_nets [$scan_root getName]
  puts "clock trees: the tree builder stopped ($message), built again without a tree on [$scan_root getName] of scan_clk"
  clock_tree_synthesis {*}$tree_options
}
set_propagated_clock [all_clocks]

# The tree builder balances the controller's registers against the whole
# tree, up to 3.3 ns behind the pad, which only delays their own gates and
# passes the 3.5 ns insertion limit on the falling edge.
restore_island u_pad_core_clk $core_island
restore_island u_pad_req_clk $request_island
repair_clock_nets
if {$gated_clocks ne ""} {
  buffer_bare_gates $gated_leaf_size $gated_leaf_span $gated_buffer
}

# Clock arrival at a pin for the edge that it is active on
proc active_latency {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  if {$rise <= $fall} {
    return $rise
  }
  return [expr {$rise - [get_property [lindex $clocks 0] period] / 2.0}]
}

# The database escapes brackets in names, the timer does not
proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latest and earliest active arrival below a load pin of a clock net. The
# walk passes through inverters, buffers and the data inputs of the clock
# muxes, and ends at register and macro clock pins.
proc branch_span {iterm sinks} {
  set name [pin_name $iterm]
  if {[dict exists $sinks $name]} {
    set latency [dict get $sinks $name]
    return [list $latency $latency]
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {![regexp {^sg13g2_(inv|buf|mux2)_} $master] || [[$iterm getMTerm] getName] eq "S"} {
    return {}
  }
  set outputs {}
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      lappend outputs $other
    }
  }
  if {[llength $outputs] != 1} {
    return {}
  }
  return [net_span [[lindex $outputs 0] getNet] $sinks]
}

proc net_span {net sinks} {
  set spans {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend spans {*}[branch_span $load $sinks]
    }
  }
  if {$spans eq ""} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
}

# Topmost net of the tree below which the loads split into an early and a
# late group, more than lead apart. Returns the net, the early load pins and
# the gap.
proc find_split {net sinks lead} {
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set span [branch_span $load $sinks]
    if {$span ne ""} {
      lappend loads [list $load {*}$span]
    }
  }
  set loads [lsort -real -index 1 $loads]
  set best_gap 0
  set best_count 0
  for {set count 1} {$count < [llength $loads]} {incr count} {
    set early_end [tcl::mathfunc::max {*}[lmap load [lrange $loads 0 [expr {$count - 1}]] {lindex $load 2}]]
    set late_start [lindex $loads $count 1]
    if {$late_start - $early_end > $best_gap} {
      set best_gap [expr {$late_start - $early_end}]
      set best_count $count
    }
  }
  if {$best_gap > $lead} {
    return [list $net [lmap load [lrange $loads 0 [expr {$best_count - 1}]] {lindex $load 0}] $best_gap]
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[dict exists $sinks [pin_name $iterm]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [find_split [$output getNet] $sinks $lead]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

# Registers behind the receiver's clock inverter take the pad's falling edge,
# which the IO cell passes about 0.8 ns after the rising edge at the slow
# corner. The tree builder balances the rising edge alone, so after the tree
# the earlier branches get one buffer at a time until the gap is below lead.
proc balance_branches {pad lead} {
  estimate_parasitics -placement
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set latency [active_latency $pin]
    if {$latency ne ""} {
      dict set sinks [get_full_name $pin] $latency
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match *_CLK $name] && ![string match *_BIST_* $name] && [$iterm getNet] ne "NULL"} {
        set latency [active_latency [get_pins [$inst getName]/$name]]
        if {$latency ne ""} {
          dict set sinks [pin_name $iterm] $latency
        }
      }
    }
  }
  set root [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
  set split [find_split $root $sinks $lead]
  if {$split eq ""} {
    return 0
  }
  lassign $split net early gap
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set pins [lmap iterm $early {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${pad}_balance -net_name ${pad}_balance]
  lappend ::balance_buffers $buffer
  puts "clock balance: [llength $early] early branches of [$net getName] [format %.3f $gap] ns ahead, buffered"
  return 1
}

# Macro clock pins that the tree clocks well ahead of the registers of their
# clock get one delay buffer at a time, to bring the domain's skew in
proc delay_early_macros {lead} {
  estimate_parasitics -placement
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set latency [active_latency $pin]
    if {$latency ne ""} {
      lappend registers([get_name [get_property $pin clocks]]) $latency
    }
  }
  set delayed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match *_CLK $name] || [string match *_BIST_* $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      set latency [active_latency $pin]
      if {$latency eq ""} {
        continue
      }
      set sorted [lsort -real $registers([get_name [get_property $pin clocks]])]
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
      if {$latency < $median - $lead} {
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 \
          -buffer_name [$inst getName]_${name}_delay -net_name [$inst getName]_${name}_delay
        puts "clock macros: [$inst getName]/$name at [format %.3f $latency] ns, registers at [format %.3f $median] ns"
        incr delayed
      }
    }
  }
  return $delayed
}

# A round may put its buffer ahead of the last one, so they are held only
# once the rounds are over
set balance_buffers {}
for {set round 0} {$round < 6 && [balance_branches u_pad_obj_clk 0.1] > 0} {incr round} {}

# The clock controllers' falling-edge select flops sit behind the same slow
# falling edge of their pads, about 0.9 ns after the rising-edge registers
# beside them at the slow corner, so those get the same treatment
foreach pad {u_pad_core_clk u_pad_req_clk} {
  for {set round 0} {$round < 12 && [balance_branches $pad 0.1] > 0} {incr round} {}
}
foreach buffer $balance_buffers {
  set_dont_touch $buffer
}
for {set round 0} {$round < 4 && [delay_early_macros 0.15] > 0} {incr round} {}
detailed_placement

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Test modes
# Shift and capture clock every domain through scan_clk, so crossings that
# the functional constraints cut are timed there for hold. Both modes are
# timed beside func at both corners, and repairs see all of them.
proc add_test_modes {corners} {
  global platform cell_corner pad_corner sram_corner macros
  read_sdc -mode func $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach mode {shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_mode func
    foreach corner $corners {
      set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib \
        $platform/lib/sg13g2_io_$pad_corner($corner).lib]
      foreach macro $macros {
        lappend libraries [macro_file $macro lib $sram_corner($corner)]
      }
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
}

add_test_modes {slow fast}
leave_request_hold_to_design {func shift capture}

# Repair at both corners. Hold into the SRAM inputs needs a margin of about
# 0.1 ns, which the fast corner's early derate alone does not give.
estimate_parasitics -placement
# Sign-off extracts the slow corner with 12% more capacitance than the
# nominal rules that the flow uses, so repair keeps that much in hand
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 4_cts.slow slow
report_stage_timing 4_cts.fast fast
report_checks -path_delay min -scenes {shift_slow shift_fast capture_slow capture_fast} -group_path_count 10 \
  -format end -digits 3 > $report_dir/4_cts.test_modes.rpt
report_clock_skew -digits 3 > $report_dir/4_cts.skew.rpt
if {$gated_clocks ne ""} {
  report_gate_checks $report_dir/4_cts.gate_checks.rpt {slow fast}
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_cts
