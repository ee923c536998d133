# falconet_slice: the partition, from the specification
kind = "block"
kit = "asap7"
cells = 54000                  # twice the slice's own estimate of 27,000

[limits]
ir_drop_pct = 0.6              # the slice's share of 2.4% at 1x power-virus power

[routing]
top_layer = "M6"               # signals on M1 to M6 in a partition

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
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: the rectangle that 54% utilization of the placed slice
# gives, 137.376 x 210 um
[[goal]]
figure = "die_area_um2"
max = 28900
