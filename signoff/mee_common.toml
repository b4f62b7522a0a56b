# SHARED BY THE TOP AND ITS ECO REVISIONS
# Modes, macros, port budgets, crossings and power of the top level mee, included by
# signoff/mee.toml, signoff/mee_eco.toml (the metal-only ECO revision) and
# signoff/mee_eco_all_layer.toml (the all-layer fallback), which name the files that each judges.

[[mode]]
name = "func"
sdc = ["constraints/mee_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_shift.sdc"]

[[macro]]
name = "mee_slice"
lef = "$slice_views/mee_slice.lef"
gds = "build/mee_slice/6_final.gds"
lib = { slow = "$slice_views/mee_slice_ss.lib", typical = "$slice_views/mee_slice_tt.lib", fast = "$slice_views/mee_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# PORT BUDGETS BEYOND THE LOCKED ONES
# The tester takes 40% of each clock period at the scan ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "poison_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "key_load_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Neighbouring blocks drive every input through a BUFx4 and load every output with 4 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# KEY HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_key_load.request_q"]
reason = "the key request enters core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_key_load.acknowledge_q"]
reason = "the acknowledge returns to key_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_key_load.held_key", "u_key_load.held_slot"]
reason = "key and slot have no reset and change only with a word taken on the port, which stays closed from the request's rise until the acknowledge of the core's copy has been seen, and the core copies them only on the synchronized request"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "key_rst_n"]
modes = ["func"]
reason = "each reset pin clears its domain's two-stage synchronizer at once and is released on that domain's clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "key_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives both resets straight from the pins"

[[allow]]
what = "constant_output"
names = ["mc_awlen", "mc_awsize", "mc_awburst", "mc_arlen", "mc_arsize", "mc_arburst"]
reason = "every controller request is one line of four 16-byte INCR beats"

[[allow]]
what = "constant_output"
names = ["mc_awaddr[0]", "mc_awaddr[1]", "mc_awaddr[2]", "mc_awaddr[3]", "mc_awaddr[4]", "mc_awaddr[5]",
         "mc_araddr[0]", "mc_araddr[1]", "mc_araddr[2]", "mc_araddr[3]", "mc_araddr[4]", "mc_araddr[5]"]
reason = "controller requests are whole 64-byte lines, so the six low address bits are 0"

[[allow]]
what = "unread_input"
names = ["mc_rlast"]
reason = "each tag counts its own read beats, so the last beat is known without the controller's flag"

