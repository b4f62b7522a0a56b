source [file join [file dirname [info script]] .. flow common.tcl]

# One mode and one corner a session, as sign-off times them
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set slice_dir $::env(SLICE_BUILD_DIR)

# NETLISTS
# Cells and SRAMs by their Liberty, each slice by its own routed netlist
# in place of its timing view
foreach file [liberty_files $corner] {
  if {![string match */mee_slice_* $file]} {
    read_liberty $file
  }
}
read_verilog $slice_dir/6_final.v
read_verilog $build_dir/6_final.v
link_design $level

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $build_dir/6_final.spef
set slices [get_cells -filter "ref_name == mee_slice"]
if {[llength $slices] == 0} {
  error "no slice instances in $level"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_dir/6_final.spef
}

set reports $build_dir/reports
set name flat_${mode}_$corner

# CLOCK BALANCE
# Latest arrival at the registers of the top and of each slice, through the
# slice's own tree, which the top's tree is balanced against
set slice_names [lmap slice $slices {get_full_name $slice}]
set clock_file [open $reports/${name}_clocks.rpt w]
foreach clock [all_clocks] {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set group [lindex [split [get_full_name $pin] /] 0]
    if {$group ni $slice_names} {
      set group $level
    }
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
  }
  dict for {group times} $arrivals {
    set times [lsort -real $times]
    set line [format "%s at %s: %d registers, %.1f to %.1f ps (mean %.1f)" [get_name $clock] $group \
      [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts $line
    puts $clock_file $line
  }
}
close $clock_file

# SLACK
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${name}_hold.rpt
report_check_types -violators > $reports/${name}_violators.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "%s, %d slices, mode %s, corner %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
  $level [llength $slices] $mode [string toupper $corner] $setup [total_negative_slack -max] \
  $hold [total_negative_slack -min]]
if {$setup < 0 || $hold < 0} {
  puts "FAIL: flat timing of $summary"
  exit 1
}
puts "PASS: flat timing of $summary"
