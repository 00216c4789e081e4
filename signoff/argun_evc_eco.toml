include = ["signoff/argun_evc.limits.toml", "signoff/argun_evc_block.toml", "signoff/argun_evc_power.toml"]
design = "eco/design.json"

[files]
synth = "build/argun_evc_eco/synth/argun_evc.v"
def = "build/argun_evc_eco/final/argun_evc.def"
gds = "build/argun_evc_eco/final/argun_evc.gds"

# MODES
# The chip reset's exceptions are narrowed to the pins that their reasons name
[[mode]]
name = "func"
sdc = ["constraints/argun_evc_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc_eco.shift.sdc"]

# RELEASE 1.0 LAYOUT
# The ECO adds the cluster table's span and size guard to release 1.0's routed database. Only
# combinational cells are added, so the clock tree, pins and outline stay as released, and no start
# cell moves.
[frozen]
start = "build/argun_evc/final/argun_evc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# Set from the patch before the run. The guard of one entry is 36 cells: 9 for the page difference,
# 5 for the hit count, 16 for the empty column range and its two enables, and 6 for stop, near,
# flag and join. Sixteen entries and 18 shared cells of the empty-cycle logic give 594. Fill is not
# counted.
[[goal]]
figure = "cells_added"
max = 700
# the 594 cells of the patch, a buffer for each register output that the new loads take past the
# fanout limit of 8, and up to 60 buffers or sized cells from timing repair of the new paths

[[goal]]
figure = "cells_removed"
max = 0
# the patch only adds logic

[[goal]]
figure = "cells_moved"
max = 0
# every start cell is locked while the new cells are legalized

[[goal]]
figure = "cells_resized"
max = 0
# timing repair may size only the new cells

[[goal]]
figure = "nets_rerouted"
max = 1800
# 1,132 nets gain or lose a pin, as the ECO stage counts them: the new cells' own nets, the nets of
# the 242 D pins that move to a new cell, and the register outputs and D-pin nets that the new cells
# read. The router may move up to 60% as many again around them.
