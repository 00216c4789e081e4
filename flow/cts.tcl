source flow/setup.tcl

read_stage place
read_constraints
set_layers

# PLACEMENT REGIONS
# The listed regions give way while the tree is built, since they keep its cells out too. Each
# then stands again with its own cells and the tree's cells inside its boxes.
set block [ord::get_db_block]
set regions {}
foreach region [$block getRegions] {
  foreach pattern $cts_open_regions {
    if {![string match $pattern [$region getName]]} {
      continue
    }
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend regions [list [$region getName] [$region getRegionType] $boxes [$region getRegionInsts]]
    odb::dbRegion_destroy $region
    break
  }
}

# CLOCK TREE
# The router's own setup file may add options of its tree builder here
set tool_options [expr {[info exists ::cts_tool_options] ? $::cts_tool_options : {}}]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels {*}$tool_options

# GATE BUFFERS
# Where set, a tree buffer that a clock gate alone drives from farther than cts_gate_reach um moves
# beside the gate. Left apart, the repair ECO moves the gate, with every other cell locked.
if {[info exists cts_gate_reach]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree_cells [concat $cts_buffers $cts_root_buffer]
  set moved {}
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ni $sram_tap_gates} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ni $tree_cells} {
      continue
    }
    set buffer [lindex $loads 0]
    lassign [$gate getLocation] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance > $cts_gate_reach} {
      $buffer setLocation $x $y
      lappend moved [format "%s %.1f" [$buffer getName] $distance]
    }
  }
  puts "gate buffers: [llength $moved] moved beside their gates: $moved"
}

# STRONG GATED BRANCHES
# Where set, the tree cells below the listed clock gates take cts_strong_cell, their leaves
# cts_strong_leaf. The tree builder prices the long wires of wide branches short, and their weak
# cells then come last after routing.
if {[info exists cts_strong_gates]} {
  set block [ord::get_db_block]
  set tree_cells [concat $cts_buffers $cts_root_buffer]
  set strong_master [[ord::get_db] findMaster $cts_strong_cell]
  set leaf_master [[ord::get_db] findMaster $cts_strong_leaf]
  set resized 0
  foreach gate [$block getInsts] {
    set listed 0
    foreach pattern $cts_strong_gates {
      if {[string match $pattern [$gate getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          set buffer [$iterm getInst]
          if {[$iterm isOutputSignal] || [[$buffer getMaster] getName] ni $tree_cells} {
            continue
          }
          set out [[$buffer findITerm X] getNet]
          set leaf 1
          foreach load [$out getITerms] {
            if {![$load isOutputSignal] && [[[$load getInst] getMaster] getName] in $tree_cells} {
              set leaf 0
            }
          }
          set master [expr {$leaf ? $leaf_master : $strong_master}]
          if {[$buffer getMaster] ne $master} {
            $buffer swapMaster $master
            incr resized
          }
          lappend next $out
        }
      }
      set front $next
    }
  }
  puts "strong gated branches: $resized tree cells resized"
}

foreach entry $regions {
  lassign $entry name type boxes insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $insts {
    $region addInst $inst
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMin] >= $x0 && [$cell yMin] >= $y0 && [$cell xMax] <= $x1 && [$cell yMax] <= $y1} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "placement regions: $name takes $joined more cells"
}

# CLOCK TRUNKS
# Where set, the buffers below each listed clock port or gate output, down to the first split, take
# the trunk cell. The tree builder sized them for the load below each one alone, and on clk_ro two
# buf_4 cells in a row, each driving about 1,000 um of wire, cost about 0.45 ns of insertion delay.
# Every sink below shares the trunk, so its size changes no skew.
if {[llength $clock_trunk_clocks]} {
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
  foreach clock $clock_trunk_clocks {
    if {[regexp {^(.*)/([^/]+)$} $clock -> inst_name pin_name]} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      set net [[$block findBTerm $clock] getNet]
    }
    set resized {}
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {[llength $loads] != 1} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      set master [[$buffer getMaster] getName]
      if {$master ne $cts_root_buffer && [lsearch -exact $cts_buffers $master] < 0} {
        break
      }
      if {$master ne $clock_trunk_cell} {
        $buffer swapMaster $trunk_master
        lappend resized "[$buffer getName] $master"
      }
      set net [[$buffer findITerm X] getNet]
    }
    puts "clock trunks: $clock resized [llength $resized] buffers: $resized"
  }
}

