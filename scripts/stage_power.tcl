# Standard-cell power of a placed stage in each activity window, typical corner, wires estimated from placement

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

read_libraries typ
read_def $::env(STAGE_DEF)
read_constraints
set_wire_values
estimate_parasitics -placement

set gates [get_cells * -filter "ref_name =~ sg13g2_slgcp*"]

# The timer allows a pin at most one transition per slew time. Before the
# clock stage a gated clock drives thousands of clock pins without a tree,
# with a slew of tens of ns, so its activity would be cut to a twentieth.
# The clock nets then get the slew of a built tree instead.
if {$::env(STAGE_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "direction == input && name == CLK"]]
  set clock_nets [get_nets -of_objects $clock_pins]
  set_assigned_transition $::env(STAGE_CLOCK_SLEW) [get_pins -of_objects $clock_nets]
}

# Kit logic cells without the pad ring
set cells [get_cells * -filter "ref_name =~ sg13g2_* && ref_name !~ sg13g2_IOPad* && ref_name !~ sg13g2_Filler* && ref_name !~ sg13g2_Corner"]
set pins {}
foreach pin [get_pins -of_objects $cells] {
  if {[get_property $pin direction] in {input output}} {
    lappend pins $pin
  }
}

# Clock gates, the idle gates and OCC gates among them
set out_dir $::env(POWER_DIR)
set channel [open $out_dir/gates.txt w]
foreach gate $gates {
  puts $channel [get_full_name $gate]
}
close $channel

foreach window $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $out_dir/$window.vcd
  report_power -digits 6 -format json > $out_dir/$window.groups.json
  report_power -instances $cells -digits 6 -format json > $out_dir/$window.cells.json

  array unset origins
  foreach pin $pins {
    incr origins([lindex [get_property $pin activity] 2])
  }
  set channel [open $out_dir/$window.pins.txt w]
  foreach origin [lsort [array names origins]] {
    puts $channel "$origin $origins($origin)"
  }
  close $channel
}
