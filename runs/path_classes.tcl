source flow/setup.tcl

set from_stage $::env(FROM_STAGE)
set report_file $::env(REPORT)
read_stage $from_stage
if {$from_stage eq "floorplan" || $from_stage eq "place"} {
  read_constraints
} else {
  read_tree_constraints
}
set_layers

# PARASITICS
# After the clock tree the wires come from the global router, before it from placement
if {$from_stage eq "cts"} {
  foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Register names lose their bit indices and the synthesis suffix, so one name stands for a bus
proc register_name {pin_name} {
  regsub {/[^/]+$} $pin_name {} name
  regsub {\$_[A-Z0-9_]+_?$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# Pairs are listed down to this slack, endpoints counted below zero
set list_slack [expr {[info exists ::env(LIST_SLACK)] ? $::env(LIST_SLACK) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $list_slack -sort_by_slack]
set failing [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0.0}}] 0]]
set out [open $report_file w]
puts $out "stage $from_stage, corner slow, $failing failing endpoints"
puts $out [format "wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# FAILING ENDPOINTS BY UNIT
# A path that starts or ends at a macro pin counts as an SRAM path
array set count {}
array set worst {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set sram [expr {[string match *u_macro/* $start] || [string match *u_macro/* $end]}]
  set unit [unit_of [register_name $end]]
  set key "$unit [expr {$sram ? "sram" : "logic"}]"
  if {$slack < 0.0} {
    incr count($key)
  }
  set pair "[register_name $start] -> [register_name $end]"
  if {![info exists worst($pair)] || $slack < [lindex $worst($pair) 0]} {
    set worst($pair) [list $slack $key]
  }
}
puts $out ""
puts $out [format "%-16s %-6s %8s" unit class endpoints]
foreach key [lsort [array names count]] {
  puts $out [format "%-16s %-6s %8d" {*}$key $count($key)]
}

# WORST DISTINCT PATHS
puts $out ""
puts $out "worst distinct register pairs, slack below $list_slack ns"
set pairs [lsort -real -index 1 [lmap pair [array names worst] {list $pair [lindex $worst($pair) 0]}]]
foreach entry [lrange $pairs 0 39] {
  lassign $entry pair slack
  puts $out [format "%8.3f  %s" $slack $pair]
}
close $out
puts "path classes: $report_file"
