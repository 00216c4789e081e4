kind = "block"
kit = "ihp-sg13g2"
# Planned size from the first synthesis at 16 cluster entries. The first estimate of about
# 31,000 cells left out the reorder buffer's page links and the cluster table's match logic.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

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
[[goal]]
figure = "bench_hit_rate_mhits"
min = 100.0

[[goal]]
figure = "bench_event_rate_mevents"
min = 62.5

# OUTLINE
# Frozen at RTL freeze: a die of 4,578.72 x 1,534.68 um at 56% utilization.
[[goal]]
figure = "die_area_um2"
max = 7030000
