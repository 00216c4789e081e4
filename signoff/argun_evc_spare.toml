include = ["signoff/argun_evc_lp.limits.toml", "signoff/argun_evc_block.toml", "signoff/argun_evc_power.toml"]
design = "eco/design_lp.json"

[files]
synth = "build/argun_evc_lp/synth/argun_evc.v"
def = "build/argun_evc_spare/final/argun_evc.def"
gds = "build/argun_evc_spare/final/argun_evc.gds"

# MODES
# Release 1.2's constraints
[[mode]]
name = "func"
sdc = ["constraints/argun_evc_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc_eco.shift.sdc"]

# RELEASE 1.2 LAYOUT
# Spare-cell groups go into free sites of release 1.2's routed database. Its cells stay where they
# are, and its clock tree keeps its cells, places and sinks, since the spare flip-flops' clocks are
# tied low.
[frozen]
start = "build/argun_evc_lp/final/argun_evc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare*_dff*", "spare*_sdff*"]
reason = "the spare flip-flops are added cells whose clock pins are tied low, so they join no clock tree"

# SPARE TARGETS
# Set from the plan in the specification ("Spare cells"): 54 groups of 19 spare cells and 6 tie
# cells. Fill is not counted.
[[goal]]
figure = "cells_added"
max = 1350
# 54 x 25, the spares and their ties and nothing else

[[goal]]
figure = "cells_removed"
max = 0
# the stage only adds cells

[[goal]]
figure = "cells_moved"
max = 0
# every start cell is locked while the spares are legalized

[[goal]]
figure = "cells_resized"
max = 0
# no timing repair runs

[[goal]]
figure = "nets_rerouted"
max = 1000
# the 324 new tie nets and the nets whose wires the router moves around the new cells, 328 for 42
# groups in a first trial, so about 430 for 54; the rest is margin
