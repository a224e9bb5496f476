# Picture of the clock gates and their trees over the layout

source flow/padma_rrc/setup.tcl
source $gated_clocks

set stage $::env(PICTURE_STAGE)
set picture $::env(PICTURE_FILE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  set lef $platform/lef/$macro.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_lef $lef
}
read_def $result_dir/$stage.def

# Nets and tree cells below a gated net
proc gated_tree {net} {
  set nets [list $net]
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![tree_cell $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [gated_tree [$output getNet]] below_nets below_cells
        lappend nets {*}$below_nets
        lappend cells {*}$below_cells
      }
    }
  }
  return [list $nets $cells]
}

# The gated nets and tree cells highlighted over the macros, with the cells
# and other wires hidden. Each gate gets a marker, since at the scale of the
# core a cell is a few pixels wide.
set gates [clock_gates]
set net_count 0
set cell_count 0
foreach gate $gates {
  set box [$gate getBBox]
  add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center -color red -size 18 "o"
  lassign [gated_tree [[$gate findITerm GCLK] getNet]] nets cells
  foreach net $nets {
    gui::highlight_net [$net getName] 2
  }
  foreach cell $cells {
    gui::highlight_inst [$cell getName] 1
  }
  incr net_count [llength $nets]
  incr cell_count [llength $cells]
}
puts "clock gate picture: [llength $gates] gates, $cell_count tree cells, $net_count nets"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -area $core_box -width 1400 $picture
