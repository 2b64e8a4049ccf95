# Marmot-FBC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Functional clocks, setup uncertainty 3% of each period, hold 50 ps
# The bank and list periods are exactly two and four fast periods, as the divider makes them.
[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 4.629
uncertainty_ns = [0.05, 0.139]

[[timing.clock]]
name = "clk_bank"
modes = ["func"]
period_ns = 9.258
uncertainty_ns = [0.05, 0.278]

[[timing.clock]]
name = "clk_list"
modes = ["func"]
period_ns = 18.516
uncertainty_ns = [0.05, 0.556]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Lanes, north edge
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

# Result port, south edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

# AHB-Lite, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# Sustained workload, one record per fast cycle on every lane
[[goal]]
figure = "bench_lane_rate_pct"
min = 100

# The outline frozen with the four-lane netlist: 4:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7620000
