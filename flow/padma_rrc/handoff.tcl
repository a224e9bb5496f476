# Hand-off views of the final database, one view, mode and corner a session

source flow/lib/common.tcl
source flow/padma_rrc/setup.tcl

# Another level's folder, such as an ECO's
if {[info exists ::env(RESULT_DIR)]} {
  set result_dir $::env(RESULT_DIR)
  set report_dir $result_dir/reports
}

set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set sdc constraints/$mode.sdc
set ::clock_tree_built 1

# Writes one view and adds its line to the manifest
proc write_view {kind file args} {
  global handoff_dir sources
  {*}$args $handoff_dir/$file
  set command [regsub -all {\s+} [join $args] " "]
  add_to_manifest $kind $file "$command, from [join $sources {, }]"
}

proc add_to_manifest {kind file source} {
  global handoff_dir
  set channel [open $handoff_dir/MANIFEST a]
  puts $channel [format "%-9s %-24s %s" $kind $file $source]
  close $channel
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Supply voltages of a Liberty file's voltage_map, by supply name
proc supply_voltages {file} {
  set volts {}
  foreach {- name value} [regexp -all -inline {voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.eE+]+)\s*\)} [read_text $file]] {
    dict set volts $name $value
  }
  return $volts
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

read_libraries $corner
read_db $result_dir/6_final.odb
read_sdc $sdc
set sources [list $result_dir/6_final.odb $sdc]
set_propagated_clock [all_clocks]
set_wire_values

switch $view {
  abstract {
    write_view lef $design.lef write_abstract_lef -bloat_occupied_layers
    set physical_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8]
    write_view netlist $design.pg.v write_verilog -include_pwr_gnd -remove_cells $physical_cells
  }
  liberty {
    # The model would carry an input's driving cell in every arc from that
    # port, so it is written only from an SDC that sets none.
    if {[regexp -line {^\s*set_driving_cell} [read_text $sdc]]} {
      error "$sdc sets a driving cell, write the model from a copy without it"
    }

    # Each model is timed with its own corner's parasitics, as sign-off does
    read_spef $handoff_dir/$design.$corner.spef
    lappend sources $handoff_dir/$design.$corner.spef
    set model $handoff_dir/$design.$corner.lib
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model

    # Pad supplies
    # The model gives IOVDD the core supply's voltage and relates no port to
    # a supply. IOVDD and IOVSS take the pad library's values at this corner,
    # and every port, being a pad, is related to them as the pad pins of that
    # library are.
    set pad_library $platform/lib/sg13g2_io_$pad_corner($corner).lib
    set pad_volts [supply_voltages $pad_library]
    set note "IOVDD and IOVSS set to the voltage_map of [file tail $pad_library], and every port related to them, by flow/padma_rrc/handoff.tcl after write_timing_model"
    set text [read_text $model]
    foreach {supply name} {IOVDD iovdd IOVSS iovss} {
      set line "voltage_map(\"$supply\", [dict get $pad_volts $name]);"
      if {[regsub "voltage_map\\(\"$supply\",\[^)\]*\\);" $text $line text] != 1} {
        error "$model has no voltage_map for $supply"
      }
    }
    if {[regsub {comment : "";} $text "comment : \"$note\";" text] != 1} {
      error "$model has no empty library comment to carry the note"
    }
    set related [regsub -all {(\n    pin\("[^"]+"\) \{\n      direction : \w+;)} $text \
      "\\1\n      related_power_pin : \"IOVDD\";\n      related_ground_pin : \"IOVSS\";" text]
    if {$related != [llength [signal_ports]]} {
      error "$model: $related pins related to the pad supplies, the design has [llength [signal_ports]] signal ports"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel

    set command "write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design"
    add_to_manifest liberty $design.$corner.lib "$command, from [join $sources {, }], pad supplies from $pad_library"
  }
  liberty_check {
    # Read back
    # The model must load in the timer as one cell with the design's ports,
    # its four supply pins and the pad library's voltages at this corner.
    set model $handoff_dir/$design.$corner.lib
    set library ${design}_$corner
    if {![file exists $model]} {
      error "$model is missing"
    }
    read_liberty $model
    set cell [get_lib_cells -quiet $library/$design]
    if {[llength $cell] != 1} {
      error "$model has no cell $library/$design"
    }
    set report $report_dir/handoff.$corner.lib_cell.rpt
    report_lib_cell $library/$design > $report

    set failures {}
    set model_ports [lsort [lmap pin [get_lib_pins $library/$design/*] { get_name $pin }]]
    set design_ports [signal_ports]
    if {$model_ports ne $design_ports} {
      lappend failures "ports [llength $model_ports] in the model, [llength $design_ports] in the design, or different names"
    }
    set supply_pins [regexp -all -line {^ (IOVDD power|IOVSS ground|VDD power|VSS ground)$} [read_text $report]]
    if {$supply_pins != 4} {
      lappend failures "$supply_pins of the supply pins IOVDD, IOVSS, VDD and VSS loaded"
    }

    set pad_library $platform/lib/sg13g2_io_$pad_corner($corner).lib
    set pad_volts [supply_voltages $pad_library]
    set model_volts [supply_voltages $model]
    foreach {supply name} {IOVDD iovdd IOVSS iovss VDD vdd VSS vss} {
      set expected [dict get $pad_volts $name]
      set found [expr {[dict exists $model_volts $supply] ? [dict get $model_volts $supply] : "none"}]
      puts [format "%-6s %6s V, %-6s of %s %6s V" $supply $found $name [file tail $pad_library] $expected]
      if {$found eq "none" || abs($found - $expected) > 1e-6} {
        lappend failures "$supply is $found V, the pad library gives $expected V"
      }
    }
    set text [read_text $model]
    foreach {pin supply} {related_power_pin IOVDD related_ground_pin IOVSS} {
      set count [llength [regexp -all -inline "$pin : \"$supply\";" $text]]
      if {$count != [llength $design_ports]} {
        lappend failures "$count ports have $pin $supply"
      }
    }

    if {$failures ne ""} {
      error "$model fails its read-back: [join $failures {; }]"
    }
    puts "$model: cell $library/$design with [llength $model_ports] ports, voltages as [file tail $pad_library]"
  }
  parasitics {
    # The database keeps the flow's via resistances from setRC.tcl, a tenth
    # of the technology LEF's. Sign-off extracts with the LEF's, and so do we.
    set tech_lef [regsub -all -line {#.*$} [read_text $platform/lef/sg13g2_tech.lef] ""]
    set set_cuts {}
    foreach {- layer body} [regexp -all -inline {LAYER (\w+)\s+TYPE\s+CUT\s*;((?:[^E]|E(?!ND))*)END \1} $tech_lef] {
      if {[regexp {RESISTANCE\s+([\d.]+)\s*;} $body -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        lappend set_cuts $layer
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "CUT" && [$layer getName] ni $set_cuts} {
        error "sg13g2_tech.lef gives no resistance for the cut layer [$layer getName]"
      }
    }

    set rules $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $rules
    write_spef $handoff_dir/$design.$corner.spef
    add_to_manifest spef $design.$corner.spef \
      "extract_parasitics -ext_model_file $rules and write_spef, via resistances of sg13g2_tech.lef, from $result_dir/6_final.odb (nominal RC as sign-off's typical corner)"
  }
  sdc {
    write_view sdc $design.$mode.sdc write_sdc
  }
  default {
    error "unknown hand-off view $view"
  }
}
