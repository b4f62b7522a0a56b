source [file join [file dirname [info script]] common.tcl]

# One corner a session. With several corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses in the chip.
set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/reports
set ::clock_tree_built 1
file mkdir $work_dir

read_physical
read_libraries [list $corner]
read_db $build_dir/6_final.odb

# CONSTRAINTS
# The functional mode without set_driving_cell, also where a sourced file
# sets it. The timing model would count the port's driver into every arc,
# and the chip drives the pins itself.
proc constraints_text {path} {
  set source [open $path r]
  set text [read $source]
  close $source
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included] && [file pathtype $included] eq "relative"} {
      lappend kept [constraints_text $included]
      continue
    }
    lappend kept $line
  }
  return [join $kept "\n"]
}

set view_sdc $work_dir/mee_liberty_$corner.sdc
set target [open $view_sdc w]
puts $target [constraints_text $::env(MODE_SDC)]
close $target

# The parasitics are read first, as sign-off reads them, so that each port
# budget takes its reference register from the extracted clock tree
read_spef $build_dir/6_final.spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name mee_$corner -cell_name mee $out_dir/mee_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mee.lef
}
report_clock_latency > $work_dir/mee_${corner}_latency.rpt
puts [format "handoff: %s view written at setup slack %.1f ps, hold slack %.1f ps" [string toupper $corner] \
  [worst_slack -max] [worst_slack -min]]
