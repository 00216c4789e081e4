source flow/setup.tcl

set corner $::env(CORNER)
set work_dir $stage_dir/$corner
file mkdir $work_dir

# CORNER LIBRARIES
# The flow itself times slow and fast only
set libs(typical) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_1p}_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb

# PARASITICS
# The kit's extraction rules hold a nominal model only. The slow and fast views scale its
# capacitance by the spread of the kit's max and min rule sets, as sign-off does.
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $work_dir/nominal.spef

set spef $stage_dir/${design}_$corner.spef
set in [open $work_dir/nominal.spef]
set out [open $spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"
    puts $out $line
    set scaled 1
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $work_dir/nominal.spef
if {!$scaled} {
  error "handoff: no *C_UNIT line in the extracted parasitics"
}
read_spef $spef

# CONSTRAINTS
# The driving cell of the inputs is left out, because the model would add it to every arc from
# an input and the chip's own driver would then count twice.
set in [open $sdc_file]
set out [open $work_dir/$design.views.sdc w]
set command ""
while {[gets $in line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[lindex [regexp -inline {^\s*(\S+)} $command] 1] ne "set_driving_cell"} {
    puts -nonewline $out $command
  }
  set command ""
}
puts -nonewline $out $command
close $in
close $out
set sdc_file $work_dir/$design.views.sdc
read_tree_constraints

# The timer keeps the reduced nets of the clock arrivals that the constraints asked for
read_spef $spef

# REPORTS
report_clock_slack $work_dir/clock_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $work_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $work_dir/hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib
