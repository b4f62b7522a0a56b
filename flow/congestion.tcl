source [file join [file dirname [info script]] common.tcl]

# A trial global route of the placed design, to see where it is crowded;
# nothing is saved
load_stage 3_place ss
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/3_place_congestion.rpt
