source flow/setup.tcl

read_stage cts
read_tree_constraints
set_layers

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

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
if {$route_repair_design} {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
}
repair_antennas
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt
check_antennas
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_clock_slack $stage_dir/clock_slack.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage
