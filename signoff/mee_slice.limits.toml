# Slice of the memory encryption engine: four instances at the top level.
kind = "block"
kit = "asap7"
cells = 56000                    # ceiling: twice the planned 28,000 cells of one slice

[limits]
ir_drop_pct = 1.0                # the slice's share of 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the starting utilization of 56%, fixed at RTL freeze: a die of 125.28 x 124.74 um
[[goal]]
figure = "die_area_um2"
max = 15700
