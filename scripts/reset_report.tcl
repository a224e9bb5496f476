# Reset trees: sinks, depth, arrival and recovery and removal slack, one row a net and corner

source flow/lib/common.tcl
source flow/lib/reset_tree.tcl
source flow/padma_rrc/setup.tcl

# Another level's folder, such as an ECO's
if {[info exists ::env(RESULT_DIR)]} {
  set result_dir $::env(RESULT_DIR)
  set report_dir $result_dir/reports
}

set stage $::env(RESET_STAGE)
set corner $::env(RESET_CORNER)
set ::clock_tree_built 1

read_libraries $corner
read_db $result_dir/$stage.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/$stage.resets.$corner.spef
read_spef $report_dir/$stage.resets.$corner.spef

# Sinks below a net, through buffers, with the buffers passed
proc reset_sinks {net path} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend sinks {*}[reset_sinks [[$inst findITerm X] getNet] [concat $path [list [$inst getName]]]]
    } else {
      lappend sinks [list $iterm $path]
    }
  }
  return $sinks
}

set file [open $report_dir/$stage.resets.$corner.csv w]
puts $file "corner,net,sinks,reset_pins,tree_buffers,other_buffers,depth_min,depth_max,arrival_min,arrival_max,recovery_slack,removal_slack"
foreach net_name [reset_nets] {
  set net [[ord::get_db_block] findNet $net_name]
  set sinks [reset_sinks $net {}]
  set tree {}
  set other {}
  set depths {}
  set arrivals {}
  set recovery {}
  set removal {}
  set reset_pins 0
  foreach sink $sinks {
    lassign $sink iterm path
    lappend depths [llength $path]
    foreach buffer $path {
      if {[string match reset_tree_* $buffer]} {
        dict set tree $buffer 1
      } else {
        dict set other $buffer 1
      }
    }
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
      continue
    }
    incr reset_pins
    set pin [get_pins "[[$iterm getInst] getName]/RESET_B"]
    if {[[$iterm getMTerm] getName] eq "SET_B"} {
      set pin [get_pins "[[$iterm getInst] getName]/SET_B"]
    }
    foreach value [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] {
      if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
        lappend arrivals $value
      }
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      lappend recovery $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      lappend removal $slack
    }
  }
  set row [list $corner $net_name [llength $sinks] $reset_pins [dict size $tree] [dict size $other] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  foreach values [list $arrivals $recovery $removal] kind {arrival recovery removal} {
    if {$values eq ""} {
      if {$kind eq "arrival"} {
        lappend row "" ""
      } else {
        lappend row ""
      }
      continue
    }
    if {$kind eq "arrival"} {
      lappend row [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]
    } else {
      lappend row [format %.3f [tcl::mathfunc::min {*}$values]]
    }
  }
  puts $file [join $row ,]
}
close $file
puts "reset report: $stage at $corner written"
