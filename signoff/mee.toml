include = "signoff/mee.limits.toml"
design = "design.json"

[vars]
slice_views = "build/mee_slice"          # -D slice_views=DIR times the top against other views of the slice

[files]
synth = "build/mee/synth/mee.v"
def = "build/mee/6_final.def"
gds = "build/mee/6_final.gds"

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
reason = "key and slot stay still from the request's rise until the acknowledge is seen, and the core copies them only on the synchronized request"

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
# Bumps of 16 um on a 43.2 um grid for each rail, VDD and VSS offset by half a pitch in both
# directions, each fed at three points of the M9 strap under it. The points lie on the M9
# straps as the grid lays them (VDD from x = 8.28 um, VSS from 5.08 um, every 21.6 um) in a
# die of 523 x 224 um.
[power]
workload = "test=workload"
mode = "func"
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }
sources.VDD = [
  ["M9", 8.28, 15.6], ["M9", 8.28, 21.6], ["M9", 8.28, 27.6], ["M9", 51.48, 15.6], ["M9", 51.48, 21.6], ["M9", 51.48, 27.6],
  ["M9", 94.68, 15.6], ["M9", 94.68, 21.6], ["M9", 94.68, 27.6], ["M9", 137.88, 15.6], ["M9", 137.88, 21.6], ["M9", 137.88, 27.6],
  ["M9", 181.08, 15.6], ["M9", 181.08, 21.6], ["M9", 181.08, 27.6], ["M9", 224.28, 15.6], ["M9", 224.28, 21.6], ["M9", 224.28, 27.6],
  ["M9", 267.48, 15.6], ["M9", 267.48, 21.6], ["M9", 267.48, 27.6], ["M9", 310.68, 15.6], ["M9", 310.68, 21.6], ["M9", 310.68, 27.6],
  ["M9", 353.88, 15.6], ["M9", 353.88, 21.6], ["M9", 353.88, 27.6], ["M9", 397.08, 15.6], ["M9", 397.08, 21.6], ["M9", 397.08, 27.6],
  ["M9", 440.28, 15.6], ["M9", 440.28, 21.6], ["M9", 440.28, 27.6], ["M9", 483.48, 15.6], ["M9", 483.48, 21.6], ["M9", 483.48, 27.6],
  ["M9", 8.28, 58.8], ["M9", 8.28, 64.8], ["M9", 8.28, 70.8], ["M9", 51.48, 58.8], ["M9", 51.48, 64.8], ["M9", 51.48, 70.8],
  ["M9", 94.68, 58.8], ["M9", 94.68, 64.8], ["M9", 94.68, 70.8], ["M9", 137.88, 58.8], ["M9", 137.88, 64.8], ["M9", 137.88, 70.8],
  ["M9", 181.08, 58.8], ["M9", 181.08, 64.8], ["M9", 181.08, 70.8], ["M9", 224.28, 58.8], ["M9", 224.28, 64.8], ["M9", 224.28, 70.8],
  ["M9", 267.48, 58.8], ["M9", 267.48, 64.8], ["M9", 267.48, 70.8], ["M9", 310.68, 58.8], ["M9", 310.68, 64.8], ["M9", 310.68, 70.8],
  ["M9", 353.88, 58.8], ["M9", 353.88, 64.8], ["M9", 353.88, 70.8], ["M9", 397.08, 58.8], ["M9", 397.08, 64.8], ["M9", 397.08, 70.8],
  ["M9", 440.28, 58.8], ["M9", 440.28, 64.8], ["M9", 440.28, 70.8], ["M9", 483.48, 58.8], ["M9", 483.48, 64.8], ["M9", 483.48, 70.8],
  ["M9", 8.28, 102.0], ["M9", 8.28, 108.0], ["M9", 8.28, 114.0], ["M9", 51.48, 102.0], ["M9", 51.48, 108.0], ["M9", 51.48, 114.0],
  ["M9", 94.68, 102.0], ["M9", 94.68, 108.0], ["M9", 94.68, 114.0], ["M9", 137.88, 102.0], ["M9", 137.88, 108.0], ["M9", 137.88, 114.0],
  ["M9", 181.08, 102.0], ["M9", 181.08, 108.0], ["M9", 181.08, 114.0], ["M9", 224.28, 102.0], ["M9", 224.28, 108.0], ["M9", 224.28, 114.0],
  ["M9", 267.48, 102.0], ["M9", 267.48, 108.0], ["M9", 267.48, 114.0], ["M9", 310.68, 102.0], ["M9", 310.68, 108.0], ["M9", 310.68, 114.0],
  ["M9", 353.88, 102.0], ["M9", 353.88, 108.0], ["M9", 353.88, 114.0], ["M9", 397.08, 102.0], ["M9", 397.08, 108.0], ["M9", 397.08, 114.0],
  ["M9", 440.28, 102.0], ["M9", 440.28, 108.0], ["M9", 440.28, 114.0], ["M9", 483.48, 102.0], ["M9", 483.48, 108.0], ["M9", 483.48, 114.0],
  ["M9", 8.28, 145.2], ["M9", 8.28, 151.2], ["M9", 8.28, 157.2], ["M9", 51.48, 145.2], ["M9", 51.48, 151.2], ["M9", 51.48, 157.2],
  ["M9", 94.68, 145.2], ["M9", 94.68, 151.2], ["M9", 94.68, 157.2], ["M9", 137.88, 145.2], ["M9", 137.88, 151.2], ["M9", 137.88, 157.2],
  ["M9", 181.08, 145.2], ["M9", 181.08, 151.2], ["M9", 181.08, 157.2], ["M9", 224.28, 145.2], ["M9", 224.28, 151.2], ["M9", 224.28, 157.2],
  ["M9", 267.48, 145.2], ["M9", 267.48, 151.2], ["M9", 267.48, 157.2], ["M9", 310.68, 145.2], ["M9", 310.68, 151.2], ["M9", 310.68, 157.2],
  ["M9", 353.88, 145.2], ["M9", 353.88, 151.2], ["M9", 353.88, 157.2], ["M9", 397.08, 145.2], ["M9", 397.08, 151.2], ["M9", 397.08, 157.2],
  ["M9", 440.28, 145.2], ["M9", 440.28, 151.2], ["M9", 440.28, 157.2], ["M9", 483.48, 145.2], ["M9", 483.48, 151.2], ["M9", 483.48, 157.2],
  ["M9", 8.28, 188.4], ["M9", 8.28, 194.4], ["M9", 8.28, 200.4], ["M9", 51.48, 188.4], ["M9", 51.48, 194.4], ["M9", 51.48, 200.4],
  ["M9", 94.68, 188.4], ["M9", 94.68, 194.4], ["M9", 94.68, 200.4], ["M9", 137.88, 188.4], ["M9", 137.88, 194.4], ["M9", 137.88, 200.4],
  ["M9", 181.08, 188.4], ["M9", 181.08, 194.4], ["M9", 181.08, 200.4], ["M9", 224.28, 188.4], ["M9", 224.28, 194.4], ["M9", 224.28, 200.4],
  ["M9", 267.48, 188.4], ["M9", 267.48, 194.4], ["M9", 267.48, 200.4], ["M9", 310.68, 188.4], ["M9", 310.68, 194.4], ["M9", 310.68, 200.4],
  ["M9", 353.88, 188.4], ["M9", 353.88, 194.4], ["M9", 353.88, 200.4], ["M9", 397.08, 188.4], ["M9", 397.08, 194.4], ["M9", 397.08, 200.4],
  ["M9", 440.28, 188.4], ["M9", 440.28, 194.4], ["M9", 440.28, 200.4], ["M9", 483.48, 188.4], ["M9", 483.48, 194.4], ["M9", 483.48, 200.4],
]
sources.VSS = [
  ["M9", 26.68, 37.2], ["M9", 26.68, 43.2], ["M9", 26.68, 49.2], ["M9", 69.88, 37.2], ["M9", 69.88, 43.2], ["M9", 69.88, 49.2],
  ["M9", 113.08, 37.2], ["M9", 113.08, 43.2], ["M9", 113.08, 49.2], ["M9", 156.28, 37.2], ["M9", 156.28, 43.2], ["M9", 156.28, 49.2],
  ["M9", 199.48, 37.2], ["M9", 199.48, 43.2], ["M9", 199.48, 49.2], ["M9", 242.68, 37.2], ["M9", 242.68, 43.2], ["M9", 242.68, 49.2],
  ["M9", 285.88, 37.2], ["M9", 285.88, 43.2], ["M9", 285.88, 49.2], ["M9", 329.08, 37.2], ["M9", 329.08, 43.2], ["M9", 329.08, 49.2],
  ["M9", 372.28, 37.2], ["M9", 372.28, 43.2], ["M9", 372.28, 49.2], ["M9", 415.48, 37.2], ["M9", 415.48, 43.2], ["M9", 415.48, 49.2],
  ["M9", 458.68, 37.2], ["M9", 458.68, 43.2], ["M9", 458.68, 49.2], ["M9", 501.88, 37.2], ["M9", 501.88, 43.2], ["M9", 501.88, 49.2],
  ["M9", 26.68, 80.4], ["M9", 26.68, 86.4], ["M9", 26.68, 92.4], ["M9", 69.88, 80.4], ["M9", 69.88, 86.4], ["M9", 69.88, 92.4],
  ["M9", 113.08, 80.4], ["M9", 113.08, 86.4], ["M9", 113.08, 92.4], ["M9", 156.28, 80.4], ["M9", 156.28, 86.4], ["M9", 156.28, 92.4],
  ["M9", 199.48, 80.4], ["M9", 199.48, 86.4], ["M9", 199.48, 92.4], ["M9", 242.68, 80.4], ["M9", 242.68, 86.4], ["M9", 242.68, 92.4],
  ["M9", 285.88, 80.4], ["M9", 285.88, 86.4], ["M9", 285.88, 92.4], ["M9", 329.08, 80.4], ["M9", 329.08, 86.4], ["M9", 329.08, 92.4],
  ["M9", 372.28, 80.4], ["M9", 372.28, 86.4], ["M9", 372.28, 92.4], ["M9", 415.48, 80.4], ["M9", 415.48, 86.4], ["M9", 415.48, 92.4],
  ["M9", 458.68, 80.4], ["M9", 458.68, 86.4], ["M9", 458.68, 92.4], ["M9", 501.88, 80.4], ["M9", 501.88, 86.4], ["M9", 501.88, 92.4],
  ["M9", 26.68, 123.6], ["M9", 26.68, 129.6], ["M9", 26.68, 135.6], ["M9", 69.88, 123.6], ["M9", 69.88, 129.6], ["M9", 69.88, 135.6],
  ["M9", 113.08, 123.6], ["M9", 113.08, 129.6], ["M9", 113.08, 135.6], ["M9", 156.28, 123.6], ["M9", 156.28, 129.6], ["M9", 156.28, 135.6],
  ["M9", 199.48, 123.6], ["M9", 199.48, 129.6], ["M9", 199.48, 135.6], ["M9", 242.68, 123.6], ["M9", 242.68, 129.6], ["M9", 242.68, 135.6],
  ["M9", 285.88, 123.6], ["M9", 285.88, 129.6], ["M9", 285.88, 135.6], ["M9", 329.08, 123.6], ["M9", 329.08, 129.6], ["M9", 329.08, 135.6],
  ["M9", 372.28, 123.6], ["M9", 372.28, 129.6], ["M9", 372.28, 135.6], ["M9", 415.48, 123.6], ["M9", 415.48, 129.6], ["M9", 415.48, 135.6],
  ["M9", 458.68, 123.6], ["M9", 458.68, 129.6], ["M9", 458.68, 135.6], ["M9", 501.88, 123.6], ["M9", 501.88, 129.6], ["M9", 501.88, 135.6],
  ["M9", 26.68, 166.8], ["M9", 26.68, 172.8], ["M9", 26.68, 178.8], ["M9", 69.88, 166.8], ["M9", 69.88, 172.8], ["M9", 69.88, 178.8],
  ["M9", 113.08, 166.8], ["M9", 113.08, 172.8], ["M9", 113.08, 178.8], ["M9", 156.28, 166.8], ["M9", 156.28, 172.8], ["M9", 156.28, 178.8],
  ["M9", 199.48, 166.8], ["M9", 199.48, 172.8], ["M9", 199.48, 178.8], ["M9", 242.68, 166.8], ["M9", 242.68, 172.8], ["M9", 242.68, 178.8],
  ["M9", 285.88, 166.8], ["M9", 285.88, 172.8], ["M9", 285.88, 178.8], ["M9", 329.08, 166.8], ["M9", 329.08, 172.8], ["M9", 329.08, 178.8],
  ["M9", 372.28, 166.8], ["M9", 372.28, 172.8], ["M9", 372.28, 178.8], ["M9", 415.48, 166.8], ["M9", 415.48, 172.8], ["M9", 415.48, 178.8],
  ["M9", 458.68, 166.8], ["M9", 458.68, 172.8], ["M9", 458.68, 178.8], ["M9", 501.88, 166.8], ["M9", 501.88, 172.8], ["M9", 501.88, 178.8],
]
