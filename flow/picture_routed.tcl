source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# At this scale Metal4 and Metal5 cover the core, so only Metal2 and Metal3 are drawn, over
# the cells and the macros' own shapes. Fill, supply nets and placement regions are left out.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer [expr {$layer in {Metal2 Metal3}}]]
}
save_image -width $::env(WIDTH) {*}$options \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  -display_option {Blockages/Placement false} \
  -display_option {{Misc/Scale bar} true} \
  [file normalize $::env(PNG)]
