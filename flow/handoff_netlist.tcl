source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/reports
set mode $::env(MODE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# NETLIST
# Cells and SRAMs by their Liberty. The slices come from the netlist itself,
# so their timing view is left out.
foreach file [liberty_files ss] {
  if {![string match */mee_slice_* $file]} {
    read_liberty $file
  }
}
read_verilog $out_dir/mee.v
link_design mee

set slices [get_cells -filter "ref_name == mee_slice" *]
set slice_names [lsort [lmap slice $slices {get_full_name $slice}]]
if {$slice_names ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  fail "slice instances are {$slice_names}, not u_slice0 to u_slice3"
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
puts "netlist: [llength [get_ports *]] ports, [llength $slices] slices, $leaf_cells leaf cells"

set port_file [open $work_dir/netlist_ports.txt w]
foreach port [get_ports *] {
  puts $port_file "[get_full_name $port] [get_property $port direction]"
}
close $port_file

# PARASITICS
# A driver without parasitics is only allowed where its net has no load,
# such as the unused carry output of a full adder
read_spef $out_dir/mee.spef
foreach slice $slice_names {
  read_spef -path $slice $out_dir/mee_slice.spef
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Found *" $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $line]
  }
  if {[llength $pin] == 0} {
    fail "unannotated driver $line is neither a pin nor a port"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set ends 1
  if {[llength $net] > 0} {
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$ends == 1} {
    incr unloaded
  } else {
    lappend missing $line
  }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no count in the annotation report"
  set unannotated -1
}
if {[llength $missing] > 0} {
  fail "[llength $missing] connected drivers have no parasitics, first [lindex $missing 0]"
}
puts "parasitics: $unannotated drivers unannotated, $unloaded of them without a load"

# CONSTRAINTS
read_sdc $out_dir/mee_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {core_clk key_clk}} {
  fail "clocks of mode $mode are {$clocks}"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "timing: mode %s at SS on the whole hierarchy, setup slack %.1f ps, hold slack %.1f ps" \
  $mode $setup $hold]

if {$failures > 0} {
  puts "FAIL: $failures problems in the netlist, parasitics or $mode constraints"
  exit 1
}
puts "PASS: netlist, parasitics and $mode constraints read back"