# POWER
# The bumps are assumed, since the package's bump map is not known yet: 16 um bumps in rows
# 21.6 um apart that alternate between VDD and VSS, a bump of a rail every 43.2 um along its
# row, and every other row of a rail shifted by half that pitch, so both rails reach every edge.
# Each bump feeds the M9 strap under it over its whole 16 um. The sources below are generated
# by scripts/bump_sources.py from those positions and the grid's M9 straps.
[power]
workload = "test=workload"
mode = "func"
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }
sources.VDD = [
  ["M9", 8.28, 7.6], ["M9", 8.28, 9.2], ["M9", 8.28, 10.8], ["M9", 8.28, 12.4], ["M9", 8.28, 14.0], ["M9", 8.28, 15.6], ["M9", 8.28, 17.2], ["M9", 8.28, 18.8], ["M9", 8.28, 20.4], ["M9", 8.28, 22.0],
  ["M9", 51.48, 7.6], ["M9", 51.48, 9.2], ["M9", 51.48, 10.8], ["M9", 51.48, 12.4], ["M9", 51.48, 14.0], ["M9", 51.48, 15.6], ["M9", 51.48, 17.2], ["M9", 51.48, 18.8], ["M9", 51.48, 20.4], ["M9", 51.48, 22.0],
  ["M9", 94.68, 7.6], ["M9", 94.68, 9.2], ["M9", 94.68, 10.8], ["M9", 94.68, 12.4], ["M9", 94.68, 14.0], ["M9", 94.68, 15.6], ["M9", 94.68, 17.2], ["M9", 94.68, 18.8], ["M9", 94.68, 20.4], ["M9", 94.68, 22.0],
  ["M9", 137.88, 7.6], ["M9", 137.88, 9.2], ["M9", 137.88, 10.8], ["M9", 137.88, 12.4], ["M9", 137.88, 14.0], ["M9", 137.88, 15.6], ["M9", 137.88, 17.2], ["M9", 137.88, 18.8], ["M9", 137.88, 20.4], ["M9", 137.88, 22.0],
  ["M9", 181.08, 7.6], ["M9", 181.08, 9.2], ["M9", 181.08, 10.8], ["M9", 181.08, 12.4], ["M9", 181.08, 14.0], ["M9", 181.08, 15.6], ["M9", 181.08, 17.2], ["M9", 181.08, 18.8], ["M9", 181.08, 20.4], ["M9", 181.08, 22.0],
  ["M9", 224.28, 7.6], ["M9", 224.28, 9.2], ["M9", 224.28, 10.8], ["M9", 224.28, 12.4], ["M9", 224.28, 14.0], ["M9", 224.28, 15.6], ["M9", 224.28, 17.2], ["M9", 224.28, 18.8], ["M9", 224.28, 20.4], ["M9", 224.28, 22.0],
  ["M9", 267.48, 7.6], ["M9", 267.48, 9.2], ["M9", 267.48, 10.8], ["M9", 267.48, 12.4], ["M9", 267.48, 14.0], ["M9", 267.48, 15.6], ["M9", 267.48, 17.2], ["M9", 267.48, 18.8], ["M9", 267.48, 20.4], ["M9", 267.48, 22.0],
  ["M9", 310.68, 7.6], ["M9", 310.68, 9.2], ["M9", 310.68, 10.8], ["M9", 310.68, 12.4], ["M9", 310.68, 14.0], ["M9", 310.68, 15.6], ["M9", 310.68, 17.2], ["M9", 310.68, 18.8], ["M9", 310.68, 20.4], ["M9", 310.68, 22.0],
  ["M9", 353.88, 7.6], ["M9", 353.88, 9.2], ["M9", 353.88, 10.8], ["M9", 353.88, 12.4], ["M9", 353.88, 14.0], ["M9", 353.88, 15.6], ["M9", 353.88, 17.2], ["M9", 353.88, 18.8], ["M9", 353.88, 20.4], ["M9", 353.88, 22.0],
  ["M9", 397.08, 7.6], ["M9", 397.08, 9.2], ["M9", 397.08, 10.8], ["M9", 397.08, 12.4], ["M9", 397.08, 14.0], ["M9", 397.08, 15.6], ["M9", 397.08, 17.2], ["M9", 397.08, 18.8], ["M9", 397.08, 20.4], ["M9", 397.08, 22.0],
  ["M9", 440.28, 7.6], ["M9", 440.28, 9.2], ["M9", 440.28, 10.8], ["M9", 440.28, 12.4], ["M9", 440.28, 14.0], ["M9", 440.28, 15.6], ["M9", 440.28, 17.2], ["M9", 440.28, 18.8], ["M9", 440.28, 20.4], ["M9", 440.28, 22.0],
  ["M9", 483.48, 7.6], ["M9", 483.48, 9.2], ["M9", 483.48, 10.8], ["M9", 483.48, 12.4], ["M9", 483.48, 14.0], ["M9", 483.48, 15.6], ["M9", 483.48, 17.2], ["M9", 483.48, 18.8], ["M9", 483.48, 20.4], ["M9", 483.48, 22.0],
  ["M9", 29.88, 50.8], ["M9", 29.88, 52.4], ["M9", 29.88, 54.0], ["M9", 29.88, 55.6], ["M9", 29.88, 57.2], ["M9", 29.88, 58.8], ["M9", 29.88, 60.4], ["M9", 29.88, 62.0], ["M9", 29.88, 63.6], ["M9", 29.88, 65.2],
  ["M9", 73.08, 50.8], ["M9", 73.08, 52.4], ["M9", 73.08, 54.0], ["M9", 73.08, 55.6], ["M9", 73.08, 57.2], ["M9", 73.08, 58.8], ["M9", 73.08, 60.4], ["M9", 73.08, 62.0], ["M9", 73.08, 63.6], ["M9", 73.08, 65.2],
  ["M9", 116.28, 50.8], ["M9", 116.28, 52.4], ["M9", 116.28, 54.0], ["M9", 116.28, 55.6], ["M9", 116.28, 57.2], ["M9", 116.28, 58.8], ["M9", 116.28, 60.4], ["M9", 116.28, 62.0], ["M9", 116.28, 63.6], ["M9", 116.28, 65.2],
  ["M9", 159.48, 50.8], ["M9", 159.48, 52.4], ["M9", 159.48, 54.0], ["M9", 159.48, 55.6], ["M9", 159.48, 57.2], ["M9", 159.48, 58.8], ["M9", 159.48, 60.4], ["M9", 159.48, 62.0], ["M9", 159.48, 63.6], ["M9", 159.48, 65.2],
  ["M9", 202.68, 50.8], ["M9", 202.68, 52.4], ["M9", 202.68, 54.0], ["M9", 202.68, 55.6], ["M9", 202.68, 57.2], ["M9", 202.68, 58.8], ["M9", 202.68, 60.4], ["M9", 202.68, 62.0], ["M9", 202.68, 63.6], ["M9", 202.68, 65.2],
  ["M9", 245.88, 50.8], ["M9", 245.88, 52.4], ["M9", 245.88, 54.0], ["M9", 245.88, 55.6], ["M9", 245.88, 57.2], ["M9", 245.88, 58.8], ["M9", 245.88, 60.4], ["M9", 245.88, 62.0], ["M9", 245.88, 63.6], ["M9", 245.88, 65.2],
  ["M9", 289.08, 50.8], ["M9", 289.08, 52.4], ["M9", 289.08, 54.0], ["M9", 289.08, 55.6], ["M9", 289.08, 57.2], ["M9", 289.08, 58.8], ["M9", 289.08, 60.4], ["M9", 289.08, 62.0], ["M9", 289.08, 63.6], ["M9", 289.08, 65.2],
  ["M9", 332.28, 50.8], ["M9", 332.28, 52.4], ["M9", 332.28, 54.0], ["M9", 332.28, 55.6], ["M9", 332.28, 57.2], ["M9", 332.28, 58.8], ["M9", 332.28, 60.4], ["M9", 332.28, 62.0], ["M9", 332.28, 63.6], ["M9", 332.28, 65.2],
  ["M9", 375.48, 50.8], ["M9", 375.48, 52.4], ["M9", 375.48, 54.0], ["M9", 375.48, 55.6], ["M9", 375.48, 57.2], ["M9", 375.48, 58.8], ["M9", 375.48, 60.4], ["M9", 375.48, 62.0], ["M9", 375.48, 63.6], ["M9", 375.48, 65.2],
  ["M9", 418.68, 50.8], ["M9", 418.68, 52.4], ["M9", 418.68, 54.0], ["M9", 418.68, 55.6], ["M9", 418.68, 57.2], ["M9", 418.68, 58.8], ["M9", 418.68, 60.4], ["M9", 418.68, 62.0], ["M9", 418.68, 63.6], ["M9", 418.68, 65.2],
  ["M9", 461.88, 50.8], ["M9", 461.88, 52.4], ["M9", 461.88, 54.0], ["M9", 461.88, 55.6], ["M9", 461.88, 57.2], ["M9", 461.88, 58.8], ["M9", 461.88, 60.4], ["M9", 461.88, 62.0], ["M9", 461.88, 63.6], ["M9", 461.88, 65.2],
  ["M9", 505.08, 50.8], ["M9", 505.08, 52.4], ["M9", 505.08, 54.0], ["M9", 505.08, 55.6], ["M9", 505.08, 57.2], ["M9", 505.08, 58.8], ["M9", 505.08, 60.4], ["M9", 505.08, 62.0], ["M9", 505.08, 63.6], ["M9", 505.08, 65.2],
  ["M9", 8.28, 94.0], ["M9", 8.28, 95.6], ["M9", 8.28, 97.2], ["M9", 8.28, 98.8], ["M9", 8.28, 100.4], ["M9", 8.28, 102.0], ["M9", 8.28, 103.6], ["M9", 8.28, 105.2], ["M9", 8.28, 106.8], ["M9", 8.28, 108.4],
  ["M9", 51.48, 94.0], ["M9", 51.48, 95.6], ["M9", 51.48, 97.2], ["M9", 51.48, 98.8], ["M9", 51.48, 100.4], ["M9", 51.48, 102.0], ["M9", 51.48, 103.6], ["M9", 51.48, 105.2], ["M9", 51.48, 106.8], ["M9", 51.48, 108.4],
  ["M9", 94.68, 94.0], ["M9", 94.68, 95.6], ["M9", 94.68, 97.2], ["M9", 94.68, 98.8], ["M9", 94.68, 100.4], ["M9", 94.68, 102.0], ["M9", 94.68, 103.6], ["M9", 94.68, 105.2], ["M9", 94.68, 106.8], ["M9", 94.68, 108.4],
  ["M9", 137.88, 94.0], ["M9", 137.88, 95.6], ["M9", 137.88, 97.2], ["M9", 137.88, 98.8], ["M9", 137.88, 100.4], ["M9", 137.88, 102.0], ["M9", 137.88, 103.6], ["M9", 137.88, 105.2], ["M9", 137.88, 106.8], ["M9", 137.88, 108.4],
  ["M9", 181.08, 94.0], ["M9", 181.08, 95.6], ["M9", 181.08, 97.2], ["M9", 181.08, 98.8], ["M9", 181.08, 100.4], ["M9", 181.08, 102.0], ["M9", 181.08, 103.6], ["M9", 181.08, 105.2], ["M9", 181.08, 106.8], ["M9", 181.08, 108.4],
  ["M9", 224.28, 94.0], ["M9", 224.28, 95.6], ["M9", 224.28, 97.2], ["M9", 224.28, 98.8], ["M9", 224.28, 100.4], ["M9", 224.28, 102.0], ["M9", 224.28, 103.6], ["M9", 224.28, 105.2], ["M9", 224.28, 106.8], ["M9", 224.28, 108.4],
  ["M9", 267.48, 94.0], ["M9", 267.48, 95.6], ["M9", 267.48, 97.2], ["M9", 267.48, 98.8], ["M9", 267.48, 100.4], ["M9", 267.48, 102.0], ["M9", 267.48, 103.6], ["M9", 267.48, 105.2], ["M9", 267.48, 106.8], ["M9", 267.48, 108.4],
  ["M9", 310.68, 94.0], ["M9", 310.68, 95.6], ["M9", 310.68, 97.2], ["M9", 310.68, 98.8], ["M9", 310.68, 100.4], ["M9", 310.68, 102.0], ["M9", 310.68, 103.6], ["M9", 310.68, 105.2], ["M9", 310.68, 106.8], ["M9", 310.68, 108.4],
  ["M9", 353.88, 94.0], ["M9", 353.88, 95.6], ["M9", 353.88, 97.2], ["M9", 353.88, 98.8], ["M9", 353.88, 100.4], ["M9", 353.88, 102.0], ["M9", 353.88, 103.6], ["M9", 353.88, 105.2], ["M9", 353.88, 106.8], ["M9", 353.88, 108.4],
  ["M9", 397.08, 94.0], ["M9", 397.08, 95.6], ["M9", 397.08, 97.2], ["M9", 397.08, 98.8], ["M9", 397.08, 100.4], ["M9", 397.08, 102.0], ["M9", 397.08, 103.6], ["M9", 397.08, 105.2], ["M9", 397.08, 106.8], ["M9", 397.08, 108.4],
  ["M9", 440.28, 94.0], ["M9", 440.28, 95.6], ["M9", 440.28, 97.2], ["M9", 440.28, 98.8], ["M9", 440.28, 100.4], ["M9", 440.28, 102.0], ["M9", 440.28, 103.6], ["M9", 440.28, 105.2], ["M9", 440.28, 106.8], ["M9", 440.28, 108.4],
  ["M9", 483.48, 94.0], ["M9", 483.48, 95.6], ["M9", 483.48, 97.2], ["M9", 483.48, 98.8], ["M9", 483.48, 100.4], ["M9", 483.48, 102.0], ["M9", 483.48, 103.6], ["M9", 483.48, 105.2], ["M9", 483.48, 106.8], ["M9", 483.48, 108.4],
  ["M9", 29.88, 137.2], ["M9", 29.88, 138.8], ["M9", 29.88, 140.4], ["M9", 29.88, 142.0], ["M9", 29.88, 143.6], ["M9", 29.88, 145.2], ["M9", 29.88, 146.8], ["M9", 29.88, 148.4], ["M9", 29.88, 150.0], ["M9", 29.88, 151.6],
  ["M9", 73.08, 137.2], ["M9", 73.08, 138.8], ["M9", 73.08, 140.4], ["M9", 73.08, 142.0], ["M9", 73.08, 143.6], ["M9", 73.08, 145.2], ["M9", 73.08, 146.8], ["M9", 73.08, 148.4], ["M9", 73.08, 150.0], ["M9", 73.08, 151.6],
  ["M9", 116.28, 137.2], ["M9", 116.28, 138.8], ["M9", 116.28, 140.4], ["M9", 116.28, 142.0], ["M9", 116.28, 143.6], ["M9", 116.28, 145.2], ["M9", 116.28, 146.8], ["M9", 116.28, 148.4], ["M9", 116.28, 150.0], ["M9", 116.28, 151.6],
  ["M9", 159.48, 137.2], ["M9", 159.48, 138.8], ["M9", 159.48, 140.4], ["M9", 159.48, 142.0], ["M9", 159.48, 143.6], ["M9", 159.48, 145.2], ["M9", 159.48, 146.8], ["M9", 159.48, 148.4], ["M9", 159.48, 150.0], ["M9", 159.48, 151.6],
  ["M9", 202.68, 137.2], ["M9", 202.68, 138.8], ["M9", 202.68, 140.4], ["M9", 202.68, 142.0], ["M9", 202.68, 143.6], ["M9", 202.68, 145.2], ["M9", 202.68, 146.8], ["M9", 202.68, 148.4], ["M9", 202.68, 150.0], ["M9", 202.68, 151.6],
  ["M9", 245.88, 137.2], ["M9", 245.88, 138.8], ["M9", 245.88, 140.4], ["M9", 245.88, 142.0], ["M9", 245.88, 143.6], ["M9", 245.88, 145.2], ["M9", 245.88, 146.8], ["M9", 245.88, 148.4], ["M9", 245.88, 150.0], ["M9", 245.88, 151.6],
  ["M9", 289.08, 137.2], ["M9", 289.08, 138.8], ["M9", 289.08, 140.4], ["M9", 289.08, 142.0], ["M9", 289.08, 143.6], ["M9", 289.08, 145.2], ["M9", 289.08, 146.8], ["M9", 289.08, 148.4], ["M9", 289.08, 150.0], ["M9", 289.08, 151.6],
  ["M9", 332.28, 137.2], ["M9", 332.28, 138.8], ["M9", 332.28, 140.4], ["M9", 332.28, 142.0], ["M9", 332.28, 143.6], ["M9", 332.28, 145.2], ["M9", 332.28, 146.8], ["M9", 332.28, 148.4], ["M9", 332.28, 150.0], ["M9", 332.28, 151.6],
  ["M9", 375.48, 137.2], ["M9", 375.48, 138.8], ["M9", 375.48, 140.4], ["M9", 375.48, 142.0], ["M9", 375.48, 143.6], ["M9", 375.48, 145.2], ["M9", 375.48, 146.8], ["M9", 375.48, 148.4], ["M9", 375.48, 150.0], ["M9", 375.48, 151.6],
  ["M9", 418.68, 137.2], ["M9", 418.68, 138.8], ["M9", 418.68, 140.4], ["M9", 418.68, 142.0], ["M9", 418.68, 143.6], ["M9", 418.68, 145.2], ["M9", 418.68, 146.8], ["M9", 418.68, 148.4], ["M9", 418.68, 150.0], ["M9", 418.68, 151.6],
  ["M9", 461.88, 137.2], ["M9", 461.88, 138.8], ["M9", 461.88, 140.4], ["M9", 461.88, 142.0], ["M9", 461.88, 143.6], ["M9", 461.88, 145.2], ["M9", 461.88, 146.8], ["M9", 461.88, 148.4], ["M9", 461.88, 150.0], ["M9", 461.88, 151.6],
  ["M9", 505.08, 137.2], ["M9", 505.08, 138.8], ["M9", 505.08, 140.4], ["M9", 505.08, 142.0], ["M9", 505.08, 143.6], ["M9", 505.08, 145.2], ["M9", 505.08, 146.8], ["M9", 505.08, 148.4], ["M9", 505.08, 150.0], ["M9", 505.08, 151.6],
  ["M9", 8.28, 180.4], ["M9", 8.28, 182.0], ["M9", 8.28, 183.6], ["M9", 8.28, 185.2], ["M9", 8.28, 186.8], ["M9", 8.28, 188.4], ["M9", 8.28, 190.0], ["M9", 8.28, 191.6], ["M9", 8.28, 193.2], ["M9", 8.28, 194.8],
  ["M9", 51.48, 180.4], ["M9", 51.48, 182.0], ["M9", 51.48, 183.6], ["M9", 51.48, 185.2], ["M9", 51.48, 186.8], ["M9", 51.48, 188.4], ["M9", 51.48, 190.0], ["M9", 51.48, 191.6], ["M9", 51.48, 193.2], ["M9", 51.48, 194.8],
  ["M9", 94.68, 180.4], ["M9", 94.68, 182.0], ["M9", 94.68, 183.6], ["M9", 94.68, 185.2], ["M9", 94.68, 186.8], ["M9", 94.68, 188.4], ["M9", 94.68, 190.0], ["M9", 94.68, 191.6], ["M9", 94.68, 193.2], ["M9", 94.68, 194.8],
  ["M9", 137.88, 180.4], ["M9", 137.88, 182.0], ["M9", 137.88, 183.6], ["M9", 137.88, 185.2], ["M9", 137.88, 186.8], ["M9", 137.88, 188.4], ["M9", 137.88, 190.0], ["M9", 137.88, 191.6], ["M9", 137.88, 193.2], ["M9", 137.88, 194.8],
  ["M9", 181.08, 180.4], ["M9", 181.08, 182.0], ["M9", 181.08, 183.6], ["M9", 181.08, 185.2], ["M9", 181.08, 186.8], ["M9", 181.08, 188.4], ["M9", 181.08, 190.0], ["M9", 181.08, 191.6], ["M9", 181.08, 193.2], ["M9", 181.08, 194.8],
  ["M9", 224.28, 180.4], ["M9", 224.28, 182.0], ["M9", 224.28, 183.6], ["M9", 224.28, 185.2], ["M9", 224.28, 186.8], ["M9", 224.28, 188.4], ["M9", 224.28, 190.0], ["M9", 224.28, 191.6], ["M9", 224.28, 193.2], ["M9", 224.28, 194.8],
  ["M9", 267.48, 180.4], ["M9", 267.48, 182.0], ["M9", 267.48, 183.6], ["M9", 267.48, 185.2], ["M9", 267.48, 186.8], ["M9", 267.48, 188.4], ["M9", 267.48, 190.0], ["M9", 267.48, 191.6], ["M9", 267.48, 193.2], ["M9", 267.48, 194.8],
  ["M9", 310.68, 180.4], ["M9", 310.68, 182.0], ["M9", 310.68, 183.6], ["M9", 310.68, 185.2], ["M9", 310.68, 186.8], ["M9", 310.68, 188.4], ["M9", 310.68, 190.0], ["M9", 310.68, 191.6], ["M9", 310.68, 193.2], ["M9", 310.68, 194.8],
  ["M9", 353.88, 180.4], ["M9", 353.88, 182.0], ["M9", 353.88, 183.6], ["M9", 353.88, 185.2], ["M9", 353.88, 186.8], ["M9", 353.88, 188.4], ["M9", 353.88, 190.0], ["M9", 353.88, 191.6], ["M9", 353.88, 193.2], ["M9", 353.88, 194.8],
  ["M9", 397.08, 180.4], ["M9", 397.08, 182.0], ["M9", 397.08, 183.6], ["M9", 397.08, 185.2], ["M9", 397.08, 186.8], ["M9", 397.08, 188.4], ["M9", 397.08, 190.0], ["M9", 397.08, 191.6], ["M9", 397.08, 193.2], ["M9", 397.08, 194.8],
  ["M9", 440.28, 180.4], ["M9", 440.28, 182.0], ["M9", 440.28, 183.6], ["M9", 440.28, 185.2], ["M9", 440.28, 186.8], ["M9", 440.28, 188.4], ["M9", 440.28, 190.0], ["M9", 440.28, 191.6], ["M9", 440.28, 193.2], ["M9", 440.28, 194.8],
  ["M9", 483.48, 180.4], ["M9", 483.48, 182.0], ["M9", 483.48, 183.6], ["M9", 483.48, 185.2], ["M9", 483.48, 186.8], ["M9", 483.48, 188.4], ["M9", 483.48, 190.0], ["M9", 483.48, 191.6], ["M9", 483.48, 193.2], ["M9", 483.48, 194.8],
]
sources.VSS = [
  ["M9", 5.08, 29.2], ["M9", 5.08, 30.8], ["M9", 5.08, 32.4], ["M9", 5.08, 34.0], ["M9", 5.08, 35.6], ["M9", 5.08, 37.2], ["M9", 5.08, 38.8], ["M9", 5.08, 40.4], ["M9", 5.08, 42.0], ["M9", 5.08, 43.6],
  ["M9", 48.28, 29.2], ["M9", 48.28, 30.8], ["M9", 48.28, 32.4], ["M9", 48.28, 34.0], ["M9", 48.28, 35.6], ["M9", 48.28, 37.2], ["M9", 48.28, 38.8], ["M9", 48.28, 40.4], ["M9", 48.28, 42.0], ["M9", 48.28, 43.6],
  ["M9", 91.48, 29.2], ["M9", 91.48, 30.8], ["M9", 91.48, 32.4], ["M9", 91.48, 34.0], ["M9", 91.48, 35.6], ["M9", 91.48, 37.2], ["M9", 91.48, 38.8], ["M9", 91.48, 40.4], ["M9", 91.48, 42.0], ["M9", 91.48, 43.6],
  ["M9", 134.68, 29.2], ["M9", 134.68, 30.8], ["M9", 134.68, 32.4], ["M9", 134.68, 34.0], ["M9", 134.68, 35.6], ["M9", 134.68, 37.2], ["M9", 134.68, 38.8], ["M9", 134.68, 40.4], ["M9", 134.68, 42.0], ["M9", 134.68, 43.6],
  ["M9", 177.88, 29.2], ["M9", 177.88, 30.8], ["M9", 177.88, 32.4], ["M9", 177.88, 34.0], ["M9", 177.88, 35.6], ["M9", 177.88, 37.2], ["M9", 177.88, 38.8], ["M9", 177.88, 40.4], ["M9", 177.88, 42.0], ["M9", 177.88, 43.6],
  ["M9", 221.08, 29.2], ["M9", 221.08, 30.8], ["M9", 221.08, 32.4], ["M9", 221.08, 34.0], ["M9", 221.08, 35.6], ["M9", 221.08, 37.2], ["M9", 221.08, 38.8], ["M9", 221.08, 40.4], ["M9", 221.08, 42.0], ["M9", 221.08, 43.6],
  ["M9", 264.28, 29.2], ["M9", 264.28, 30.8], ["M9", 264.28, 32.4], ["M9", 264.28, 34.0], ["M9", 264.28, 35.6], ["M9", 264.28, 37.2], ["M9", 264.28, 38.8], ["M9", 264.28, 40.4], ["M9", 264.28, 42.0], ["M9", 264.28, 43.6],
  ["M9", 307.48, 29.2], ["M9", 307.48, 30.8], ["M9", 307.48, 32.4], ["M9", 307.48, 34.0], ["M9", 307.48, 35.6], ["M9", 307.48, 37.2], ["M9", 307.48, 38.8], ["M9", 307.48, 40.4], ["M9", 307.48, 42.0], ["M9", 307.48, 43.6],
  ["M9", 350.68, 29.2], ["M9", 350.68, 30.8], ["M9", 350.68, 32.4], ["M9", 350.68, 34.0], ["M9", 350.68, 35.6], ["M9", 350.68, 37.2], ["M9", 350.68, 38.8], ["M9", 350.68, 40.4], ["M9", 350.68, 42.0], ["M9", 350.68, 43.6],
  ["M9", 393.88, 29.2], ["M9", 393.88, 30.8], ["M9", 393.88, 32.4], ["M9", 393.88, 34.0], ["M9", 393.88, 35.6], ["M9", 393.88, 37.2], ["M9", 393.88, 38.8], ["M9", 393.88, 40.4], ["M9", 393.88, 42.0], ["M9", 393.88, 43.6],
  ["M9", 437.08, 29.2], ["M9", 437.08, 30.8], ["M9", 437.08, 32.4], ["M9", 437.08, 34.0], ["M9", 437.08, 35.6], ["M9", 437.08, 37.2], ["M9", 437.08, 38.8], ["M9", 437.08, 40.4], ["M9", 437.08, 42.0], ["M9", 437.08, 43.6],
  ["M9", 480.28, 29.2], ["M9", 480.28, 30.8], ["M9", 480.28, 32.4], ["M9", 480.28, 34.0], ["M9", 480.28, 35.6], ["M9", 480.28, 37.2], ["M9", 480.28, 38.8], ["M9", 480.28, 40.4], ["M9", 480.28, 42.0], ["M9", 480.28, 43.6],
  ["M9", 26.68, 72.4], ["M9", 26.68, 74.0], ["M9", 26.68, 75.6], ["M9", 26.68, 77.2], ["M9", 26.68, 78.8], ["M9", 26.68, 80.4], ["M9", 26.68, 82.0], ["M9", 26.68, 83.6], ["M9", 26.68, 85.2], ["M9", 26.68, 86.8],
  ["M9", 69.88, 72.4], ["M9", 69.88, 74.0], ["M9", 69.88, 75.6], ["M9", 69.88, 77.2], ["M9", 69.88, 78.8], ["M9", 69.88, 80.4], ["M9", 69.88, 82.0], ["M9", 69.88, 83.6], ["M9", 69.88, 85.2], ["M9", 69.88, 86.8],
  ["M9", 113.08, 72.4], ["M9", 113.08, 74.0], ["M9", 113.08, 75.6], ["M9", 113.08, 77.2], ["M9", 113.08, 78.8], ["M9", 113.08, 80.4], ["M9", 113.08, 82.0], ["M9", 113.08, 83.6], ["M9", 113.08, 85.2], ["M9", 113.08, 86.8],
  ["M9", 156.28, 72.4], ["M9", 156.28, 74.0], ["M9", 156.28, 75.6], ["M9", 156.28, 77.2], ["M9", 156.28, 78.8], ["M9", 156.28, 80.4], ["M9", 156.28, 82.0], ["M9", 156.28, 83.6], ["M9", 156.28, 85.2], ["M9", 156.28, 86.8],
  ["M9", 199.48, 72.4], ["M9", 199.48, 74.0], ["M9", 199.48, 75.6], ["M9", 199.48, 77.2], ["M9", 199.48, 78.8], ["M9", 199.48, 80.4], ["M9", 199.48, 82.0], ["M9", 199.48, 83.6], ["M9", 199.48, 85.2], ["M9", 199.48, 86.8],
  ["M9", 242.68, 72.4], ["M9", 242.68, 74.0], ["M9", 242.68, 75.6], ["M9", 242.68, 77.2], ["M9", 242.68, 78.8], ["M9", 242.68, 80.4], ["M9", 242.68, 82.0], ["M9", 242.68, 83.6], ["M9", 242.68, 85.2], ["M9", 242.68, 86.8],
  ["M9", 285.88, 72.4], ["M9", 285.88, 74.0], ["M9", 285.88, 75.6], ["M9", 285.88, 77.2], ["M9", 285.88, 78.8], ["M9", 285.88, 80.4], ["M9", 285.88, 82.0], ["M9", 285.88, 83.6], ["M9", 285.88, 85.2], ["M9", 285.88, 86.8],
  ["M9", 329.08, 72.4], ["M9", 329.08, 74.0], ["M9", 329.08, 75.6], ["M9", 329.08, 77.2], ["M9", 329.08, 78.8], ["M9", 329.08, 80.4], ["M9", 329.08, 82.0], ["M9", 329.08, 83.6], ["M9", 329.08, 85.2], ["M9", 329.08, 86.8],
  ["M9", 372.28, 72.4], ["M9", 372.28, 74.0], ["M9", 372.28, 75.6], ["M9", 372.28, 77.2], ["M9", 372.28, 78.8], ["M9", 372.28, 80.4], ["M9", 372.28, 82.0], ["M9", 372.28, 83.6], ["M9", 372.28, 85.2], ["M9", 372.28, 86.8],
  ["M9", 415.48, 72.4], ["M9", 415.48, 74.0], ["M9", 415.48, 75.6], ["M9", 415.48, 77.2], ["M9", 415.48, 78.8], ["M9", 415.48, 80.4], ["M9", 415.48, 82.0], ["M9", 415.48, 83.6], ["M9", 415.48, 85.2], ["M9", 415.48, 86.8],
  ["M9", 458.68, 72.4], ["M9", 458.68, 74.0], ["M9", 458.68, 75.6], ["M9", 458.68, 77.2], ["M9", 458.68, 78.8], ["M9", 458.68, 80.4], ["M9", 458.68, 82.0], ["M9", 458.68, 83.6], ["M9", 458.68, 85.2], ["M9", 458.68, 86.8],
  ["M9", 501.88, 72.4], ["M9", 501.88, 74.0], ["M9", 501.88, 75.6], ["M9", 501.88, 77.2], ["M9", 501.88, 78.8], ["M9", 501.88, 80.4], ["M9", 501.88, 82.0], ["M9", 501.88, 83.6], ["M9", 501.88, 85.2], ["M9", 501.88, 86.8],
  ["M9", 5.08, 115.6], ["M9", 5.08, 117.2], ["M9", 5.08, 118.8], ["M9", 5.08, 120.4], ["M9", 5.08, 122.0], ["M9", 5.08, 123.6], ["M9", 5.08, 125.2], ["M9", 5.08, 126.8], ["M9", 5.08, 128.4], ["M9", 5.08, 130.0],
  ["M9", 48.28, 115.6], ["M9", 48.28, 117.2], ["M9", 48.28, 118.8], ["M9", 48.28, 120.4], ["M9", 48.28, 122.0], ["M9", 48.28, 123.6], ["M9", 48.28, 125.2], ["M9", 48.28, 126.8], ["M9", 48.28, 128.4], ["M9", 48.28, 130.0],
  ["M9", 91.48, 115.6], ["M9", 91.48, 117.2], ["M9", 91.48, 118.8], ["M9", 91.48, 120.4], ["M9", 91.48, 122.0], ["M9", 91.48, 123.6], ["M9", 91.48, 125.2], ["M9", 91.48, 126.8], ["M9", 91.48, 128.4], ["M9", 91.48, 130.0],
  ["M9", 134.68, 115.6], ["M9", 134.68, 117.2], ["M9", 134.68, 118.8], ["M9", 134.68, 120.4], ["M9", 134.68, 122.0], ["M9", 134.68, 123.6], ["M9", 134.68, 125.2], ["M9", 134.68, 126.8], ["M9", 134.68, 128.4], ["M9", 134.68, 130.0],
  ["M9", 177.88, 115.6], ["M9", 177.88, 117.2], ["M9", 177.88, 118.8], ["M9", 177.88, 120.4], ["M9", 177.88, 122.0], ["M9", 177.88, 123.6], ["M9", 177.88, 125.2], ["M9", 177.88, 126.8], ["M9", 177.88, 128.4], ["M9", 177.88, 130.0],
  ["M9", 221.08, 115.6], ["M9", 221.08, 117.2], ["M9", 221.08, 118.8], ["M9", 221.08, 120.4], ["M9", 221.08, 122.0], ["M9", 221.08, 123.6], ["M9", 221.08, 125.2], ["M9", 221.08, 126.8], ["M9", 221.08, 128.4], ["M9", 221.08, 130.0],
  ["M9", 264.28, 115.6], ["M9", 264.28, 117.2], ["M9", 264.28, 118.8], ["M9", 264.28, 120.4], ["M9", 264.28, 122.0], ["M9", 264.28, 123.6], ["M9", 264.28, 125.2], ["M9", 264.28, 126.8], ["M9", 264.28, 128.4], ["M9", 264.28, 130.0],
  ["M9", 307.48, 115.6], ["M9", 307.48, 117.2], ["M9", 307.48, 118.8], ["M9", 307.48, 120.4], ["M9", 307.48, 122.0], ["M9", 307.48, 123.6], ["M9", 307.48, 125.2], ["M9", 307.48, 126.8], ["M9", 307.48, 128.4], ["M9", 307.48, 130.0],
  ["M9", 350.68, 115.6], ["M9", 350.68, 117.2], ["M9", 350.68, 118.8], ["M9", 350.68, 120.4], ["M9", 350.68, 122.0], ["M9", 350.68, 123.6], ["M9", 350.68, 125.2], ["M9", 350.68, 126.8], ["M9", 350.68, 128.4], ["M9", 350.68, 130.0],
  ["M9", 393.88, 115.6], ["M9", 393.88, 117.2], ["M9", 393.88, 118.8], ["M9", 393.88, 120.4], ["M9", 393.88, 122.0], ["M9", 393.88, 123.6], ["M9", 393.88, 125.2], ["M9", 393.88, 126.8], ["M9", 393.88, 128.4], ["M9", 393.88, 130.0],
  ["M9", 437.08, 115.6], ["M9", 437.08, 117.2], ["M9", 437.08, 118.8], ["M9", 437.08, 120.4], ["M9", 437.08, 122.0], ["M9", 437.08, 123.6], ["M9", 437.08, 125.2], ["M9", 437.08, 126.8], ["M9", 437.08, 128.4], ["M9", 437.08, 130.0],
  ["M9", 480.28, 115.6], ["M9", 480.28, 117.2], ["M9", 480.28, 118.8], ["M9", 480.28, 120.4], ["M9", 480.28, 122.0], ["M9", 480.28, 123.6], ["M9", 480.28, 125.2], ["M9", 480.28, 126.8], ["M9", 480.28, 128.4], ["M9", 480.28, 130.0],
  ["M9", 26.68, 158.8], ["M9", 26.68, 160.4], ["M9", 26.68, 162.0], ["M9", 26.68, 163.6], ["M9", 26.68, 165.2], ["M9", 26.68, 166.8], ["M9", 26.68, 168.4], ["M9", 26.68, 170.0], ["M9", 26.68, 171.6], ["M9", 26.68, 173.2],
  ["M9", 69.88, 158.8], ["M9", 69.88, 160.4], ["M9", 69.88, 162.0], ["M9", 69.88, 163.6], ["M9", 69.88, 165.2], ["M9", 69.88, 166.8], ["M9", 69.88, 168.4], ["M9", 69.88, 170.0], ["M9", 69.88, 171.6], ["M9", 69.88, 173.2],
  ["M9", 113.08, 158.8], ["M9", 113.08, 160.4], ["M9", 113.08, 162.0], ["M9", 113.08, 163.6], ["M9", 113.08, 165.2], ["M9", 113.08, 166.8], ["M9", 113.08, 168.4], ["M9", 113.08, 170.0], ["M9", 113.08, 171.6], ["M9", 113.08, 173.2],
  ["M9", 156.28, 158.8], ["M9", 156.28, 160.4], ["M9", 156.28, 162.0], ["M9", 156.28, 163.6], ["M9", 156.28, 165.2], ["M9", 156.28, 166.8], ["M9", 156.28, 168.4], ["M9", 156.28, 170.0], ["M9", 156.28, 171.6], ["M9", 156.28, 173.2],
  ["M9", 199.48, 158.8], ["M9", 199.48, 160.4], ["M9", 199.48, 162.0], ["M9", 199.48, 163.6], ["M9", 199.48, 165.2], ["M9", 199.48, 166.8], ["M9", 199.48, 168.4], ["M9", 199.48, 170.0], ["M9", 199.48, 171.6], ["M9", 199.48, 173.2],
  ["M9", 242.68, 158.8], ["M9", 242.68, 160.4], ["M9", 242.68, 162.0], ["M9", 242.68, 163.6], ["M9", 242.68, 165.2], ["M9", 242.68, 166.8], ["M9", 242.68, 168.4], ["M9", 242.68, 170.0], ["M9", 242.68, 171.6], ["M9", 242.68, 173.2],
  ["M9", 285.88, 158.8], ["M9", 285.88, 160.4], ["M9", 285.88, 162.0], ["M9", 285.88, 163.6], ["M9", 285.88, 165.2], ["M9", 285.88, 166.8], ["M9", 285.88, 168.4], ["M9", 285.88, 170.0], ["M9", 285.88, 171.6], ["M9", 285.88, 173.2],
  ["M9", 329.08, 158.8], ["M9", 329.08, 160.4], ["M9", 329.08, 162.0], ["M9", 329.08, 163.6], ["M9", 329.08, 165.2], ["M9", 329.08, 166.8], ["M9", 329.08, 168.4], ["M9", 329.08, 170.0], ["M9", 329.08, 171.6], ["M9", 329.08, 173.2],
  ["M9", 372.28, 158.8], ["M9", 372.28, 160.4], ["M9", 372.28, 162.0], ["M9", 372.28, 163.6], ["M9", 372.28, 165.2], ["M9", 372.28, 166.8], ["M9", 372.28, 168.4], ["M9", 372.28, 170.0], ["M9", 372.28, 171.6], ["M9", 372.28, 173.2],
  ["M9", 415.48, 158.8], ["M9", 415.48, 160.4], ["M9", 415.48, 162.0], ["M9", 415.48, 163.6], ["M9", 415.48, 165.2], ["M9", 415.48, 166.8], ["M9", 415.48, 168.4], ["M9", 415.48, 170.0], ["M9", 415.48, 171.6], ["M9", 415.48, 173.2],
  ["M9", 458.68, 158.8], ["M9", 458.68, 160.4], ["M9", 458.68, 162.0], ["M9", 458.68, 163.6], ["M9", 458.68, 165.2], ["M9", 458.68, 166.8], ["M9", 458.68, 168.4], ["M9", 458.68, 170.0], ["M9", 458.68, 171.6], ["M9", 458.68, 173.2],
  ["M9", 501.88, 158.8], ["M9", 501.88, 160.4], ["M9", 501.88, 162.0], ["M9", 501.88, 163.6], ["M9", 501.88, 165.2], ["M9", 501.88, 166.8], ["M9", 501.88, 168.4], ["M9", 501.88, 170.0], ["M9", 501.88, 171.6], ["M9", 501.88, 173.2],
  ["M9", 5.08, 202.0], ["M9", 5.08, 203.6], ["M9", 5.08, 205.2], ["M9", 5.08, 206.8], ["M9", 5.08, 208.4], ["M9", 5.08, 210.0], ["M9", 5.08, 211.6], ["M9", 5.08, 213.2], ["M9", 5.08, 214.8], ["M9", 5.08, 216.4],
  ["M9", 48.28, 202.0], ["M9", 48.28, 203.6], ["M9", 48.28, 205.2], ["M9", 48.28, 206.8], ["M9", 48.28, 208.4], ["M9", 48.28, 210.0], ["M9", 48.28, 211.6], ["M9", 48.28, 213.2], ["M9", 48.28, 214.8], ["M9", 48.28, 216.4],
  ["M9", 91.48, 202.0], ["M9", 91.48, 203.6], ["M9", 91.48, 205.2], ["M9", 91.48, 206.8], ["M9", 91.48, 208.4], ["M9", 91.48, 210.0], ["M9", 91.48, 211.6], ["M9", 91.48, 213.2], ["M9", 91.48, 214.8], ["M9", 91.48, 216.4],
  ["M9", 134.68, 202.0], ["M9", 134.68, 203.6], ["M9", 134.68, 205.2], ["M9", 134.68, 206.8], ["M9", 134.68, 208.4], ["M9", 134.68, 210.0], ["M9", 134.68, 211.6], ["M9", 134.68, 213.2], ["M9", 134.68, 214.8], ["M9", 134.68, 216.4],
  ["M9", 177.88, 202.0], ["M9", 177.88, 203.6], ["M9", 177.88, 205.2], ["M9", 177.88, 206.8], ["M9", 177.88, 208.4], ["M9", 177.88, 210.0], ["M9", 177.88, 211.6], ["M9", 177.88, 213.2], ["M9", 177.88, 214.8], ["M9", 177.88, 216.4],
  ["M9", 221.08, 202.0], ["M9", 221.08, 203.6], ["M9", 221.08, 205.2], ["M9", 221.08, 206.8], ["M9", 221.08, 208.4], ["M9", 221.08, 210.0], ["M9", 221.08, 211.6], ["M9", 221.08, 213.2], ["M9", 221.08, 214.8], ["M9", 221.08, 216.4],
  ["M9", 264.28, 202.0], ["M9", 264.28, 203.6], ["M9", 264.28, 205.2], ["M9", 264.28, 206.8], ["M9", 264.28, 208.4], ["M9", 264.28, 210.0], ["M9", 264.28, 211.6], ["M9", 264.28, 213.2], ["M9", 264.28, 214.8], ["M9", 264.28, 216.4],
  ["M9", 307.48, 202.0], ["M9", 307.48, 203.6], ["M9", 307.48, 205.2], ["M9", 307.48, 206.8], ["M9", 307.48, 208.4], ["M9", 307.48, 210.0], ["M9", 307.48, 211.6], ["M9", 307.48, 213.2], ["M9", 307.48, 214.8], ["M9", 307.48, 216.4],
  ["M9", 350.68, 202.0], ["M9", 350.68, 203.6], ["M9", 350.68, 205.2], ["M9", 350.68, 206.8], ["M9", 350.68, 208.4], ["M9", 350.68, 210.0], ["M9", 350.68, 211.6], ["M9", 350.68, 213.2], ["M9", 350.68, 214.8], ["M9", 350.68, 216.4],
  ["M9", 393.88, 202.0], ["M9", 393.88, 203.6], ["M9", 393.88, 205.2], ["M9", 393.88, 206.8], ["M9", 393.88, 208.4], ["M9", 393.88, 210.0], ["M9", 393.88, 211.6], ["M9", 393.88, 213.2], ["M9", 393.88, 214.8], ["M9", 393.88, 216.4],
  ["M9", 437.08, 202.0], ["M9", 437.08, 203.6], ["M9", 437.08, 205.2], ["M9", 437.08, 206.8], ["M9", 437.08, 208.4], ["M9", 437.08, 210.0], ["M9", 437.08, 211.6], ["M9", 437.08, 213.2], ["M9", 437.08, 214.8], ["M9", 437.08, 216.4],
  ["M9", 480.28, 202.0], ["M9", 480.28, 203.6], ["M9", 480.28, 205.2], ["M9", 480.28, 206.8], ["M9", 480.28, 208.4], ["M9", 480.28, 210.0], ["M9", 480.28, 211.6], ["M9", 480.28, 213.2], ["M9", 480.28, 214.8], ["M9", 480.28, 216.4],
]

# Release 1.2 draws at least 20% less than release 1.1 (205.8 mW) on the same workload, mode and
# macro powers, with each slice counted at its own run's power
[[goal]]
figure = "power_mw"
max = 164.6
