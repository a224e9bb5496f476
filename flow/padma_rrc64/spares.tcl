# Spare-cell groups on a grid over the core

set block [ord::get_db_block]
set db [ord::get_db]

# Gates of a group, then its flop and ties
set spare_gates {
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  nand2 sg13g2_nand2_2
  nor2 sg13g2_nor2_2
  and2 sg13g2_and2_2
  or2 sg13g2_or2_2
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_2
  a21oi sg13g2_a21oi_2
  o21ai sg13g2_o21ai_1
}
set spare_flop sg13g2_sdfrbp_1
set tie_fanout 8

# The flops hang on the core's gated clock, so that the tree builder
# balances them with the core flops and a later fix needs no clock wire
set clock_gate [$block findInst u_core.u_idle_gate_core.u_cell]
if {$clock_gate eq "NULL"} {
  error "spares: no core clock gate u_core.u_idle_gate_core.u_cell"
}
set core_clock [[$clock_gate findITerm GCLK] getNet]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Free stretch of a row: the row whose span holds the group at x, y, or the
# nearest such row above or below within the search distance
proc group_site {x y width search} {
  set best ""
  set best_distance $search
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set snapped [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set best [list $snapped [$box yMin] [$row getOrient] $site_width]
    set best_distance $distance
  }
  return $best
}

set masters {}
foreach {kind master} $spare_gates {
  lappend masters $kind [$db findMaster $master]
}
set flop_master [$db findMaster $spare_flop]
set tielo [$db findMaster sg13g2_tielo]
set tiehi [$db findMaster sg13g2_tiehi]

# Group width with one site between cells
set group_width 0
foreach {kind master} $masters {
  incr group_width [expr {[$master getWidth] + 480}]
}
set tie_inputs 1
foreach {kind master} $masters {
  incr tie_inputs [llength [input_pins $master]]
}
set tie_count [expr {($tie_inputs + $tie_fanout - 1) / $tie_fanout}]
incr group_width [expr {[$flop_master getWidth] + ($tie_count + 1) * ([$tielo getWidth] + 480)}]

set core [$block getCoreArea]
set margin [ord::microns_to_dbu $spare_margin]
set step_x [expr {([$core dx] - 2 * $margin) / ($spare_columns - 1)}]
set step_y [expr {([$core dy] - 2 * $margin) / ($spare_rows - 1)}]
set search [ord::microns_to_dbu $spare_search]

set report [open $report_dir/2_2_spares.rpt w]
puts $report [format "%-12s %10s %10s  %s" group x_um y_um region]
set groups 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + $margin + $column * $step_x - $group_width / 2}]
    set y [expr {[$core yMin] + $margin + $row * $step_y}]
    set site [group_site $x $y $group_width $search]
    if {$site eq ""} {
      continue
    }
    lassign $site x y orient site_width
    set prefix spare_${row}_${column}

    # Ties: one high for the flop's reset, the rest low
    set cells {}
    set high_net [odb::dbNet_create $block ${prefix}_one]
    set high [odb::dbInst_create $block $tiehi ${prefix}_tie_high]
    [$high findITerm L_HI] connect $high_net
    lappend cells $high
    set low_nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
      set net [odb::dbNet_create $block ${prefix}_zero_$index]
      set tie [odb::dbInst_create $block $tielo ${prefix}_tie_low_$index]
      [$tie findITerm L_LO] connect $net
      lappend low_nets $net
      lappend cells $tie
    }

    # Gates, every input tied low
    set used 0
    foreach {kind master} $masters {
      set gate [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach pin [input_pins $master] {
        [$gate findITerm $pin] connect [lindex $low_nets [expr {$used / $tie_fanout}]]
        incr used
      }
      $gate setDoNotTouch 1
      lappend cells $gate
    }

    # Flop on the core clock, D tied low, reset tied high
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
    [$flop findITerm D] connect [lindex $low_nets [expr {$used / $tie_fanout}]]
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect $core_clock
    [$flop findITerm SCE] connect $scan_enable
    lappend cells $flop

    foreach cell $cells {
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      set x [expr {$x + [[$cell getMaster] getWidth] + $site_width}]
    }
    foreach cell [lrange $cells 0 $tie_count] {
      $cell setDoNotTouch 1
    }

    set region_x [expr {3 * ([lindex $site 0] - [$core xMin]) / ([$core dx] + 1)}]
    set region_y [expr {3 * ($y - [$core yMin]) / ([$core dy] + 1)}]
    set region "[lindex {south middle north} $region_y]-[lindex {west centre east} $region_x]"
    puts $report [format "%-12s %10.1f %10.1f  %s" $prefix [ord::dbu_to_microns [lindex $site 0]] \
      [ord::dbu_to_microns $y] $region]
    incr groups
  }
}

puts $report "\n$groups groups, each of [expr {[llength $masters] / 2}] gates, one $spare_flop and [expr {$tie_count + 1}] ties"
foreach {kind master} $spare_gates {
  puts $report [format "%-16s %4d" $master $groups]
}
puts $report [format "%-16s %4d" $spare_flop $groups]
close $report
puts "spares: $groups groups, [expr {$groups * ([llength $masters] / 2 + 1)}] gates and flops"
