source [file join [file dirname [info script]] common.tcl]

# Each corner is written in a session of its own. With several loaded, every
# view would take the slow corner's clock-to-output and hide hold misses
# at the top.
set corner $::env(CORNER)
set ::clock_tree_built 1
set view_dir $build_dir/views
file mkdir $view_dir

read_physical
read_libraries [list $corner]
read_db $build_dir/6_final.odb

# CONSTRAINTS
# The views are written from the constraints without set_driving_cell, also
# where a sourced file sets it. The timing model would count the clock
# port's driver into every arc, and the top drives the pins itself.
proc sdc_text {path} {
  set source [open $path r]
  set text [read $source]
  close $source
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included] && [file pathtype $included] eq "relative"} {
      lappend kept [sdc_text $included]
      continue
    }
    lappend kept $line
  }
  return [join $kept "\n"]
}

set view_sdc $view_dir/${level}_views.sdc
set target [open $view_sdc w]
puts $target [sdc_text $::env(SDC)]
close $target
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
report_clock_latency > $view_dir/${level}_${corner}_latency.rpt
