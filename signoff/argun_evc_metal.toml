include = ["signoff/argun_evc_lp.limits.toml", "signoff/argun_evc_block.toml", "signoff/argun_evc_power.toml"]
design = "eco/design_metal.json"

[files]
synth = "build/argun_evc_metal/synth/argun_evc.v"
def = "build/argun_evc_metal/final/argun_evc.def"
gds = "build/argun_evc_metal/final/argun_evc.gds"

# MODES
# Release 1.2's constraints. The four new flip-flops are plain clk_tx registers fed by the read
# side's synchronized write pointer, which the clock's own period already times.
[[mode]]
name = "func"
sdc = ["constraints/argun_evc_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc_eco.shift.sdc"]

# RELEASE 1.3 LAYOUT
# Only metal and via layers change. Every cell keeps its master and place, fill included, and the
# clock tree keeps its cells, places and sinks apart from the four spare flip-flops that the fix
# table puts on clk_tx leaves.
[frozen]
start = "build/argun_evc_spare/final/argun_evc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The fix may change Metal1 to Metal5 and Via1 to Via4 (flow/config.tcl, METAL ECO); the layers above
# them are held as released, and base_layers holds the front end.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare34_dff0", "spare34_sdff0", "spare35_dff0", "spare35_sdff0"]
reason = "the copy of the event FIFO's synchronized write pointer is held in these spare flip-flops, whose clock pins join clk_tx leaves 4, 7, 9 and 11 by the fix table"

# METAL ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 56
# the fix table's 46 nets (13 new, 33 that gain or lose pins) and up to 10 nets that the router
# moves aside; a trial moved 2

# FAULTS
# Each fix undone in a copy of the patched RTL must fail the bench
[[fault]]
name = "window_guard_undone"
build = "make metal-source && patch -p1 -d build/argun_evc_metal/source < tests/cases/metal_window_guard_undone.patch"
fails = "bench"

[[fault]]
name = "discard_copy_undone"
build = "make metal-source && patch -p1 -d build/argun_evc_metal/source < tests/cases/metal_discard_copy_undone.patch"
fails = "bench"
