# Release 2.0, release 1.4's function in a lower outline of the same width: the block's limits
# and release 1.2's power goal, with bounds on the die. The block stands at both of the matrix's
# readout edges, so its height adds twice to the chip's height. Its width, 4,578.72 um, and the
# places of its pins along both edges stay those of releases 1.0 to 1.4.
include = "signoff/argun_evc_lp.limits.toml"

# OUTLINE
[[goal]]
figure = "die_width_um"
min = 4578.70
max = 4578.75

[[goal]]
figure = "die_height_um"
max = 1250.0

# 4,578.72 x 1,250 um, 18.5% below releases 1.0 to 1.4
[[goal]]
figure = "die_area_um2"
max = 5724000
