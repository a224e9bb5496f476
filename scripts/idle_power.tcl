# Standard-cell power of the final netlist in each activity window, typical corner, in OpenROAD's timer

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

read_libraries typ
read_verilog $::env(POWER_NETLIST)
link_design $design
read_constraints
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# Kit logic cells without the pad ring
set cells [get_cells * -filter "ref_name =~ sg13g2_* && ref_name !~ sg13g2_IOPad* && ref_name !~ sg13g2_Filler* && ref_name !~ sg13g2_Corner"]
set pins {}
foreach pin [get_pins -of_objects $cells] {
  if {[get_property $pin direction] in {input output}} {
    lappend pins $pin
  }
}

set out_dir $::env(POWER_DIR)
foreach window $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $out_dir/$window.vcd
  # Three digits, the default, leave the group totals 0.05 mW apart
  report_power -digits 6 -format json > $out_dir/$window.groups.json
  report_power -instances $cells -digits 6 -format json > $out_dir/$window.cells.json

  # Where each pin's activity came from, with the pins that the dump missed
  array unset origins
  set missed [open $out_dir/$window.missed.txt w]
  foreach pin $pins {
    set activity [get_property $pin activity]
    set origin [lindex $activity 2]
    incr origins($origin)
    if {$origin ne "vcd"} {
      puts $missed "[get_full_name $pin] $activity"
    }
  }
  close $missed
  set channel [open $out_dir/$window.pins.txt w]
  foreach origin [lsort [array names origins]] {
    puts $channel "$origin $origins($origin)"
  }
  close $channel

  # Idle gates
  set channel [open $out_dir/$window.gates.txt w]
  foreach pin [get_pins {u_core.u_idle_gate_core.u_cell/GCLK u_core.u_idle_gate_req.u_cell/GCLK}] {
    puts $channel "[get_full_name $pin] [get_property $pin activity]"
  }
  close $channel
}
