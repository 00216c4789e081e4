source flow/setup.tcl

read_stage route
read_tree_constraints
set_layers

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Written before extraction, which drops the router's patches
save_stage

# Files that the stream step merges
set out [open $stage_dir/stream.txt w]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $out "lef $lef"
}
foreach gds $cell_gds {
  puts $out "gds $gds"
}
puts $out "map $layer_map"
close $out

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

# REPORTS
report_clock_slack $stage_dir/clock_slack.rpt
report_clock_skew > $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $stage_dir/hold.rpt
set sram_inputs [get_pins -filter "direction == input" {*u_macro/A_* *u_macro/B_*}]
report_checks -path_delay max -to $sram_inputs -fields {slew capacitance fanout} > $stage_dir/sram_setup.rpt
report_checks -path_delay min -to $sram_inputs -fields {slew capacitance fanout} > $stage_dir/sram_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
check_antennas
report_power -scene [lindex $corners 0] > $stage_dir/power.rpt
analyze_power_grid -net VDD -corner [lindex $corners 0] -error_file $stage_dir/ir_vdd.rpt
analyze_power_grid -net VSS -corner [lindex $corners 0] -error_file $stage_dir/ir_vss.rpt
