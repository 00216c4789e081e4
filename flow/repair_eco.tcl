source flow/setup.tcl

# The start is the routed database with its spares, which make names
read_libraries
read_db $::env(START_DB)
read_tree_constraints
set_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc extract_and_report {name} {
  global stage_dir design rcx_rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $stage_dir/$design.$name.spef
  read_spef $stage_dir/$design.$name.spef
  report_clock_slack $stage_dir/$name.clock_slack.rpt
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/$name.electrical.rpt
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# START PLACES
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
extract_and_report start

remove_fillers
global_route -start_incremental

# CLOCK GATES
# A clock gate of a unit in a placement region stays in the region, while the tree builder places
# the buffer that it drives, and the gate's own inputs, in the channel below. A gate far from that
# buffer drives the whole distance with its one drive strength, and the registers behind it get
# their clock late (hit FIFO storage words, the port skew of clk_ro). Such a gate leaves its region
# and is placed beside the buffer.
set touched [dict create]
set moved_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $eco_clock_gates} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  lassign [$inst getLocation] x y
  lassign [$load getLocation] load_x load_y
  set distance [expr {(abs($x - $load_x) + abs($y - $load_y)) / double($dbu)}]
  if {$distance <= $eco_gate_reach} {
    continue
  }
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region removeInst $inst
  }
  $inst setLocation $load_x $load_y
  lappend moved_gates $inst
  foreach net [signal_nets $inst] {
    dict set touched [$net getName] $net
  }
  puts [format "eco: %s moved %.1f um to %s" [$inst getName] $distance [$load getName]]
}
puts "eco: [llength $moved_gates] clock gates moved"

# CAPACITANCE AND SLEW
# Sign-off's slow corner reads long nets about 10% above this extraction (336.4 fF on a hit FIFO
# write-data net that it reads as 305.0 fF), so the repair keeps a margin. Resized and new cells
# are legalized with the moved gates and their nets routed again.
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $repaired] cells resized or added by the repair"

# LEGALIZATION
# Every other cell is locked, so only the moved gates and the repaired cells find free sites
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_gates && $inst ni $repaired} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net of a moved cell gives up its wires and is routed again
foreach net [dict values $touched] {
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

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed start cells changed"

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
extract_and_report final
report_design_area
