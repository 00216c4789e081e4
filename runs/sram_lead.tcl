proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

source checks/read_layout.tcl
read_layout [required CORNER]
# Arrivals without the OCV derate, as the clock-tree check measures them
unset_timing_derate
read_spef [required SPEF]

# LEAD OF EACH SRAM
# The lead is the earliest arrival at the SRAM's output registers less the arrival at its clock
# pins, and the read slack the worst setup slack of the paths from the SRAM.
puts [format "%-28s %8s %8s %8s %8s %8s" macro "clock ns" "first ns" "last ns" "lead ns" "read ns"]
foreach pin [get_pins {*u_macro/A_CLK}] {
  set macro [get_cells -of_objects $pin]
  set name [get_full_name $macro]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
  set arrivals [lsort -real [lmap cell [get_cells -of_objects $loads] {
    get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise}]]
  if {[llength $arrivals] == 0} {
    error "$name drives no register"
  }
  set clock [get_property $pin arrival_max_rise]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set read [get_property [lindex [find_timing_paths -from $macro -path_delay max] 0] slack]
  unset_timing_derate
  puts [format "%-28s %8.3f %8.3f %8.3f %8.3f %8.3f" $name $clock [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals 0] - $clock}] $read]
}
