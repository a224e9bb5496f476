# Setup and hold into the throttle register, on release 2.0 or on the
# release 2.1 ECO, at one corner in one mode

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set eco_dir $::env(ECO_DIR)
set level $::env(PATHS_LEVEL)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set ::clock_tree_built 1
if {$level eq "eco"} {
  set result_dir $eco_dir
}

read_libraries $corner
read_db $result_dir/6_final.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
read_spef $result_dir/6_final.spef

set block [ord::get_db_block]
set throttle {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_scoreboard.throttle_core$*} [string map {\\ ""} [$inst getName]]]} {
    lappend throttle $inst
  }
}
if {[llength $throttle] != 1} {
  error "[llength $throttle] throttle registers"
}
set throttle [lindex $throttle 0]
set d_pin [get_pins [$throttle getName]/D]

# Paths: into D, and on the ECO through each input of the gate before it
set paths [list "into D" [list -to $d_pin]]
if {$level eq "eco"} {
  set joint [[[[$throttle findITerm D] getNet] getFirstOutput] getInst]
  if {![string match spare_* [$joint getName]]} {
    error "the throttle register's D is driven by [$joint getName], not a spare gate"
  }
  foreach iterm [$joint getITerms] {
    if {[$iterm isInputSignal]} {
      set net [[$iterm getNet] getName]
      set pin [$joint getName]/[[$iterm getMTerm] getName]
      lappend paths "through $pin ($net)" [list -through [get_pins $pin] -to $d_pin]
    }
  }
}

set summary [open $eco_dir/reports/6_eco.paths.$level.$corner.$mode.txt w]
set details $eco_dir/reports/6_eco.paths.$level.$corner.$mode.rpt
file delete $details
foreach {label selection} $paths {
  set slacks {}
  foreach delay {max min} {
    report_checks {*}$selection -path_delay $delay -format full -digits 3 > $details.part
    set channel [open $details.part]
    set text [read $channel]
    close $channel
    set part [open $details a]
    puts $part "# $label, $delay\n$text"
    close $part
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "no $delay slack $label"
    }
    lappend slacks $slack
  }
  puts $summary [format "%-8s %-5s %-8s setup %7.3f ns  hold %7.3f ns  %s" $level $corner $mode {*}$slacks $label]
}
file delete $details.part
close $summary
