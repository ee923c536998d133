# falconet_tex: the top level, from the specification
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.8              # 3% at 1.25x power-virus power is 2.4% at 1x; the top takes 1.8 of it

[routing]
top_layer = "M7"               # M8 and M9 carry power only

# Clocks: functional core, ring, and the shift clock on the core port
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Ports: budgets outside the block
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput on the sustained workload
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.78

# Outline fixed at RTL freeze: the bounding box of the L, 868.212 x 455.76 um, which
# the slice outline and channels of at most 12 um give
[[goal]]
figure = "die_area_um2"
max = 396000
