source [file join [file dirname [info script]] common.tcl]

# Timing at the slow corner in the functional mode, with placement's wire
# estimates
set stage $::env(STAGE)
set sdc [lindex $::env(MODE_SDCS) 0]

read_physical
read_libraries ss
read_db $build_dir/$stage.odb
read_sdc $sdc
apply_wire_rc
estimate_parasitics -placement

# TIMING
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
report_design_area > $reports/${stage}_area.rpt
set worst [worst_slack -max]
set tns [total_negative_slack -max]

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set areas [cell_areas]
set utilization [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / [core_area]}]

set summary [open $reports/${stage}_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "%s: worst setup slack %.1f ps, WNS %.1f ps, TNS %.1f ps at SS (%s)" \
    $stage $worst [expr {min(0.0, $worst)}] $tns [file tail $sdc]]
  puts $channel [format "%s: %d cells, %.1f%% SLVT, cell area %.1f um2, utilization %.1f%%" \
    $stage $cells [expr {100.0 * $slvt / $cells}] [dict get $areas cells] $utilization]
}
close $summary
