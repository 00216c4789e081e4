include = ["signoff/argun_evc_compact.limits.toml", "signoff/argun_evc_block.toml", "signoff/argun_evc_power.toml"]
design = "eco/design_metal.json"

[files]
synth = "build/argun_evc_compact_flow/synth/argun_evc.v"
def = "build/argun_evc_compact/final/argun_evc.def"
gds = "build/argun_evc_compact/final/argun_evc.gds"

# MODES
# Release 1.2's constraints, which release 1.4 signed off with
[[mode]]
name = "func"
sdc = ["constraints/argun_evc_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc_eco.shift.sdc"]

# RELEASE 1.4 PORTS
# Release 2.0 is laid out anew in a lower outline of the same width. Its ports and their edges and
# order stay release 1.4's. The north pins move down with the north edge, so their shapes are held
# by an own check of each pin's edge, offset along that edge and shape (make check-pins-2.0).
[frozen]
start = "build/argun_evc_metal/final/argun_evc.def"
keep = ["ports", "pin_order"]
