source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set stage 3_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}

read_physical
read_libraries $corner
read_db $build_dir/$stage.odb

# CONSTRAINTS
# The views are written without set_driving_cell: the timing model would
# count the clock port's driver into every arc, and the top drives the
# slice's pins itself.
set source [open $::env(SDC) r]
set sdc_text [read $source]
close $source
set view_sdc $build_dir/${level}_views.sdc
set target [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
read_sdc $view_sdc
apply_wire_rc

if {[string match 5_* $stage] || [string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
