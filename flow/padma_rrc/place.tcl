# Timing-driven placement and repair at the slow corner

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/reset_tree.tcl
source flow/padma_rrc/setup.tcl

# Placement is judged at the slow corner alone, so repairs aim at it
load_stage $result_dir/2_floorplan.odb slow
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_routing_layers -signal $signal_layers

# Request output delay
# The repair steps take the delay cells of the request outputs for spare
# buffers and strip them, or string inverter pairs between them. The cells
# and the nets that they drive carry the bus's output window, so they are
# held. The launching register's own net stays free for scan and its other
# loads.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_core.u_req_transmitter.u_delay.* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  set output [[$inst findITerm X] getNet]
  $output setDoNotTouch 1
}

# Behind the lower row
# The channel cannot hold all the logic of the four banks, and global
# placement puts the rest right behind the lower row, where its wires to the
# channel turn round the macros through the 60 um gaps. A soft blockage 120 um
# deep keeps most of it in the channel or beside the row. The tree builder
# stops on soft blockages (its tree does not reach its root), so it is taken off after global
# placement.
set behind_row ""
if {$behind_row_depth > 0} {
  set lower_row {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
      set box [$inst getBBox]
      lappend lower_row [$box xMin] [$box yMin] [$box xMax]
    }
  }
  set behind_depth [ord::microns_to_dbu $behind_row_depth]
  set row_left [tcl::mathfunc::min {*}[lmap {x0 y0 x1} $lower_row {set x0}]]
  set row_right [tcl::mathfunc::max {*}[lmap {x0 y0 x1} $lower_row {set x1}]]
  set row_bottom [tcl::mathfunc::min {*}[lmap {x0 y0 x1} $lower_row {set y0}]]
  set behind_row [odb::dbBlockage_create [ord::get_db_block] $row_left \
    [expr {$row_bottom - $behind_depth}] $row_right $row_bottom]
  $behind_row setSoft
}

# Routability-driven placement, off in every release. A trial can turn it on
# and give the ratio of routing demand to capacity that it aims at.
if {![info exists place_routability_driven]} {
  set place_routability_driven 0
}
set place_options {}
if {$place_routability_driven} {
  lappend place_options -routability_driven
  if {[info exists place_routability_target]} {
    lappend place_options -routability_target_rc_metric $place_routability_target
  }
}

# Global placement
# Its timing repairs are kept out of the netlist: they ignore the holds on
# the delay line and string buffers along the reset nets, and the repair
# steps below do that work once the reset trees are built
global_placement -timing_driven {*}$place_options -keep_resize_below_overflow 0 -density $place_density -random_seed 1
if {$behind_row ne ""} {
  odb::dbBlockage_destroy $behind_row
}

# Each request output's delay cells go in a row at its pad, so that the last
# cell drives a short wire into the pad and the window does not hang on
# where global placement left them
set core [[ord::get_db_block] getCoreArea]
foreach pad [[ord::get_db_block] getInsts] {
  if {![string match u_pad_req_* [$pad getName]] || [$pad getName] eq "u_pad_req_clk_out"} {
    continue
  }
  set pin [$pad findITerm c2p]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set x [expr {[$core xMax] - [ord::microns_to_dbu 8.0]}]
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match u_core.u_req_transmitter.u_delay.* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    set x [expr {$x - [[$inst getMaster] getWidth] - [ord::microns_to_dbu 2.0]}]
    set net [[$inst findITerm A] getNet]
  }
}

# Scan chains by location: four in the core domain, one for req_clk, and one
# for the obj_clk and sclk domains
set scan_domains {
  core 4 {*u_idle_gate_core* *u_occ_core*}
  req 1 {*u_idle_gate_req* *u_occ_req*}
  object_spi 1 {*u_obj_clk_mux* *u_sclk_mux*}
}
stitch_scan_chains $scan_domains 60000

# Reset trees
# Each reset net gets a buffer tree placed by its sinks, ahead of repair,
# which otherwise strings the thousands of reset pins on one long chain
foreach net [reset_nets] {
  if {[regexp {u_reset_sync_(\w+)\.stage2} $net -> domain]} {
    set tag $domain
  } elseif {[regexp {u_(occ_\w+)\.u_reset} $net -> domain]} {
    set tag $domain
  } else {
    set tag rst_n
  }
  build_reset_tree $net $tag
}

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
# Pin swaps and rebuilt cones leave the netlist far from the synthesis
# stages, and the equivalence check then finds no proof
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
rejoin_request_delay_lines
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 3_place slow
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_flow_checks $report_dir/3_place.checks.rpt
# Bond pads, corners and IO fillers have no logic and stay out of the netlist
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers] $result_dir/3_place.v

save_stage 3_place
