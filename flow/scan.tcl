proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_port_net {name} {
  set block [scan_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The netlist and the timer spell escaped names apart
proc scan_key {name} {
  return [string map {\\ ""} $name]
}

proc scan_flops {} {
  global scan_twins
  set scan_masters [dict values $scan_twins]
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

# SWAP TO SCAN FLOPS
# A scan flop has more pins than its twin, so the flop is made anew under the same name
# and its pins are connected as before.
proc scan_swap {inst twin} {
  set block [scan_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  return $scan
}

proc scan_replace_flops {} {
  global scan_twins scan_sequential_ok scan_enable_port
  set db [ord::get_db]
  set enable [scan_port_net $scan_enable_port]
  set swapped 0
  foreach inst [[scan_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
      set twin [$db findMaster [dict get $scan_twins $name]]
      if {$twin eq "NULL"} {
        error "scan: no cell [dict get $scan_twins $name]"
      }
      set scan [scan_swap $inst $twin]
      [$scan findITerm SCE] connect $enable
      incr swapped
    } elseif {[$master isSequential] && ![$master isBlock]
              && [lsearch -exact $scan_sequential_ok $name] < 0
              && [lsearch -exact [dict values $scan_twins] $name] < 0} {
      error "scan: [$inst getName] ($name) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_d_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The first stage of a synchronizer travels with its second stage, so that its output
# never feeds anything but that stage.
proc scan_units {flops} {
  global sync_first_stage
  set in_domain {}
  foreach flop $flops {
    dict set in_domain [$flop getName] 1
  }
  set seconds {}
  set units {}
  foreach flop $flops {
    if {![string match $sync_first_stage [$flop getName]]} {
      continue
    }
    set q [[$flop findITerm Q] getNet]
    set next [expr {$q eq "NULL" ? {} : [scan_d_loads $q]}]
    if {[llength $next] != 1 || ![dict exists $in_domain [[lindex $next 0] getName]]} {
      error "scan: synchronizer stage [$flop getName] does not feed exactly one flop of its domain"
    }
    dict set seconds [[lindex $next 0] getName] 1
    lappend units [list $flop [lindex $next 0]]
  }
  foreach flop $flops {
    set name [$flop getName]
    if {![string match $sync_first_stage $name] && ![dict exists $seconds $name]} {
      lappend units [list $flop]
    }
  }
  return $units
}

proc scan_unit_x {unit} {
  set sum 0
  foreach flop $unit {
    incr sum [lindex [scan_center $flop] 0]
  }
  return [expr {$sum / [llength $unit]}]
}

proc scan_unit_y {unit} {
  set sum 0
  foreach flop $unit {
    incr sum [lindex [scan_center $flop] 1]
  }
  return [expr {$sum / [llength $unit]}]
}

# Units sorted west to east, cut into chains of nearly equal flop counts
proc scan_split {units count} {
  set sorted [lsort -integer -index 0 [lmap unit $units {list [scan_unit_x $unit] $unit}]]
  set total 0
  foreach item $sorted {
    incr total [llength [lindex $item 1]]
  }
  set groups {}
  set group {}
  set taken 0
  set index 1
  foreach item $sorted {
    set unit [lindex $item 1]
    lappend group $unit
    incr taken [llength $unit]
    if {$index < $count && $taken >= $total * $index / double($count)} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  return $groups
}

# Upright strips, up one and down the next, so that the chain starts and ends in the
# south; it runs towards the side nearer its scan output.
proc scan_order {units out_x} {
  global scan_strip_width
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set xs [lmap unit $units {scan_unit_x $unit}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set strips [expr {max(2, 2 * int(ceil(($x_max - $x_min) / ($scan_strip_width * $dbu) / 2.0)))}]
  set width [expr {max(1.0, ($x_max - $x_min + 1) / double($strips))}]
  set westward [expr {abs($out_x - $x_min) < abs($out_x - $x_max)}]
  set keyed {}
  foreach unit $units x $xs {
    set strip [expr {min($strips - 1, int(($x - $x_min) / $width))}]
    if {$westward} {
      set strip [expr {$strips - 1 - $strip}]
    }
    set y [scan_unit_y $unit]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  if {$::scan_gate_groups} {
    set order [scan_group_by_gate $order]
  }
  return [concat {*}$order]
}

# GATE GROUPS
# The units behind one register clock gate move to the mean of their places in the strip order,
# keeping their order among themselves. Flops of one gate then share their branch of the tree with
# their chain neighbours, and shift hold needs no delay cells between branches that the tree
# builder has placed apart. The root gate's branch and the ungated flops stay in strip order.
proc scan_clock_gate {unit} {
  set net [[[lindex $unit 0] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {[lsearch -exact $::scan_sequential_ok [[$gate getMaster] getName]] >= 0
          && [$gate getName] ne $::scan_root_gate} {
        return [$gate getName]
      }
    }
  }
  return ""
}

proc scan_group_by_gate {units} {
  set blocks {}
  set members [dict create]
  set rank 0
  foreach unit $units {
    set gate [scan_clock_gate $unit]
    if {$gate eq ""} {
      lappend blocks [list $rank [list $unit]]
    } else {
      dict lappend members $gate [list $rank $unit]
    }
    incr rank
  }
  dict for {gate entries} $members {
    set ranks [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$ranks] / double([llength $ranks])}]
    lappend blocks [list $mean [lmap entry $entries {lindex $entry 1}]]
  }
  set order {}
  foreach block [lsort -real -index 0 $blocks] {
    lappend order {*}[lindex $block 1]
  }
  return $order
}

proc scan_port_x {name} {
  set port [[scan_block] findBTerm $name]
  set box [$port getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc scan_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes a net that feeds nothing, with the cells that only drove it (a tie cell, or a
# buffer and its tie cell), going back as far as cells stay unused.
proc scan_remove_unused {net} {
  if {[scan_has_loads $net]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      } elseif {[scan_has_loads $other]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        scan_remove_unused $input
      }
    }
  }
}

# Takes a scan output from what drove it in the netlist (a tie cell) to the chain
proc scan_take_output {name q_net} {
  set port [[scan_block] findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    scan_remove_unused $old
  }
  $port connect $q_net
}

proc scan_q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# STITCH BY LOCATION
proc scan_stitch {chain_file} {
  global scan_chains scan_in_port scan_out_port sync_first_stage
  set owner {}
  set all [scan_flops]
  foreach {clock count} $scan_chains {
    foreach flop [all_registers -clock $clock -edge_triggered -cells] {
      set name [scan_key [get_full_name $flop]]
      if {[dict exists $owner $name]} {
        error "scan: $name is clocked by [dict get $owner $name] and $clock"
      }
      dict set owner $name $clock
    }
  }
  foreach flop $all {
    if {![dict exists $owner [scan_key [$flop getName]]]} {
      error "scan: [$flop getName] belongs to no chain clock"
    }
  }

  set out [open $chain_file w]
  puts $out "# chain clock scan_in scan_out length, then one flop a line from scan_in to scan_out,"
  puts $out "# named as in the netlist without escapes"
  set chain 0
  foreach {clock count} $scan_chains {
    set flops {}
    foreach flop $all {
      if {[dict get $owner [scan_key [$flop getName]]] eq $clock} {
        lappend flops $flop
      }
    }
    if {[llength $flops] < $count} {
      error "scan: $clock has [llength $flops] flops for $count chains"
    }
    foreach group [scan_split [scan_units $flops] $count] {
      set in_name "$scan_in_port\[$chain\]"
      set out_name "$scan_out_port\[$chain\]"
      set order [scan_order $group [scan_port_x $out_name]]
      if {[string match $sync_first_stage [[lindex $order end] getName]]} {
        error "scan: chain $chain ends on a synchronizer's first stage"
      }
      set previous [scan_port_net $in_name]
      foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [scan_q_net $flop]
      }
      scan_take_output $out_name $previous
      puts $out "chain $chain $clock $in_name $out_name [llength $order]"
      foreach flop $order {
        puts $out [scan_key [$flop getName]]
      }
      puts "scan: chain $chain on $clock, [llength $order] flops"
      incr chain
    }
  }
  close $out
}
