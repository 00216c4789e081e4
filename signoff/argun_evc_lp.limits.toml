# Release 1.2, the lower-power implementation of release 1.1: the block's limits unchanged, and a
# bound on the workload's power at the typical corner, 30% below release 1.1's 30.17 mW. Registers
# take 19.7 mW of that and the clock network 8.9 mW, while most registers hold their value in most
# cycles.
include = "signoff/argun_evc.limits.toml"

# POWER
[[goal]]
figure = "power_mw"
max = 21.0
