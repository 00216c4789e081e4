source flow/setup.tcl
source flow/scan.tcl

read_stage pdn
read_constraints
set_layers

# PORT BUFFERS
# An input port feeds one buffer, so that its fanout stays within the kit's limit of 8
buffer_ports -inputs

# GLOBAL PLACEMENT
set options [list -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# REGION GUESTS
# Where set, the cells that unit_guests names join the region of a port unit after global placement,
# each at the nearest point inside it, and the rest of the placement stays as the placer left it
if {[info exists unit_guests]} {
  set block [ord::get_db_block]
  foreach {side gap patterns} $unit_guests {
    set region [$block findRegion "${side}_$gap"]
    set box [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
      set listed 0
      foreach pattern $patterns {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
          set listed 1
        }
      }
      if {!$listed} {
        continue
      }
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $region addInst $inst
      incr joined
    }
    puts "region guests: $joined cells join [$region getName]"
  }
}

# SCAN CHAINS
scan_stitch $stage_dir/chains.txt

# SCAN AND OUTPUT PORT BUFFERS
# Stitching connects the scan inputs and outputs, so their buffers come after it. Input ports that
# already have a buffer are left alone. Every output port is driven by a buffer of its own and not
# straight by a register or the chain's last flop.
buffer_ports -inputs
buffer_ports -outputs

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros
check_unconstrained

# REPORTS
estimate_parasitics -placement
report_clock_slack $stage_dir/clock_slack.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} \
  > $stage_dir/setup.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

save_stage
