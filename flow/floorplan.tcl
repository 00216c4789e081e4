source flow/setup.tcl
source flow/scan.tcl

# NETLIST
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Swapped before the outline is sized, so that the scan flops' area counts, and before
# the power grid, after which the swap is known to crash.
scan_replace_flops

# OUTLINE
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [micron [$site_object getWidth]]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layers

# MACROS
proc find_macro {unit} {
  global sram_1p sram_2p
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {($master eq $sram_1p || $master eq $sram_2p)
        && [lsearch -exact [split [$inst getName] "./"] $unit] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $unit"
  }
  return [lindex $found 0]
}

# Widths that the macros leave free go to the gaps by weight. North macros hang from the
# core's north edge, south ones stand on its south edge.
proc place_row {units weights orient edge} {
  global core_margin_x core_margin_y core_width core_height site_width
  set used 0.0
  foreach unit $units {
    set used [expr {$used + [micron [[[find_macro $unit] getMaster] getWidth]]}]
  }
  set free [expr {$core_width - $used}]
  set unit_gap [expr {$free / [tcl::mathop::+ {*}$weights]}]
  if {$free < 0} {
    error "floorplan: row $units is [format %.1f $used] um wide, core only $core_width"
  }
  set x $core_margin_x
  foreach unit $units weight [lrange $weights 0 end-1] {
    set x [expr {$x + floor($weight * $unit_gap / $site_width) * $site_width}]
    set inst [find_macro $unit]
    set master [$inst getMaster]
    set height [micron [$master getHeight]]
    if {$edge eq "north"} {
      set y [expr {$core_margin_y + $core_height - $height}]
    } else {
      set y $core_margin_y
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [micron [$master getWidth]]}]
  }
}

place_row $north_row $north_gaps $north_orient north
place_row $south_row $south_gaps $south_orient south

# KEEP-OUTS
# Rows are cut back around each macro, which keeps cells out of its halo.
set halo [expr {round($macro_halo * $dbu)}]
foreach unit [concat $north_row $south_row] {
  odb::dbBox_create [find_macro $unit] $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
source flow/pins.tcl

# REGIONS
# Cells listed for a region are placed inside it, and other cells may join them there.
proc make_region {name box insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] {*}$box]
}

# Each unit stands in the gap over which its port's pins lie, and next to it in the channel
foreach {side gap prefix} $port_units {
  if {$side eq "north"} {
    lassign [gap_span $north_row $gap] west east
    set y0 [expr {[micron [tcl::mathfunc::min {*}[lmap unit $north_row {[[find_macro $unit] getBBox] yMin}]]] - $unit_depth}]
    set y1 [micron [[$block getCoreArea] yMax]]
  } else {
    lassign [gap_span $south_row $gap] west east
    set y0 [micron [[$block getCoreArea] yMin]]
    set y1 [expr {[micron [tcl::mathfunc::max {*}[lmap unit $south_row {[[find_macro $unit] getBBox] yMax}]]] + $unit_depth}]
  }
  set insts {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      lappend insts $inst
    }
  }
  make_region "${side}_$gap" [list [expr {$west - $unit_overhang}] $y0 [expr {$east + $unit_overhang}] $y1] $insts
}

# SRAM outputs are registered in a strip along the macro's pin edge, past its halo. Each
# register goes there with the gates between it and the pin (its enable multiplexer).
proc cells_to_registers {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$load isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend cells $inst
    } elseif {$depth > 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [cells_to_registers [$output getNet] [expr {$depth - 1}]]
          if {[llength $found] > 0} {
            lappend cells $inst {*}$found
          }
        }
      }
    }
  }
  return $cells
}

proc output_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[cells_to_registers [$iterm getNet] 3]
    }
  }
  return [lsort -unique $cells]
}

foreach unit [concat $north_row $south_row] {
  set macro [find_macro $unit]
  set box [$macro getBBox]
  set x0 [micron [$box xMin]]
  set x1 [micron [$box xMax]]
  if {[lsearch -exact $north_row $unit] >= 0} {
    set y1 [expr {[micron [$box yMin]] - $macro_halo}]
    set y0 [expr {$y1 - $output_strip}]
  } else {
    set y0 [expr {[micron [$box yMax]] + $macro_halo}]
    set y1 [expr {$y0 + $output_strip}]
  }
  make_region "out_$unit" [list $x0 $y0 $x1 $y1] [output_cells $macro]
}

save_stage
