include = ["signoff/argun_evc_fast.limits.toml", "signoff/argun_evc_block.toml"]
design = "eco/design_fast_3.4.json"

[files]
synth = "build/argun_evc_fast_3.4_flow/synth/argun_evc.v"
def = "build/argun_evc_fast_3.4/final/argun_evc.def"
gds = "build/argun_evc_fast_3.4/final/argun_evc.gds"

# MODES
# Release 3.0's constraints. The wide merge mend changes no clock, port or exception.
[[mode]]
name = "func"
sdc = ["constraints/argun_evc_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argun_evc_eco.shift.sdc"]

# RELEASE 3.0 PORTS
# Release 3.4 takes release 3.0's outline and pins. Each pin's edge, offset along that edge and shape
# are also held by an own check against release 3.0's layout (make check-pins-3.4).
[frozen]
start = "build/argun_evc_fast/final/argun_evc.def"
keep = ["ports", "pin_order"]

# POWER
# The bench's workload shares its run with the real-time case since release 3.1, so the power run
# names the workload case alone, as in release 3.0, with the ring at its signed-off 100 ns period.
[power]
workload = "+test=workload +cfg_ns=100"
