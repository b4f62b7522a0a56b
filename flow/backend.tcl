# SETTINGS AFTER PLACEMENT
# Hold is repaired to 6 ps past zero, because flat timing across the levels
# reads hold inside a block up to 6 ps worse than the block alone. A larger
# margin mostly pads scan paths: at 10 ps the slice's first hold repair took
# 4,500 buffers.
set hold_margin 6
# On the extracted wires the route stage repairs hold that falls below half that margin: sign-off's
# extraction read the slice's hold 2.4 ps worse than the flow's in release 1.1, and a top whose
# routed hold stood at 0.1 ps would have left nothing for it.
if {![info exists route_hold_floor]} {
  set route_hold_floor [expr {$hold_margin / 2.0}]
}
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}

# REPORTS
# One summary line a corner, written after each stage from the tree on
proc stage_report {stage} {
  global build_dir
  set reports $build_dir/reports

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_design_area > $reports/${stage}_area.rpt

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set summary [open $reports/${stage}_summary.txt w]
  foreach corner {ss ff} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set line [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" \
      $stage [string toupper $corner] [expr {min(0.0, $setup)}] $tns $hold]
    puts $line
    puts $summary $line
  }
  set line [format "%s: %d cells, %.1f%% SLVT, %d slew, %d capacitance, %d fanout violations" \
    $stage $cells [expr {100.0 * $slvt / $cells}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts $line
  puts $summary $line
  close $summary
}
