include = "signoff/mee_slice.limits.toml"
design = "designs/mee_slice.json"

[files]
synth = "build/mee_slice/synth/mee_slice.v"
def = "build/mee_slice/6_final.def"
gds = "build/mee_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mee_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_slice_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# PORT BUDGETS
# Every input is registered at the slice's edge and every output leaves a register, so the
# budgets are the top's share of the period: its register and repeated wire, or wire and setup.
# The tester takes 40% of each clock period at the scan ports.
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

# Data beats for the XOR come from the south strip, up to 250 um away
[[timing.port]]
name = "xf_*"
input_ns = [0.0, 0.28]

# Other ports reach top registers up to 400 um away, each through a BUFx4 with 4 fF of load
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# SLICE BENCH
# The slice's own bench reads its result values against a GF(2^64) model. The top's bench sees
# those values only through poison, and a fault that every slice shares then hashes a tensor's
# writes and reads alike.
[[extra_bench]]
top = "mee_slice_tb"
files = ["tb/mee_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[power]
workload = "test=workload"
mode = "func"
macro_mw = { fakeram_32x46 = 0.4, fakeram7_128x64 = 1.0 }

[routing]
top_layer = "M6"
