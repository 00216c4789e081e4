include = ["signoff/argun_evc_lp.limits.toml", "signoff/argun_evc_block.toml", "signoff/argun_evc_power.toml"]
design = "eco/design_lp.json"

[files]
synth = "build/argun_evc_lp/synth/argun_evc.v"
def = "build/argun_evc_lp/final/argun_evc.def"
gds = "build/argun_evc_lp/final/argun_evc.gds"

# MODES
# Release 1.1's constraints
[[mode]]
name = "func"
sdc = ["constraints/argun_evc_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc_eco.shift.sdc"]

# RELEASE 1.1 OUTLINE
# Release 1.2 is built anew from synthesis to routing and replaces release 1.1 in the chip, so
# only what the chip top sees stays: ports, pin shapes and places, their order and the outline.
[frozen]
start = "build/argun_evc_eco/final/argun_evc.def"
keep = ["ports", "pins", "pin_order", "outline"]
