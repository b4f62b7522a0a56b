source [file join [file dirname [info script]] .. flow common.tcl]

# Setup and hold at the SRAM clock gates' enables on a routed level, at SS with its own
# extraction, and at the top the input paths of the AR port as well
load_stage 6_final {ss}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set enables [get_pins -quiet *u_clock_gate.u_icg/ENA]
if {[llength $enables] == 0} {
  error "no SRAM clock gate in $build_dir/6_final.odb"
}
report_checks -path_delay max -to $enables -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -to $enables -format full_clock_expanded
report_checks -path_delay min -to $enables -group_path_count 20 -endpoint_path_count 1 -format end
if {$level eq "mee"} {
  report_checks -path_delay max -from [get_ports {noc_ar*}] -group_path_count 5 -format end
}
