source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_stitch ss
set block [ord::get_db_block]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# PORT BUFFERS
# Sign-off wants a cell between every switching port and the logic; repair left the valid
# inputs (rq_valid, xf_valid, rk_valid, bq_valid) driving logic straight from the pin.
buffer_ports -inputs -outputs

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
