source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_stitch ss
set block [ord::get_db_block]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
# scan_mode is held by case analysis in the layout constraints, and
# -case_ports still gives it a buffer tree, as the stitched scan_en gets one.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

save_stage 3_place
