set passed 0
set missed 0

proc pass {what} {
  incr ::passed
  puts "PASS $what"
}

proc miss {what detail} {
  incr ::missed
  puts "MISS $what: $detail"
}

proc expect {condition what detail} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $what
  } else {
    miss $what [uplevel 1 [list subst $detail]]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc find_unit {unit} {
  set found {}
  foreach macro $::macros {
    if {[lsearch -exact [split [$macro getName] "./"] $unit] >= 0} {
      lappend found $macro
    }
  }
  return $found
}

# Buffers, inverters and delay cells that repair puts on a net: {input output inverts}
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_inv_*" $master]} {
    return {A Y 1}
  }
  if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
    return {A X 0}
  }
  return {}
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc tagged {inverted found} {
  return [expr {$inverted ? [linsert $found 0 inverted] : $found}]
}

# Driver of a net, back through repeaters: {port NAME} or {pin INSTANCE PIN}, with
# "inverted" in front when an odd number of inverters lies between
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [tagged $inverted [list port [plain_name [$port getName]]]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set kind [repeater $inst]
    if {$kind eq ""} {
      return [tagged $inverted [list pin [$inst getName] [[$driver getMTerm] getName]]]
    }
    set inverted [expr {$inverted ^ [lindex $kind 2]}]
    set net [[$inst findITerm [lindex $kind 0]] getNet]
  }
  return {}
}

