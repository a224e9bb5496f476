# Reset distribution: a buffer tree for each reset net, built from its sinks' places

# Splits placed loads into groups of at most size loads and at most span
# (half perimeter, in database units), cutting each set across its longer
# side so that the groups stay compact
proc split_loads {loads size span} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && $width + $height <= $span || $count == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {max(1, int(round(double($count) * $first_groups / $groups)))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first_count - 1}]] $size $span] \
    [split_loads [lrange $sorted $first_count end] $size $span]]
}

proc load_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set master [[$iterm getInst] getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Builds the tree below the driver of net_name, level by level from the
# sinks up. Each level buffers groups of at most fanout loads at their centre,
# within a span that doubles from level to level, so that every net of the
# tree is short for its buffer. The last buffer stands by the driver. The
# buffers and their nets are held: the repair steps take the buffers for
# spares, and buffer reset nets against crosstalk, which no limit of the
# design asks for. Returns the number of levels.
proc build_reset_tree {net_name tag {fanout 8} {leaf_span 150.0}} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "reset tree: no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[load_place $iterm]]
    }
  }
  set sinks [llength $loads]
  if {$sinks <= $fanout} {
    $net setDoNotTouch 1
    puts "reset tree: $net_name has $sinks loads, driven directly"
    return 0
  }

  set cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set driver_box [[$net getFirstOutput] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set level 0
  set buffers 0
  set tree {}
  while {1} {
    set span [expr {[ord::microns_to_dbu $leaf_span] * (1 << $level)}]
    set groups [split_loads $loads $fanout $span]
    set root [expr {[llength $groups] == 1}]
    set cell [lindex $cells [expr {$root ? 2 : min($level, [llength $cells] - 1)}]]
    set next {}
    set index 0
    foreach group $groups {
      if {$root} {
        set x $driver_x
        set y $driver_y
      } else {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      }
      set pins [lmap load $group {
        set iterm [lindex $load 0]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set name reset_tree_${tag}_${level}_$index
      set buffer [insert_buffer -load_pins $pins -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name $name]
      set inst [$block findInst [get_full_name $buffer]]
      lappend tree $inst
      lappend next [list [$inst findITerm A] $x $y]
      incr index
      incr buffers
    }
    set loads $next
    incr level
    if {$root} {
      break
    }
  }
  $net setDoNotTouch 1
  foreach inst $tree {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  puts "reset tree: $net_name, $sinks sinks, $level levels, $buffers buffers"
  return $level
}

# The nets that the reset synchronizers and the reset pad drive
proc reset_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match {*reset*stage2*} [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  set pad_net [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]
  lappend nets [$pad_net getName]
  return $nets
}
