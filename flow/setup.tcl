source flow/config.tcl

if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

set stage $::env(STAGE)
set stage_dir $build_dir/$stage
file mkdir $stage_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_libraries {} {
  global corners libs tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {previous} {
  global build_dir design
  read_libraries
  read_db $build_dir/$previous/$design.odb
}

# A constraint that matches nothing stops the flow
proc read_constraints {} {
  global sdc_file rc_script dont_use
  with_output_to_variable messages {read_sdc $sdc_file}
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
      error "constraints: $line"
    }
  }
  source $rc_script
  set_dont_use $dont_use
}

proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc save_stage {} {
  global stage_dir design
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog $stage_dir/$design.v
}

# CHECKS
proc check_unconstrained {} {
  with_output_to_variable messages {check_setup -unconstrained_endpoints -verbose}
  if {[string trim $messages] ne ""} {
    puts $messages
    error "timing: unconstrained endpoints"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {[incr open] <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open > 0} {
    error "supply: $open supply pins are not connected"
  }
}

# Every macro lies inside the core, on the manufacturing grid, fixed, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {![$macro isFixed]} {
      lappend faults "$name is not fixed"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set that [$other getBBox]
      if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax]
          && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macros"
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults] > 0} {
    error "macros: [llength $faults] faults"
  }
}

# Worst setup slack by clock, and of the reset recovery paths, one line each
proc report_clock_slack {file} {
  set out [open $file w]
  foreach clock [concat [lsort [lmap object [all_clocks] {get_name $object}]] asynchronous] {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      set line [format "%-10s no constrained path" $clock]
    } else {
      set slack [expr {[get_property [lindex $paths 0] slack]}]
      set line [format "%-10s wns %8.3f ns" $clock [expr {min(0.0, $slack)}]]
      append line [format "   worst slack %8.3f ns" $slack]
    }
    puts $line
    puts $out $line
  }
  close $out
}

if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} {
  source $::env(PNR_SETUP)
}
