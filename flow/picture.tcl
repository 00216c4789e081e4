source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# At this scale single cells vanish, so the placement density map stands for them, and
# the supply nets are left out.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Misc/Scale bar} true} \
  [file normalize $::env(PNG)]