# Whether a net reaches an output port, forward through repeaters and without inversion
proc reaches_port {net name} {
  set front [list [list $net 0]]
  for {set depth 0} {[llength $front] > 0 && $depth < 100} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach port [$net getBTerms] {
        if {[plain_name [$port getName]] eq $name && !$inverted} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set kind [repeater [$iterm getInst]]
        if {[$iterm isInputSignal] && $kind ne ""} {
          set out [[[$iterm getInst] findITerm [lindex $kind 1]] getNet]
          if {$out ne "NULL"} {
            lappend next [list $out [expr {$inverted ^ [lindex $kind 2]}]]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

proc run_checks {} {
  global tech_lef cell_lef macro_lefs libs corners sdc_file

  # DESIGN
  source flow/config.tcl
  if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $libs(slow) {
    read_liberty $lib
  }
  read_def $::env(DEF)
  read_sdc $sdc_file

  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [box_list [$block getDieArea]]
  # The core is the die less the flow's margins, since a DEF carries no core outline
  set core_x0 [expr {[lindex $die 0] + round($core_margin_x * $::dbu)}]
  set core_y0 [expr {[lindex $die 1] + round($core_margin_y * $::dbu)}]
  set core_x1 [expr {[lindex $die 2] - round($core_margin_x * $::dbu)}]
  set core_y1 [expr {[lindex $die 3] - round($core_margin_y * $::dbu)}]
  set core_width [um [expr {$core_x1 - $core_x0}]]
  set core_height [um [expr {$core_y1 - $core_y0}]]

  # SETTINGS
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  set top [lindex $allowed_signal_layers end]
  foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign $range low high
    expect {[lsearch -exact $allowed_signal_layers $low] >= 0 && $high eq $top} \
      "$kind routing layers $low-$high" {must lie within [join $allowed_signal_layers ,] and end on $top}
  }
  lassign $utilization_band low high
  expect {$utilization >= $low && $utilization <= $high} "utilization target $utilization" \
    {outside $low to $high}

  # OUTLINE
  set ratio [expr {$core_width / $core_height}]
  expect {abs($ratio - $aspect_ratio) <= 0.02 * $aspect_ratio} \
    [format "core %.1f x %.1f um, ratio %.3f" $core_width $core_height $ratio] \
    {differs from $aspect_ratio with the long side north}

  set ::macros {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend ::macros $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  expect {$used >= $low && $used <= $high} [format "utilization %.1f%%" [expr {100 * $used}]] \
    {outside [expr {100 * $low}]% to [expr {100 * $high}]%}

  # Standard cells over the rows, against the density that placement aims at
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
  set ::row_area $row_area
  set ::cell_area $cell_area
  expect {$row_area > 0 && $density <= $place_density} \
    [format "standard-cell density %.1f%% of %.3f mm2 of rows" [expr {100 * $density}] [expr {$row_area / 1e6}]] \
    {above the placement target of [expr {100 * $place_density}]%}

  # MACROS
  expect {[llength $::macros] == [llength $north_row] + [llength $south_row]} \
    "[llength $::macros] macros" {expected [expr {[llength $north_row] + [llength $south_row]}]}
  foreach {side units orient} [list north $north_row $north_orient south $south_row $south_orient] {
    set west $core_x0
    set previous ""
    foreach unit $units {
      set found [find_unit $unit]
      if {[llength $found] != 1} {
        miss "macro $unit" "[llength $found] instances match"
        continue
      }
      set macro [lindex $found 0]
      set box [box_list [$macro getBBox]]
      lassign $box x0 y0 x1 y1
      expect {[$macro getOrient] eq $orient} "macro $unit orientation" {[$macro getOrient], expected $orient}
      if {$side eq "north"} {
        expect {$y1 == $core_y1} "macro $unit flush with the north edge" {top at [um $y1], core at [um $core_y1]}
      } else {
        expect {$y0 == $core_y0} "macro $unit flush with the south edge" {bottom at [um $y0], core at [um $core_y0]}
      }
      expect {$x0 >= $west} "macro $unit in row order" {starts at [um $x0], west of $previous}
      set west $x1
      set previous $unit
    }
  }
  set low_box [find_unit u_rob_lo]
  set high_box [find_unit u_rob_hi]
  if {[llength $low_box] == 1 && [llength $high_box] == 1} {
    expect {[[$low_box getBBox] xMax] == [[$high_box getBBox] xMin]} "reorder SRAMs abutted" \
      {gap of [um [expr {[[$high_box getBBox] xMin] - [[$low_box getBBox] xMax]}]] um}
  }

  # KEEP-OUTS
  set halo [expr {round($macro_halo * $::dbu)}]
  set keepouts {}
  foreach macro $::macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] \
      [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    set box [$macro getHalo]
    set ok [expr {$box ne "NULL"}]
    if {$ok} {
      foreach side [box_list $box] {
        set ok [expr {$ok && $side >= $halo}]
      }
    }
    expect {$ok} "halo of [$macro getName]" {missing or under $macro_halo um}
  }
  set rows_inside 0
  foreach row [$block getRows] {
    foreach keepout $keepouts {
      if {[overlaps [box_list [$row getBBox]] $keepout]} {
        incr rows_inside
      }
    }
  }
  expect {$rows_inside == 0} "no rows in macro keep-outs" {$rows_inside rows reach into them}
  set cells_inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach keepout $keepouts {
      if {[overlaps [box_list [$inst getBBox]] $keepout]} {
        incr cells_inside
      }
    }
  }
  expect {$cells_inside == 0} "no cells in macro keep-outs" {$cells_inside cells inside}

  # REGIONS
  # Units at their ports' gaps, SRAM output registers along the pins
  set wanted [expr {[llength $port_units] / 3 + [llength $north_row] + [llength $south_row]}]
  set regions [$block getRegions]
  expect {[llength $regions] == $wanted} "[llength $regions] placement regions" {expected $wanted}
  foreach region $regions {
    set boxes [lmap box [$region getBoundaries] {box_list $box}]
    set region_cells [$region getRegionInsts]
    set outside 0
    foreach inst $region_cells {
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lassign [box_list [$inst getBBox]] a0 b0 a1 b1
        if {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    expect {[llength $region_cells] > 0 && $outside == 0} \
      "region [$region getName], [llength $region_cells] cells inside" {$outside of [llength $region_cells] cells outside}
  }

  # Other cells keep out of the regions, so the rows outside them carry the rest at the
  # placement target or below
  set region_row_area 0.0
  set region_cell_area 0.0
  foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] r0 s0 r1 s1
    set spans {}
    foreach region $regions {
      foreach box [lmap box [$region getBoundaries] {box_list $box}] {
        lassign $box x0 y0 x1 y1
        if {$y0 < $s1 && $y1 > $s0 && $x0 < $r1 && $x1 > $r0} {
          lappend spans [list [expr {max($x0, $r0)}] [expr {min($x1, $r1)}]]
        }
      }
    }
    set end -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      set a [expr {max($a, $end)}]
      if {$b > $a} {
        set region_row_area [expr {$region_row_area + [um [expr {$b - $a}]] * [um [expr {$s1 - $s0}]]}]
        set end $b
      }
    }
  }
  foreach region $regions {
    foreach inst [$region getRegionInsts] {
      set master [$inst getMaster]
      set region_cell_area [expr {$region_cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set outer_rows [expr {$::row_area - $region_row_area}]
  set outer_density [expr {$outer_rows > 0 ? ($::cell_area - $region_cell_area) / $outer_rows : 1.0}]
  expect {$outer_rows > 0 && $outer_density <= $place_density} \
    [format "standard-cell density outside the regions %.1f%% of %.3f mm2 of rows (regions %.3f mm2 of rows, %.3f mm2 of cells)" \
      [expr {100 * $outer_density}] [expr {$outer_rows / 1e6}] [expr {$region_row_area / 1e6}] [expr {$region_cell_area / 1e6}]] \
    {above the placement target of [expr {100 * $place_density}]%}

  # PINS
  set gaps {}
  foreach {row pin_gaps} [list $north_row $north_pin_gaps $south_row $south_pin_gaps] {
    foreach gap $pin_gaps {
      lassign $gap index patterns
      set west [expr {$index == 0 ? $core_x0 : [[[lindex [find_unit [lindex $row $index-1]] 0] getBBox] xMax]}]
      set east [expr {$index == [llength $row] ? $core_x1 : [[[lindex [find_unit [lindex $row $index]] 0] getBBox] xMin]}]
      lappend gaps [list $patterns $west $east [expr {$row eq $north_row ? "north" : "south"}]]
    }
  }
  set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
  set faults {}
  set count 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getNet] ne "NULL" && [[$port getNet] getSigType] in {POWER GROUND}} {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            lappend faults "$name has a supply pin on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    incr count
    set side [expr {[string match hit* $name] ? "north" : "south"}]
    set where ""
    foreach gap $gaps {
      lassign $gap patterns west east gap_side
      foreach pattern $patterns {
        if {$where eq "" && [string match $pattern $name]} {
          set where $gap
        }
      }
    }
    if {$where eq "" || [lindex $where 3] ne $side} {
      lappend faults "$name has no gap on the $side edge"
      continue
    }
    lassign $where patterns west east
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [box_list $box] x0 y0 x1 y1
        set edge_ok [expr {$side eq "north" ? $y1 == [lindex $die 3] : $y0 == [lindex $die 1]}]
        if {!$edge_ok} {
          lappend faults "$name is not on the $side edge"
        } elseif {$x0 < $west || $x1 > $east} {
          lappend faults "$name at [um $x0] um lies outside its gap [um $west] to [um $east] um"
        } elseif {[lsearch -exact $pin_layers $layer] < 0} {
          lappend faults "$name is on $layer"
        }
      }
    }
  }
  expect {[llength $faults] == 0} "$count signal pins on their edges and gaps, supply pins on TopMetal1" \
    {[join [lrange $faults 0 9] {; }]}

  # ROUTING LAYERS
  # A placed DEF has no signal wires. In a routed one every path, junction and via of a signal net is
  # decoded with the layer that it lies on.
  set high_wires 0
  set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[lsearch -exact $layer_codes $code] >= 0
          && [lsearch -exact $allowed_signal_layers [[$decoder getLayer] getName]] < 0} {
        incr high_wires
      }
    }
  }
  expect {$high_wires == 0} "signal wires on [join $allowed_signal_layers ,] only" {$high_wires shapes above}
  set top_supply 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr top_supply
        }
      }
    }
  }
  expect {$top_supply == 0} "nothing on TopMetal2" {$top_supply supply shapes there}

  # SCAN FLOPS
  set scan_masters [dict values $scan_twins]
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [plain_name [$inst getName]] $inst
  }
  set plain 0
  set flops {}
  set spares {}
  foreach cell [all_registers -cells] {
    set inst [dict get $by_name [plain_name [get_full_name $cell]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match $spare_pattern [$inst getName]]} {
      dict set spares [plain_name [$inst getName]] $inst
    } elseif {[lsearch -exact $scan_masters $name] >= 0} {
      dict set flops [plain_name [$inst getName]] $inst
    } elseif {[lsearch -exact $scan_sequential_ok $name] < 0} {
      incr plain
    }
  }
  expect {$plain == 0} "[dict size $flops] flops are scan flops" {$plain sequential cells without scan}

  # SCAN CHAINS
  set owner {}
  foreach {clock count} $scan_chains {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      dict set owner [plain_name [get_full_name $cell]] $clock
    }
  }
  set file [open $::env(CHAINS)]
  set chains {}
  set chain ""
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[lindex $line 0] eq "chain"} {
      set chain [lindex $line 1]
      dict set chains $chain [dict create clock [lindex $line 2] in [lindex $line 3] \
        out [lindex $line 4] length [lindex $line 5]]
      set members($chain) {}
    } elseif {$chain eq ""} {
      error "$::env(CHAINS): a flop before the first chain line"
    } else {
      lappend members($chain) [string trim $line]
    }
  }
  close $file

  set expected 0
  foreach {clock count} $scan_chains {
    incr expected $count
    set found 0
    dict for {number chain} $chains {
      if {[dict get $chain clock] eq $clock} {
        incr found
      }
    }
    expect {$found == $count} "$count chains on $clock" {found $found}
  }
  expect {[dict size $chains] == $expected} "[dict size $chains] chains" {expected $expected}

  set seen {}
  dict for {number chain} $chains {
    set clock [dict get $chain clock]
    set order $members($number)
    set faults {}
    if {[llength $order] != [dict get $chain length] || [llength $order] == 0} {
      lappend faults "[llength $order] flops listed for [dict get $chain length]"
    }
    set previous [list port [dict get $chain in]]
    foreach name $order {
      if {![dict exists $flops $name]} {
        lappend faults "$name is no scan flop"
        continue
      }
      if {[dict exists $seen $name]} {
        lappend faults "$name is in two chains"
      }
      dict set seen $name 1
      if {![dict exists $owner $name] || [dict get $owner $name] ne $clock} {
        lappend faults "$name is not clocked by $clock"
      }
      set inst [dict get $flops $name]
      set feed [source_of [[$inst findITerm SCD] getNet]]
      if {$feed ne $previous} {
        lappend faults "$name scan input comes from {$feed}, not {$previous}"
      }
      if {[source_of [[$inst findITerm SCE] getNet]] ne [list port $scan_enable_port]} {
        lappend faults "$name scan enable does not come from $scan_enable_port"
      }
      set previous [list pin [$inst getName] Q]
    }
    set last [lindex $order end]
    if {[string match $sync_first_stage $last]} {
      lappend faults "ends on the synchronizer stage $last"
    }
    if {[dict exists $flops $last]
        && ![reaches_port [[[dict get $flops $last] findITerm Q] getNet] [dict get $chain out]]} {
      lappend faults "$last does not drive [dict get $chain out]"
    }
    foreach name $order next [lrange $order 1 end] {
      if {[string match $sync_first_stage $name] && [dict exists $flops $name]} {
        set follower [dict get $flops $name]
        set loads {}
        foreach iterm [[[$follower findITerm Q] getNet] getITerms] {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend loads [plain_name [[$iterm getInst] getName]]
          }
        }
        if {$loads ne [list $next]} {
          lappend faults "synchronizer stage $name is followed by $next, not by its second stage {$loads}"
        }
      }
    }
    expect {[llength $faults] == 0} "chain $number on $clock, [llength $order] flops" \
      {[join [lrange $faults 0 5] {; }]}
  }
  set unchained [expr {[dict size $flops] - [dict size $seen]}]
  expect {$unchained == 0} "every scan flop is in a chain" {$unchained are not}

  # SPARE FLIP-FLOPS
  # Spares stay off the chains, with clock, clear and scan inputs held low by tie cells. A spare that
  # a metal fix uses (SPARE_USED) keeps only its scan inputs tied, since it is on no chain.
  set faults {}
  set used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
  foreach name $used {
    if {![dict exists $spares $name]} {
      lappend faults "used spare $name is not a spare flip-flop"
    }
  }
  dict for {name inst} $spares {
    if {[dict exists $seen $name]} {
      lappend faults "$name is in a chain"
    }
    set tied [expr {$name in $used ? {SCE SCD} : {CLK RESET_B SCE SCD D}}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni $tied} {
        continue
      }
      set source [source_of [$iterm getNet]]
      if {[lindex $source 0] ne "pin" || [lindex $source 2] ne "L_LO"} {
        lappend faults "$name/$pin is not tied low"
      }
    }
  }
  expect {[llength $faults] == 0} "[dict size $spares] spare flip-flops off the chains, inputs tied low but the [llength $used] in use" \
    {[join [lrange $faults 0 5] {; }]}
}

if {[catch run_checks message]} {
  puts "ERROR floorplan check could not run: $message"
  puts $::errorInfo
  exit 2
}
puts "check_floorplan: $passed passed, $missed failed"
exit [expr {$missed > 0 ? 1 : 0}]
