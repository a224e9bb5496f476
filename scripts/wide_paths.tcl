# Worst setup and hold into the data pins of the credit arbiter and the throttle OR

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set corner $::env(PATHS_CORNER)
set ::clock_tree_built 1

read_libraries $corner
read_db $result_dir/6_final.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
read_spef $result_dir/6_final.spef

set endpoints {
  "arbiter stage one" {u_core.u_scoreboard.group_any* u_core.u_scoreboard.group_masked_any* u_core.u_scoreboard.group_index* u_core.u_scoreboard.group_masked_index*}
  "arbiter stage two" {u_core.u_scoreboard.winner*}
  "priority mask" {u_core.u_scoreboard.priority_mask*}
  "throttle OR" {u_core.u_scoreboard.throttle_core* u_core.u_scoreboard.credit_low*}
}

set summary [open $report_dir/6_final.wide_paths.$corner.txt w]
set details $report_dir/6_final.wide_paths.$corner.rpt
file delete $details
foreach {name patterns} $endpoints {
  set cells [get_cells $patterns]
  if {[llength $cells] == 0} {
    error "no registers match $patterns"
  }
  set pins [get_pins [lmap cell $cells {string cat [get_full_name $cell] /D}]]
  set line [format "%-5s %-18s %4d registers" $corner $name [llength $cells]]
  foreach delay {max min} {
    report_checks -to $pins -path_delay $delay -format full -digits 3 -fields {fanout} > $details.part
    set channel [open $details.part]
    set text [read $channel]
    close $channel
    set channel [open $details a]
    puts $channel "# $name, $delay\n$text"
    close $channel
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "no $delay slack into $name"
    }
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    append line [format "  %s %7.3f ns" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    if {$delay eq "max"} {
      set worst_start $start
      set worst_end $end
    }
  }
  puts $summary "$line  from $worst_start to $worst_end"
}
close $summary
file delete $details.part
