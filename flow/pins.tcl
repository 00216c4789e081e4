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

# Signal pins of a routed DEF, copied shape for shape
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDefUnits]} {
    error "pins: $def_file has no DEF units or other units than the block"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: $def_file has no PINS section"
  }

  # A lower outline of the same width keeps each pin's edge and its offset along that edge, so
  # the pins of the north edge move with it.
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> old_x0 old_y0 old_x1 old_y1]} {
    error "pins: $def_file has no DIEAREA"
  }
  set die [$block getDieArea]
  if {$old_x0 != [$die xMin] || $old_x1 != [$die xMax] || $old_y0 != [$die yMin]} {
    error "pins: $def_file has another width or origin than the block"
  }
  set north_shift [expr {[$die yMax] - $old_y1}]
  set count 0
  foreach entry [lrange [split $section ";"] 0 end-1] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    set pattern {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$}
    if {![regexp $pattern $entry -> name layer x1 y1 x2 y2 x y]} {
      error "pins: cannot read the pin entry [string trim $entry]"
    }
    set bterm [$block findBTerm [string map [list "\\" ""] $name]]
    if {$bterm eq "NULL"} {
      error "pins: $name of $def_file is no port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    if {$y + $y2 == $old_y1} {
      incr y $north_shift
    } elseif {$y + $y1 != $old_y0 && $north_shift != 0} {
      error "pins: $name lies on neither the north nor the south edge of $def_file"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr count
  }
  puts "pins: $count signal pins copied from $def_file"
  return $count
}

# A release that takes another's place in the chip keeps its pins exactly
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  set copied [copy_pins $::env(PIN_DEF)]
  set signal_ports [llength [ports_matching *]]
  if {$copied != $signal_ports} {
    error "pins: $copied pins copied for $signal_ports signal ports"
  }
  return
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
