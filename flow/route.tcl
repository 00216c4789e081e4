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
if {$setup_repair_met || [sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$sram_hold_uncertainty ne ""} {
  set sram_clocks [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
  set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clocks
}
repair_timing -hold -hold_margin $hold_margin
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
