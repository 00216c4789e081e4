source flow/setup.tcl

# The start is release 1.0's final database, which make names
read_libraries
read_db $::env(START_DB)
read_tree_constraints
set_layers

set block [ord::get_db_block]
set db [ord::get_db]
set start_insts [$block getInsts]
set start_names [dict create]
foreach inst $start_insts {
  dict set start_names [$inst getName] 1
}

# REGISTERS BY NAME
# Synthesis keeps each register's name ahead of a '$' suffix. The database escapes the brackets.
set registers [dict create]
foreach inst $start_insts {
  if {[regexp {^([^$]+)\$_} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register_pin {register pin} {
  global registers
  if {![dict exists $registers $register]} {
    error "eco: no register $register"
  }
  return [[dict get $registers $register] findITerm $pin]
}

proc register_net {register pin} {
  return [[register_pin $register $pin] getNet]
}

# NEW CELLS AND NETS
# New cells are named with the prefix eco1_ and new nets with eco1_net_. Every net that gains or
# loses a pin is noted, so that its wires can be taken up and routed again.
set new_insts {}
set touched [dict create]

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block eco1_net_$name]
  dict set touched [$net getName] $net
  return $net
}

proc gate {master name connections} {
  global block db new_insts touched
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name of $master"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend new_insts $inst
  return $inst
}

# The flop's D pin is moved to a new net, and the net that drove it is returned for the new gate
proc take_d {register name} {
  global touched
  set iterm [register_pin $register D]
  set old [$iterm getNet]
  $iterm disconnect
  set new [new_net $name]
  $iterm connect $new
  dict set touched [$old getName] $old
  return [list $old $new]
}

proc tap {register pin} {
  global touched
  set net [register_net $register $pin]
  dict set touched [$net getName] $net
  return $net
}

# Bits [15:12] of two ToA values in, the bits of their difference out, low to high. Where the two
# bits differ the borrow out is the early one's bit, else the borrow in.
proc page_difference {prefix late early} {
  set borrow [new_net ${prefix}_borrow1]
  gate sg13g2_nor2b_1 ${prefix}_borrow1 [list A [lindex $late 0] B_N [lindex $early 0] Y $borrow]
  set bits [list {}]
  for {set bit 1} {$bit < 4} {incr bit} {
    set half [new_net ${prefix}_half$bit]
    set difference [new_net ${prefix}_difference$bit]
    gate sg13g2_xor2_1 ${prefix}_half$bit [list A [lindex $late $bit] B [lindex $early $bit] X $half]
    gate sg13g2_xor2_1 ${prefix}_difference$bit [list A $half B $borrow X $difference]
    lappend bits $difference
    if {$bit < 3} {
      set next [new_net ${prefix}_borrow[expr {$bit + 1}]]
      gate sg13g2_mux2_1 ${prefix}_borrow[expr {$bit + 1}] [list A0 $borrow A1 [lindex $early $bit] S $half \
        X $next]
      set borrow $next
    }
  }
  return $bits
}

proc toa_pages {entry field pin} {
  set nets {}
  for {set bit 12} {$bit < 16} {incr bit} {
    lappend nets [tap "u_cluster.$field\[$entry\]\[$bit\]" $pin]
  }
  return $nets
}

# The global router follows the edits from here, and routes the nets that lose their wires at the end
remove_fillers
global_route -start_incremental

# SHARED SIGNALS
# One copy for each half of the table keeps the fanout within 8
set update_valid [tap u_cluster.update_valid Q]
foreach half {0 1} {
  set opening($half) [new_net opening$half]
  gate sg13g2_and2_1 opening$half [list A $update_valid B [tap u_cluster.update_open Q] X $opening($half)]
  set after_join($half) [new_net after_join$half]
  gate sg13g2_nor2b_1 after_join$half [list A [tap u_cluster.beat_valid Q] B_N $update_valid \
    Y $after_join($half)]
}

# ENTRY GUARDS
# stopped: the entry holds 63 hits or spans four ToA pages. It empties the column range, unless the
# update stage opens a new cluster in the entry, and sets the split flag, which a new cluster clears.
# near: two more hits may stop the entry (61 hits, or two pages).
set joins {}
for {set entry 0} {$entry < 16} {incr entry} {
  set prefix guard$entry
  set half [expr {$entry / 8}]
  set pages [page_difference $prefix [toa_pages $entry toa_max Q] [toa_pages $entry toa_min Q]]
  set full [tap "u_cluster.size_full\[$entry\]" Q]

  # hit count: 63 stops the entry, 61 makes it near
  set count_high [new_net ${prefix}_count_high]
  gate sg13g2_and4_1 ${prefix}_count_high [list \
    A [tap "u_cluster.hit_count\[$entry\]\[2\]" Q] B [tap "u_cluster.hit_count\[$entry\]\[3\]" Q] \
    C [tap "u_cluster.hit_count\[$entry\]\[4\]" Q] D [tap "u_cluster.hit_count\[$entry\]\[5\]" Q] \
    X $count_high]
  set count0 [tap "u_cluster.hit_count\[$entry\]\[0\]" Q]
  set count1 [tap "u_cluster.hit_count\[$entry\]\[1\]" Q]
  set count_low_any [new_net ${prefix}_count_low_any]
  gate sg13g2_or2_1 ${prefix}_count_low_any [list A $count0 B $count1 X $count_low_any]
  set count_low_all [new_net ${prefix}_count_low_all]
  gate sg13g2_and2_1 ${prefix}_count_low_all [list A $count0 B $count1 X $count_low_all]
  set count_near [new_net ${prefix}_count_near]
  gate sg13g2_a21o_1 ${prefix}_count_near [list A1 $count_high A2 $count_low_any B1 $full X $count_near]
  set count_stop [new_net ${prefix}_count_stop]
  gate sg13g2_and2_1 ${prefix}_count_stop [list A $count_high B $count_low_all X $count_stop]

  set stopped [new_net ${prefix}_stopped]
  gate sg13g2_or4_1 ${prefix}_stopped [list A [lindex $pages 2] B [lindex $pages 3] C $full \
    D $count_stop X $stopped]
  set kept [new_net ${prefix}_kept]
  gate sg13g2_nand2_1 ${prefix}_kept [list A $opening($half) \
    B [tap "u_cluster.update_select\[$entry\]" Q] Y $kept]

  # empty column range: cmin all ones, cmax all zeros, each from its own copy of the enable
  set empty_min [new_net ${prefix}_column_min_empty]
  gate sg13g2_and2_1 ${prefix}_column_min_empty [list A $stopped B $kept X $empty_min]
  set empty_max [new_net ${prefix}_column_max_empty]
  gate sg13g2_and2_1 ${prefix}_column_max_empty [list A $stopped B $kept X $empty_max]
  for {set bit 0} {$bit < 7} {incr bit} {
    lassign [take_d "u_cluster.column_min\[$entry\]\[$bit\]" ${prefix}_column_min$bit] before after
    gate sg13g2_or2_1 ${prefix}_column_min$bit [list A $before B $empty_min X $after]
    lassign [take_d "u_cluster.column_max\[$entry\]\[$bit\]" ${prefix}_column_max$bit] before after
    gate sg13g2_nor2b_1 ${prefix}_column_max$bit [list A $empty_max B_N $before Y $after]
  }

  # split flag
  set flag_n [new_net ${prefix}_flag_n]
  lassign [take_d "u_cluster.entry_evicted\[$entry\]" ${prefix}_flag] before after
  gate sg13g2_o21ai_1 ${prefix}_flag_n [list A1 $before A2 $stopped B1 $kept Y $flag_n]
  gate sg13g2_inv_1 ${prefix}_flag [list A $flag_n Y $after]

  # near
  set near [new_net ${prefix}_near]
  gate sg13g2_or4_1 ${prefix}_near [list A $count_near B [lindex $pages 1] C [lindex $pages 2] \
    D [lindex $pages 3] X $near]

  # the entry is joined now (fold_select's D pin), or was joined last cycle and the beat after it
  # was held back
  set join [new_net ${prefix}_join]
  gate sg13g2_a21o_1 ${prefix}_join [list A1 [tap "u_cluster.fold_select\[$entry\]" Q] A2 $after_join($half) \
    B1 [tap "u_cluster.fold_select\[$entry\]" D] X $join]
  lappend joins $join $near
}

# EMPTY CYCLES AFTER A HIT INTO A NEAR ENTRY
# Pairs of (entry joined, entry near) are ORed in a tree. The beat that would enter the table stage
# waits in the skid register instead. Both happen only in a cycle that loads the table stage.
set pairs {}
for {set pair 0} {$pair < 8} {incr pair} {
  set net [new_net near_pair$pair]
  lassign [lrange $joins [expr {4 * $pair}] [expr {4 * $pair + 3}]] join0 near0 join1 near1
  gate sg13g2_a22oi_1 near_pair$pair [list A1 $join0 A2 $near0 B1 $join1 B2 $near1 Y $net]
  lappend pairs $net
}
set halves {}
foreach half {0 1} {
  set net [new_net near_half$half]
  lassign [lrange $pairs [expr {4 * $half}] [expr {4 * $half + 3}]] p0 p1 p2 p3
  gate sg13g2_nand4_1 near_half$half [list A $p0 B $p1 C $p2 D $p3 Y $net]
  lappend halves $net
}
set near_join [new_net near_join]
gate sg13g2_or2_2 near_join [list A [lindex $halves 0] B [lindex $halves 1] X $near_join]

set source_valid [new_net source_valid]
gate sg13g2_or2_1 source_valid [list A [tap u_cluster.skid_valid Q] B [tap u_energy.energy_valid Q] \
  X $source_valid]
lassign [take_d u_cluster.skid_valid skid_valid] before after
gate sg13g2_a21o_1 skid_valid [list A1 $near_join A2 $source_valid B1 $before X $after]
lassign [take_d u_cluster.beat_valid beat_valid] before after
gate sg13g2_nor2b_1 beat_valid [list A $near_join B_N $before Y $after]

# FANOUT
# A register output that now drives more than the kit's limit of 8 gets a buffer for its new loads
set tapped 0
foreach net [dict values $touched] {
  if {[string match eco1_* [$net getName]]} {
    continue
  }
  set loads {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
      if {[string match eco1_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
  }
  if {$count > 8 && [llength $loads] > 0} {
    set buffered [new_net fanout$tapped]
    gate sg13g2_buf_1 fanout$tapped [list A $net X $buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    incr tapped
  }
}

puts "eco: [llength $new_insts] cells added, [dict size $touched] nets touched, $tapped register outputs buffered"
global_connect

# PLACEMENT
# Each new cell starts at the mean of the placed cells on its nets, three rounds so that cells
# between new cells settle too. Every start cell is locked, so detailed placement moves only the
# new cells.
proc place_new_cells {} {
  global block new_insts
  foreach round {1 2 3} {
    foreach inst $new_insts {
      set count 0
      set x 0
      set y 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced]} {
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  set fresh [dict create]
  foreach inst $new_insts {
    dict set fresh [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
check_placement -verbose

# ROUTING
# Only the touched nets lose their wires
proc route_touched {} {
  global touched stage_dir
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt
}
route_touched

# TIMING REPAIR
# Start cells are not touched, so repair can only size the new cells or add buffers on their nets.
# The setup margin reaches only the new paths, because every start path has more slack than it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set fresh [dict create]
foreach inst $new_insts {
  dict set fresh [$inst getName] 1
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco1_*]
set count [llength [$block getInsts]]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $fresh $name] && ![dict exists $start_names $name]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# Repair takes up the wires of every net that it changes
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
    incr unrouted
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $count}] cells and left $unrouted nets to route"
if {$unrouted > 0} {
  global_route -start_incremental
  place_new_cells
  route_touched
}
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
report_design_area
