source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $build_dir/final/$design.odb

# Each layer that the block uses is blocked over the whole outline. The chip routes over the block
# on TopMetal2 and joins the signal pins at the edge and the TopMetal1 supply pins from above.
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
