include = ["signoff/mee.limits.toml", "signoff/mee_common.toml"]
design = "design.json"

[vars]
slice_views = "build/mee_slice/views"    # -D slice_views=DIR times the top against other views of the slice

[files]
synth = "build/mee/synth/mee.v"
def = "build/mee/6_final.def"
gds = "build/mee/6_final.gds"
