include = ["signoff/argun_evc_fast.limits.toml", "signoff/argun_evc_block.toml", "signoff/argun_evc_power.toml"]
design = "eco/design_fast.json"

[files]
synth = "build/argun_evc_fast_flow/synth/argun_evc.v"
def = "build/argun_evc_fast/final/argun_evc.def"
gds = "build/argun_evc_fast/final/argun_evc.gds"

# MODES
# Release 1.2's constraints with the core period at 8 ns. Scan shift keeps release 1.2's constraints,
# which hold no bound of the core period.
[[mode]]
name = "func"
sdc = ["constraints/argun_evc_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc_eco.shift.sdc"]

# RELEASE 2.0 PORTS
# Release 3.0 takes release 2.0's outline and pins. Each pin's edge, offset along that edge and shape
# are also held by an own check against release 2.0's layout (make check-pins-3.0).
[frozen]
start = "build/argun_evc_compact/final/argun_evc.def"
keep = ["ports", "pin_order"]
