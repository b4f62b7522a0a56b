include = "signoff/mee_slice.limits.toml"
design = "designs/mee_slice.json"

[files]
synth = "build/mee_slice/synth/mee_slice.v"
def = "build/mee_slice/6_final.def"
gds = "build/mee_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mee_slice_func.sdc", "constraints/mee_slice_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_slice_shift.sdc", "constraints/mee_slice_budgets.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# PORT BUDGETS
# Each is the top's share of the period on its worst path to or from the four slices in the
# routed top of either revision, by flat timing, plus 30 ps for the top's own driver. The tester takes 40% of
# each clock period at the scan ports, and the top's scan links up to 200 ps more.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.16]

# Data beats for the XOR come from the south strip through the top's gates and repeaters
[[timing.port]]
name = "xf_*"
input_ns = [0.0, 0.7]

# The result handshake's ready comes from a top register beside the slices
[[timing.port]]
name = "res_ready"
input_ns = [0.0, 0.39]

# Other ports reach top registers through the top's decode, each through a BUFx4 with 4 fF.
# The ECO revision's compares load the request unit's tensor bits, which the top sends on to
# rq_tensor, so the inputs take its share.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
workload = "test=workload"
mode = "func"
macro_mw = { fakeram_32x46 = 0.4, fakeram7_128x64 = 1.0 }

# Release 1.2 draws at least 20% less than release 1.1 (44.33 mW) on the same workload, mode and
# macro powers
[[goal]]
figure = "power_mw"
max = 35.4

[routing]
top_layer = "M6"
