# Span of gap number index in a macro row: 0 lies west of the first macro, n east of the last
proc gap_span {units index} {
  set core [[ord::get_db_block] getCoreArea]
  if {$index == 0} {
    set west [$core xMin]
  } else {
    set west [[[find_macro [lindex $units $index-1]] getBBox] xMax]
  }
  if {$index == [llength $units]} {
    set east [$core xMax]
  } else {
    set east [[[find_macro [lindex $units $index]] getBBox] xMin]
  }
  return [list [micron $west] [micron $east]]
}

proc ports_matching {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[string match "VDD*" $name] || [string match "VSS*" $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc constrain_pins {edge units gap patterns} {
  global pin_margin
  lassign [gap_span $units $gap] west east
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "pins: nothing matches $patterns"
  }
  set first [expr {$west + $pin_margin}]
  set last [expr {$east - $pin_margin}]
  puts [format "pins: %d on the %s edge from %.1f to %.1f um (%s)" \
    [llength $names] $edge $first $last $patterns]
  set_io_pin_constraint -pin_names $names -region $edge:$first-$last -group -order
  return $names
}

set placed_ports {}
foreach gap $north_pin_gaps {
  lappend placed_ports {*}[constrain_pins top $north_row {*}$gap]
}
foreach gap $south_pin_gaps {
  lappend placed_ports {*}[constrain_pins bottom $south_row {*}$gap]
}

set left [ports_matching *]
foreach name $placed_ports {
  set left [lsearch -all -inline -not -exact $left $name]
}
if {[llength $left] > 0} {
  error "pins: no side for [join $left {, }]"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
