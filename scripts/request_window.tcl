# Request bus output window: the parts of each output's setup and hold, one corner a session

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

# Another level's folder, such as an ECO's
if {[info exists ::env(RESULT_DIR)]} {
  set result_dir $::env(RESULT_DIR)
  set report_dir $result_dir/reports
}

set stage $::env(WINDOW_STAGE)
set corner $::env(WINDOW_CORNER)
set ::clock_tree_built 1

read_libraries $corner
read_db $result_dir/$stage.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/$stage.window.$corner.spef
read_spef $report_dir/$stage.window.$corner.spef

proc arrival {pin kind} {
  set pin [get_pins $pin]
  return [get_property $pin arrival_${kind}_rise]
}

# Forwarded clock at the pad's input and at the pin
set clock_in_late [arrival u_pad_req_clk_out/c2p max]
set clock_in_early [arrival u_pad_req_clk_out/c2p min]
set clock_out_late [arrival u_pad_req_clk_out/pad max]
set clock_out_early [arrival u_pad_req_clk_out/pad min]

set file [open $report_dir/$stage.window.$corner.csv w]
puts $file "corner,output,launch_clock,delay_line_max,delay_line_min,pad_max,pad_min,setup_slack,hold_slack"
foreach port [get_ports {req_valid req_throttle req_data[*]}] {
  set name [get_full_name $port]
  set pad [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
  set pad_inst [[lindex $pad 0] getInst]
  set c2p [get_pins [$pad_inst getName]/c2p]

  # Walk back from the pad through the delay cells to the register
  set net [[$pad_inst findITerm c2p] getNet]
  set first ""
  set last ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    if {$last eq ""} {
      set last [$inst getName]
    }
    set first [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  set clock_pin [get_pins "[$register getName]/CLK"]
  set line_max [expr {[arrival "$last/X" max] - [arrival "$first/A" max]}]
  set line_min [expr {[get_property [get_pins $last/X] arrival_min_fall] - [get_property [get_pins $first/A] arrival_min_fall]}]
  set pad_max [expr {[get_property $port arrival_max_rise] - [arrival "[$pad_inst getName]/c2p" max]}]
  set pad_min [expr {[get_property $port arrival_min_fall] - [get_property $c2p arrival_min_fall]}]
  puts $file [join [list $corner $name [format %.3f [arrival [get_full_name $clock_pin] max]] \
    [format %.3f $line_max] [format %.3f $line_min] [format %.3f $pad_max] [format %.3f $pad_min] \
    [format %.3f [get_property $port slack_max]] [format %.3f [get_property $port slack_min]]] ,]
}
close $file

set file [open $report_dir/$stage.window.$corner.clock.txt w]
puts $file [format "forwarded clock at the pad input %.3f to %.3f ns, at the pin %.3f to %.3f ns" \
  $clock_in_early $clock_in_late $clock_out_early $clock_out_late]
close $file
report_checks -path_delay max -to [get_ports {req_valid req_throttle req_data[*]}] -format full_clock_expanded \
  -digits 3 > $report_dir/$stage.window.$corner.setup.rpt
report_checks -path_delay min -to [get_ports {req_valid req_throttle req_data[*]}] -format full_clock_expanded \
  -digits 3 > $report_dir/$stage.window.$corner.hold.rpt
puts "request window: $stage at $corner written"
