# MARGIN
# Setup and hold slack at every clock gate's enable pin must reach this margin
set gating_margin 0.0

# A test case may raise the margin here, to show that a miss fails the check
if {[info exists ::env(GATING_TARGETS)]} {
  source $::env(GATING_TARGETS)
}

source checks/read_layout.tcl

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc run_check {} {
  global gating_margin

  # DESIGN
  set corner [required CORNER]
  read_layout $corner
  read_spef [required SPEF]

  # GATE ENABLES
  # Every clock gate cell of the layout, the root gate included
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
      lappend enables [get_pins [$inst getName]/GATE]
    }
  }
  if {[llength $enables] == 0} {
    error "the layout has no clock gate"
  }

  set misses 0
  foreach {kind delay} {setup max hold min} {
    # one path for each clock, the worst of them judged
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -to $enables -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        error "no $kind slack at the gate enables"
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "no timed $kind path ends at a gate enable"
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set result [expr {$slack >= $gating_margin ? "PASS" : "MISS"}]
    if {$result eq "MISS"} {
      incr misses
    }
    puts [format "%s gating %s %s: %d gates, worst %.3f ns at %s (at least %.3f)" \
      $result $kind $corner [llength $enables] $slack $endpoint $gating_margin]
    report_checks -path_delay $delay -to $enables -fields {slew capacitance fanout} -digits 3
  }
  # The gate that its clock reaches first leaves its enable the least time
  set first ""
  foreach enable $enables {
    set clock_pin [get_pins [get_full_name [get_property $enable instance]]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6
        && ($first eq "" || $arrival < [lindex $first 0])} {
      set first [list $arrival $enable]
    }
  }
  if {$first ne ""} {
    lassign $first arrival enable
    puts [format "gate nearest its clock's root: %s, clock at %.3f ns, setup slack %.3f ns, hold slack %.3f ns" \
      [get_full_name [get_property $enable instance]] $arrival \
      [get_property $enable slack_max] [get_property $enable slack_min]]
  }
  puts "gating: $misses of 2 checks missed at $corner"
  return $misses
}

if {[catch {run_check} misses]} {
  puts "ERROR gating: $misses"
  exit 2
}
exit [expr {$misses > 0}]
