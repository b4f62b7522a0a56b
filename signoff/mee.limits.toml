# Top level of the memory encryption engine, with four hardened slices.
kind = "block"
kit = "asap7"
cells = 28000                    # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of 3% per rail; each slice holds 1.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "key_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NoC port, north edge: the router is distant
[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Controller port, south edge: abutting
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Poison query, west edge
[[timing.port]]
name = "poison_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Key load from the root of trust, west edge, timed against key_clk
[[timing.port]]
name = "key_load_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Sustained line throughput, printed by the bench's workload run
[[goal]]
figure = "bench_cycles_per_line"
max = 5.0

# Outline fixed at RTL freeze: four slices in a row with plain channels and the north strip,
# a die of 519.80 x 221.94 um
[[goal]]
figure = "die_area_um2"
max = 115900
