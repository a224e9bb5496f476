# Scan flop swap and stitching by location

proc scan_twin {master_name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> q_only size]} {
    return sg13g2_sdfrbp${q_only}_$size
  }
  return ""
}

proc skipped_by_scan {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pad_core_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "pad $pad is not in the design"
  }
  return [[$inst findITerm $pin] getNet]
}

# The scan twin has two more pins, so the instance is made anew under its
# own name with every net moved across.
proc replace_with_twin {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

proc swap_scan_flops {patterns} {
  set db [ord::get_db]
  set scan_enable [pad_core_net u_pad_scan_en p2c]
  set swapped 0
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    if {[skipped_by_scan [$inst getName] $patterns]} {
      incr skipped
      continue
    }
    set inst [replace_with_twin $inst [$db findMaster $twin]]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $skipped left as they are"
}

# Walks back from a clock pin through buffers and inverters to the first cell
# that is no buffer or inverter; its name tells the domain. Returns the name
# and whether an odd number of inverters lies on the way.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master -> kind]} {
      if {[string match *inv $kind]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [lsearch -all -inline -not -exact [$cell getITerms] $driver] 0] getNet]
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
      continue
    }
    # A level with clock gates on register groups names them in gate_pattern.
    # Such a gate passes the clock of the idle gate ahead of it, and that
    # one names the domain.
    if {[info exists ::gate_pattern] && [string match $::gate_pattern [string map {\\ ""} [$cell getName]]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    return [list [$cell getName] $inverted]
  }
  return [list unknown $inverted]
}

proc scan_domain {source domains} {
  foreach {domain patterns} $domains {
    foreach pattern $patterns {
      if {[string match $pattern $source]} {
        return $domain
      }
    }
  }
  return ""
}

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Orders flops in a snake over bands of rows, so that neighbours in a chain
# are neighbours on the die.
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [flop_location $inst] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

# domains: a list of domain name, chain count and clock source patterns.
# Falling-edge flops lead each chain, so that every flop shifts once a cycle.
proc stitch_scan_chains {domains band} {
  set block [ord::get_db_block]
  set members {}
  foreach {domain count patterns} $domains {
    set flops($domain,rise) {}
    set flops($domain,fall) {}
    lappend members $domain $patterns
  }
  set unassigned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] source inverted
    set domain [scan_domain $source $members]
    if {$domain eq ""} {
      lappend unassigned "[$inst getName] ($source)"
      continue
    }
    lappend flops($domain,[expr {$inverted ? "fall" : "rise"}]) $inst
  }
  if {[llength $unassigned]} {
    error "scan: no domain for [llength $unassigned] flops, such as [lrange $unassigned 0 4]"
  }

  set chain 0
  foreach {domain count patterns} $domains {
    set falling [snake_order $flops($domain,fall) $band]
    set rising [snake_order $flops($domain,rise) $band]
    set total [expr {[llength $falling] + [llength $rising]}]
    set per_chain [expr {($total + $count - 1) / $count}]
    set order [concat $falling $rising]
    for {set part 0} {$part < $count} {incr part} {
      set links [lrange $order [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
      set previous [pad_core_net u_pad_scan_in_$chain p2c]
      foreach inst $links {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
      }
      set scan_out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
      $scan_out disconnect
      $scan_out connect $previous
      puts "scan: chain $chain ($domain) holds [llength $links] flops"
      incr chain
    }
  }
}
