# Ucluelet-LLC sign-off limits, from the specification
# Slow corner 1.08 V 125 C for setup, hold also at the fast corner, 5% OCV.

kind = "block"
kit = "ihp-sg13g2"

# About 31,000 cells are planned as placed. This is a ceiling of twice
# that, because synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface
[[timing.port]]
name = ["req_*", "wbk_*", "rsp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["snp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["mem_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Test ports, a quarter of their clock's period outside the block
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency of read hits, from the workload run
[[goal]]
figure = "bench_read_hit_gbps"
min = 1.92

[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 7

# Outline at RTL freeze: 46% utilization of the frozen netlist's cells and
# macros, 3:2, gives a die of 2,980.5 x 2,000.4 um (5.962 mm2). The bound
# leaves 0.6% for the few cells that changes with a reason may still add.
[[goal]]
figure = "die_area_um2"
max = 6000000
