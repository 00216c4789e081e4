kind = "block"
kit = "ihp-sg13g2"
# Release 3.0, a faster speed grade of release 2.0: the core clock at 125 MHz in place of 100 MHz,
# so that the core takes 125 Mhit/s and keeps pace with the serializer's 62.5 Mevent/s at two hits
# per cluster. Every other limit is release 2.0's: its outline and pin places, release 1.2's power
# goal, and the block's port budgets, uncertainties and scan shift clock. Included limits cannot
# override each other, so the block's limits are repeated here with the one period changed.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS, FUNCTIONAL MODE
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "evt*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# THROUGHPUT
# One hit per core cycle at 125 MHz
[[goal]]
figure = "bench_hit_rate_mhits"
min = 125.0

[[goal]]
figure = "bench_event_rate_mevents"
min = 62.5

# POWER
# Release 1.2's bound on the workload's power at the typical corner, kept at the higher clock
[[goal]]
figure = "power_mw"
max = 21.0

# OUTLINE
# Release 2.0's die, so that release 3.0 can replace it at the chip top
[[goal]]
figure = "die_width_um"
min = 4578.70
max = 4578.75

[[goal]]
figure = "die_height_um"
max = 1250.0

[[goal]]
figure = "die_area_um2"
max = 5724000