# SRAM CLOCK TAPS
# Where set, each SRAM's clock pins leave their leaf of the tree for a buffer of their own at the
# macro, driven from the clock input of the gate that clocks the SRAM's output registers. The SRAM
# then leads those registers by the gate and its branch, less the buffer, and shares the tree with
# them down to the gate, so the derates take little of the lead. The slowest tap cell that gives
# the macro's planned lead is taken, so that no SRAM leads by more than it needs, since every lead
# counts in the domain's skew. Where even the fastest falls short, the cell's input moves up the
# tree one level.
if {$sram_clock_tap} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  foreach name $macros {
    set macro [$block findInst $name]
    set planned_lead [dict get $sram_clock_leads [[$macro getMaster] getName]]

    # the output registers, and the gate above the first of them
    set registers {}
    set gate ""
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set register [$sink getInst]
        if {![[$register getMaster] isSequential] || [[$register getMaster] isBlock]} {
          continue
        }
        lappend registers [$register getName]
        if {$gate ne ""} {
          continue
        }
        set clock_input [$register findITerm CLK]
        while {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
          set driver [[$clock_input getNet] getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set cell [$driver getInst]
          if {[[$cell getMaster] getName] in $sram_tap_gates} {
            set gate $cell
            break
          }
          set clock_input [$cell findITerm A]
        }
      }
    }
    if {$gate eq ""} {
      error "sram clock taps: no gate clocks the output registers of $name"
    }

    set tap_net [[$gate findITerm CLK] getNet]
    set tap_name [string map {. _} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_tap_buffers 0]] clkbuf_tap_$tap_name]
    set branch [odb::dbNet_create $block clknet_tap_$tap_name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $branch

    set macro_pins {}
    foreach pin $sram_clock_pins {
      set iterm [$macro findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lappend macro_pins $name/$pin
      lassign [$iterm getAvgXY] found x y
      set leaf_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $branch

      # A leaf buffer left without loads goes
      if {[llength [$leaf_net getITerms]] == 1} {
        set leaf [[$leaf_net getFirstOutput] getInst]
        puts "sram clock taps: [$leaf getName] removed"
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # lead over the earliest output register, with the placement's wires
    set register_clocks [get_pins [lmap register [lsort -unique $registers] {string cat $register /CLK}]]
    set lead 0.0
    while 1 {
      foreach master $sram_tap_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set earliest [lindex [lsort -real [lmap pin $register_clocks {get_property $pin arrival_max_rise}]] 0]
        set lead [expr {$earliest - [get_property [get_pins [lindex $macro_pins 0]] arrival_max_rise]}]
        if {$lead >= $planned_lead} {
          break
        }
      }
      if {$lead >= $planned_lead} {
        break
      }
      set upper [[$tap_net getFirstOutput] getInst]
      set upper_input [$upper findITerm A]
      if {$upper_input eq "NULL" || [$upper_input getNet] eq "NULL"} {
        error "sram clock taps: $name reaches [format %.3f $lead] ns of lead at the clock root"
      }
      set tap_net [$upper_input getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tap_net
    }
    puts [format "sram clock taps: %s leads by %.3f ns through %s from %s" $name $lead \
      [[$buffer getMaster] getName] [$tap_net getName]]

    # Where listed, the SRAM and its output registers' gate both come one buffer later, each
    # through a buffer of its own with one load, so that the lead stays and the domain's earliest
    # sinks move up
    if {[info exists sram_late_macros] && $name in $sram_late_macros} {
      foreach {pin_inst label} [list $gate gate $buffer tap] {
        set input [$pin_inst findITerm [expr {$label eq "gate" ? "CLK" : "A"}]]
        set from [$input getNet]
        set late [odb::dbInst_create $block [[ord::get_db] findMaster $sram_late_cell] clkbuf_late_${label}_$tap_name]
        set late_net [odb::dbNet_create $block clknet_late_${label}_$tap_name]
        $late_net setSigType CLOCK
        $input disconnect
        [$late findITerm A] connect $from
        [$late findITerm X] connect $late_net
        $input connect $late_net
        lassign [$pin_inst getLocation] x y
        $late setLocation $x $y
        $late setPlacementStatus PLACED
      }
      puts "sram clock taps: $name and its register gate one $sram_late_cell later"
    }
  }
}

# The port budgets count from the mean clock arrival at the port registers, which the
# constraints find only once the tree stands.
read_tree_constraints
estimate_parasitics -placement

# REPAIR
# Where set, the registers that take SRAM read data get this setup uncertainty during repair. The
# clock taps close those reads and no repair can shorten them, and the repair, which goes by the
# worst ends, would otherwise stop at them with logic paths short of its margin.
if {$sram_read_uncertainty ne ""} {
  set read_loads [get_pins -of_objects [get_nets -of_objects [get_pins {*u_macro/A_DOUT* *u_macro/B_DOUT*}]] \
    -filter "direction == input"]
  set read_clocks [lmap cell [get_cells -of_objects $read_loads] {get_pins [get_full_name $cell]/CLK}]
  set_clock_uncertainty -setup $sram_read_uncertainty $read_clocks
}
if {$setup_repair_met || [sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$sram_read_uncertainty ne ""} {
  unset_clock_uncertainty -setup $read_clocks
}
if {$sram_hold_uncertainty ne ""} {
  set sram_clocks [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
  set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clocks
}
# Where set, the reset synchronizers' clock pins take this hold uncertainty during hold repair, which
# holds their removal checks to it as well. The nets from their first to their second stages stay
# as they are, since a cell there would take from the synchronizer's resolution time.
if {$reset_removal_uncertainty ne ""} {
  set reset_clocks [get_pins $reset_synchronizer_clocks]
  set first_stages [lsearch -all -inline -glob [lmap cell [get_cells -of_objects $reset_clocks] {get_full_name $cell}] \
    $sync_first_stage]
  set reset_links [get_nets -of_objects [get_pins -of_objects [get_cells $first_stages] -filter "direction == output"]]
  set_clock_uncertainty -hold $reset_removal_uncertainty $reset_clocks
  set_dont_touch $reset_links
}
# Where set, the net from every synchronizer's first to its second stage keeps no cell either
if {$sync_links_kept} {
  set sync_stages [lsearch -all -inline -glob [lmap cell [get_cells *] {get_full_name $cell}] $sync_first_stage]
  set sync_links [get_nets -of_objects [get_pins -of_objects [get_cells $sync_stages] -filter "direction == output"]]
  set_dont_touch $sync_links
}
repair_timing -hold -hold_margin $hold_margin
if {$sync_links_kept} {
  unset_dont_touch $sync_links
}
if {$reset_removal_uncertainty ne ""} {
  unset_clock_uncertainty -hold $reset_clocks
  unset_dont_touch $reset_links
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_clock_slack $stage_dir/clock_slack.rpt
report_clock_skew > $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $stage_dir/hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage
