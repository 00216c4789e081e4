# The stage's DEF with the libraries of one corner and the constraints, clocks propagated
proc read_layout {corner} {
  global tech_lef cell_lef macro_lefs libs sdc_file rc_script

  source flow/config.tcl
  if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
  }
  if {![info exists libs($corner)]} {
    error "no corner $corner in flow/config.tcl"
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  read_def [required DEF]

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
