# Setup and hold through the gates that the ECO swapped, on one level and corner

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

set eco_dir $::env(ECO_DIR)
set level $::env(PATHS_LEVEL)
set corner $::env(PATHS_CORNER)
set ::clock_tree_built 1
if {$level eq "eco"} {
  set result_dir $eco_dir
}

read_libraries $corner
read_db $result_dir/6_final.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
read_spef $result_dir/6_final.spef

# Gates named by the ECO's change report
set gates {}
set report [open $eco_dir/reports/6_eco.changes.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^crc bit (\d+): gate (\S+)$} $line -> bit gate]} {
    lappend gates $bit $gate
  }
}
close $report
if {[llength $gates] == 0} {
  error "no swapped gates in $eco_dir/reports/6_eco.changes.rpt"
}

set summary [open $eco_dir/reports/6_eco.paths.$level.$corner.txt w]
set details $eco_dir/reports/6_eco.paths.$level.$corner.rpt
file delete $details
foreach {bit gate} $gates {
  set inst [[ord::get_db_block] findInst $gate]
  set master [[$inst getMaster] getName]
  set output [expr {$master eq "sg13g2_xor2_1" ? "X" : "Y"}]
  set pin [get_pins $gate/$output]
  set slacks {}
  foreach delay {max min} {
    report_checks -through $pin -path_delay $delay -format full -digits 3 > $details.part
    set channel [open $details.part]
    set text [read $channel]
    close $channel
    set part [open $details a]
    puts $part $text
    close $part
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "no $delay slack through $gate/$output"
    }
    lappend slacks $slack
  }
  puts $summary [format "%-8s %-5s crc bit %s  %-9s %-16s setup %7.3f ns  hold %7.3f ns" \
    $level $corner $bit $gate $master {*}$slacks]
}
file delete $details.part
close $summary
