include = ["signoff/argun_evc.limits.toml", "signoff/argun_evc_block.toml", "signoff/argun_evc_power.toml"]
design = "design.json"

[files]
synth = "build/argun_evc/synth/argun_evc.v"
def = "build/argun_evc/final/argun_evc.def"
gds = "build/argun_evc/final/argun_evc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/argun_evc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc.shift.sdc"]

