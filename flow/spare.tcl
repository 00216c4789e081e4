source flow/setup.tcl
# Release 2.0 places its spares by a table of its own (SPARE_GROUPS)
source [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : "flow/spare_groups.tcl"}]

# The start is release 1.2's final database, which make names
read_libraries
read_db $::env(START_DB)
read_tree_constraints
set_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# START PLACES
# Every start cell is locked through legalization, and its place is compared afterwards
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

remove_fillers
global_route -start_incremental

# GROUPS
# Each group's cells start in rows of spare_row_width um around its centre, and detailed placement
# moves each to the nearest free site. The flip-flops, the widest cells, are legalized first in
# a pass of their own, since free runs of their width are rare once the other spares take the
# gaps near the centre.
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc start_block {cells centre_x centre_y} {
  global dbu row_height spare_row_width
  set row_width [expr {round($spare_row_width * $dbu)}]
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set rows [expr {($total + $row_width - 1) / $row_width}]
  set left [expr {round($centre_x * $dbu) - $row_width / 2}]
  set x $left
  set y [expr {round($centre_y * $dbu) - ($rows / 2) * $row_height}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $row_width} {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

# A group whose centre lies in a unit's placement region, such as a hit FIFO's under its port,
# joins that region, which would otherwise keep its cells out
proc join_region {cells centre_x centre_y} {
  global block dbu
  set x [expr {round($centre_x * $dbu)}]
  set y [expr {round($centre_y * $dbu)}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        foreach inst $cells {
          $region addInst $inst
        }
        return
      }
    }
  }
}

# Everything placed so far is locked, so detailed placement moves only the new cells. Where
# spare_room is set, the cells within that many um of a group's centre stay free as well, so that
# the legalizer can shift them to make room for the group.
proc near_group {inst} {
  global spare_groups spare_room dbu
  lassign [$inst getLocation] x y
  foreach group $spare_groups {
    lassign $group number centre_x centre_y
    if {abs($x / double($dbu) - $centre_x) <= $spare_room && abs($y / double($dbu) - $centre_y) <= $spare_room} {
      return 1
    }
  }
  return 0
}

proc legalize {{max_displacement 0}} {
  global block spare_room
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare* [$inst getName]]} {
      if {$spare_room > 0 && [near_group $inst]} {
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$max_displacement > 0} {
    detailed_placement -max_displacement $max_displacement
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set flop_kinds {dff sdff}
set new_insts {}
foreach pass {flops others} {
  foreach group $spare_groups {
    lassign $group number centre_x centre_y
    set cells {}
    foreach {kind master count} $spare_mix {
      if {($kind in $flop_kinds) != ($pass eq "flops")} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [odb::dbInst_create $block [$db findMaster $master] spare${number}_$kind$index]
      }
    }
    start_block $cells $centre_x $centre_y
    join_region $cells $centre_x $centre_y
    lappend new_insts {*}$cells
  }
  if {$pass eq "flops"} {
    legalize [expr {round($spare_room)}]
    foreach inst $new_insts {
      $inst setPlacementStatus FIRM
    }
  }
}

# TIES
# Each tie cell holds at most spare_tie_fanout inputs of its group low, and starts beside them
set tie_count 0
foreach group $spare_groups {
  lassign $group number centre_x centre_y
  set inputs {}
  foreach inst $new_insts {
    if {[string match spare${number}_* [$inst getName]]} {
      lappend inputs {*}[input_pins $inst]
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie_index [expr {$first / $spare_tie_fanout}]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare${number}_tie$tie_index]
    set net [odb::dbNet_create $block spare${number}_tie_net$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
    incr tie_count
  }
  start_block $ties $centre_x $centre_y
  join_region $ties $centre_x $centre_y
  lappend new_insts {*}$ties
}
puts "spare: [llength $spare_groups] groups, [llength $new_insts] cells of which $tie_count tie cells"
global_connect

# LEGALIZATION
legalize
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set moved_nets [dict create]
set farthest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
    lassign [dict get $start_places $name] x y
    lassign [$inst getLocation] new_x new_y
    set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set moved_nets [$net getName] $net
      }
    }
  }
}
if {$moved > 0 && $spare_room <= 0} {
  error "spare: $moved start cells moved"
}
if {$moved > 0 && $farthest > 2 * $spare_room} {
  error "spare: a start cell moved [format %.1f $farthest] um, more than twice the room of $spare_room um"
}
puts [format "spare: %d start cells moved to make room, at most %.1f um, %d nets routed again" $moved $farthest \
  [dict size $moved_nets]]

# Spread of each group after legalization
set out [open $stage_dir/spare_groups.rpt w]
foreach group $spare_groups {
  lassign $group number
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match spare${number}_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  puts $out [format "group %s %d cells x %.2f-%.2f y %.2f-%.2f um" $number [llength $xs] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}
close $out

# ROUTING
# Only the tie nets are new. The router may move wires of other nets around the new cells. The
# nets of cells that moved to make room give up their wires.
foreach net [dict values $moved_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage
# Files that the stream step merges, as for the release
set out [open $stage_dir/stream.txt w]
foreach file [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $out "lef $file"
}
foreach file $cell_gds {
  puts $out "gds $file"
}
puts $out "map $layer_map"
close $out

# PARASITICS AND REPORTS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_clock_slack $stage_dir/clock_slack.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
