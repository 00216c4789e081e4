source flow/setup.tcl

read_stage place
read_constraints
set_layers

# CLOCK TREE
# The router's own setup file may add options of its tree builder here
set tool_options [expr {[info exists ::cts_tool_options] ? $::cts_tool_options : {}}]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels {*}$tool_options

# The port budgets count from the mean clock arrival at the port registers, which the
# constraints find only once the tree stands.
read_tree_constraints
estimate_parasitics -placement

# REPAIR
if {$setup_repair_met || [sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$sram_hold_uncertainty ne ""} {
  set sram_clocks [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
  set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clocks
}
repair_timing -hold -hold_margin $hold_margin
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
