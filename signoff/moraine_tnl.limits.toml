# Moraine-TnL sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times full-load power, judged at the full-load workload
ir_drop_pct = 1.6

[power]
workload = "test=workload"
mode = "func"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clocks, 3% of each period as setup uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge, packet input from the command processor
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 50

# east edge, vertex output to the rasterizer
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# one vertex with one directional light every 40 core cycles at two lanes
[[goal]]
figure = "bench_cycles_per_vertex"
max = 40

# outline fixed at RTL freeze: 2382 x 1588 um, 3:2 at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 3782616
