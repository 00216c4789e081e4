# TARGETS
set insertion_limit {clk_core 3.0 clk_ro 2.7 clk_tx 2.7 clk_cfg 2.7}
set skew_limit 0.7

# A test case may tighten a target here, to show that a miss fails the check
if {[info exists ::env(CLOCK_TARGETS)]} {
  source $::env(CLOCK_TARGETS)
}

source checks/read_layout.tcl

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Clock pins of the registers of one clock, without clock gates and macros
proc register_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[dict exists $::macro_cells [get_full_name $cell]]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Clock pins of the SRAMs that this clock reaches
proc macro_sinks {clock} {
  set sinks {}
  dict for {name cell} $::macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc run_check {} {
  global rc_script insertion_limit skew_limit

  # DESIGN
  set corner [required CORNER]
  read_layout $corner
  # Latency is measured without the OCV derate, which only the timing checks apply
  unset_timing_derate
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    source $rc_script
    estimate_parasitics -placement
  }

  set ::macro_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set ::macro_cells [$inst getName] [get_cells [$inst getName]]
    }
  }

  # MEASURE
  set misses 0
  puts [format "%-9s %-5s %6s %6s %8s %8s %8s %10s %8s  %s" \
    clock corner sinks srams "min ns" "max ns" "skew ns" "insertion" "skew" result]
  dict for {clock limit} $insertion_limit {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "the constraints define no clock $clock"
    }
    set registers [register_sinks $clock]
    set srams [macro_sinks $clock]
    if {[llength $registers] == 0} {
      error "$clock reaches no register"
    }
    set latencies {}
    set latest ""
    set earliest ""
    foreach pin [concat $registers $srams] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]
          || abs($late) > 1e6 || abs($early) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
      }
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set faults {}
    if {$insertion > $limit} {
      lappend faults insertion
    }
    if {$skew > $skew_limit} {
      lappend faults skew
    }
    set result [expr {[llength $faults] ? "MISS [join $faults {, }]" : "PASS"}]
    puts [format "%-9s %-5s %6d %6d %8.3f %8.3f %8.3f %10.3f %8.3f  %s" \
      $clock $corner [llength $registers] [llength $srams] [lindex $earliest 0] $insertion \
      $skew $limit $skew_limit $result]
    if {[llength $faults]} {
      incr misses
      puts "  earliest [lindex $earliest 1]"
      puts "  latest   [lindex $latest 1]"
    }
  }
  return $misses
}

if {[catch run_check misses]} {
  puts "ERROR clock tree check could not run: $misses"
  puts $::errorInfo
  exit 2
}
puts "clock_tree: $misses of [dict size $insertion_limit] clocks missed"
exit [expr {$misses > 0 ? 1 : 0}]
