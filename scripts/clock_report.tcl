source [file join [file dirname [info script]] .. flow common.tcl]

# One mode and one corner a session, as sign-off times them
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set slew_limit $::env(CLOCK_SLEW_LIMIT)

read_physical
read_libraries [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# CLOCK NETWORK
# Every pin from each clock port down to the clock pins of registers,
# macros and blocks: buffer, inverter, gate and mux pins on the way
proc clock_network {pin} {
  set found [list $pin]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lappend found $load
    if {![sta::is_clock $load]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend found {*}[clock_network $output]
      }
    }
  }
  return $found
}

set failures 0
set report [open $build_dir/reports/clock_${mode}_$corner.rpt w]
foreach channel [list stdout $report] {
  puts $channel "clock report of $level, mode $mode, corner [string toupper $corner], slew limit $slew_limit ps"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set pins [lsort -unique [clock_network $source]]

  # INSERTION DELAY AND SKEW
  # Latest arrival of the rising edge at each register. SRAMs and slices are
  # listed apart by their master: a slice's own tree comes on top of its
  # pin, which only flat timing sees.
  set arrivals {}
  set block_arrivals [dict create]
  foreach pin $pins {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock]} {
      dict lappend block_arrivals [$master getName] [get_property $pin arrival_max_rise]
    } else {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "$name reaches no register"
    incr failures
    continue
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # SLEW
  set worst_slew 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [format "  %.1f ps at %s" $slew [get_full_name $pin]]
    }
  }

  foreach channel [list stdout $report] {
    puts $channel [format "%s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    dict for {master times} $block_arrivals {
      set times [lsort -real $times]
      puts $channel [format "%s: %d %s clock pins, arrival %.1f to %.1f ps" \
        $name [llength $times] $master [lindex $times 0] [lindex $times end]]
    }
    puts $channel [format "%s: %d clock network pins, worst slew %.1f ps at %s, %d over the limit" \
      $name [llength $pins] $worst_slew $worst_pin [llength $over]]
    foreach line [lrange $over 0 19] {
      puts $channel $line
    }
  }
  incr failures [llength $over]
}

close $report
report_clock_skew -setup >> $build_dir/reports/clock_${mode}_$corner.rpt
report_clock_skew -hold >> $build_dir/reports/clock_${mode}_$corner.rpt

if {$failures > 0} {
  puts "FAIL: clock report of $level ($mode, [string toupper $corner]): $failures clock pins over $slew_limit ps or clocks without registers"
  exit 1
}
puts "PASS: clock report of $level ($mode, [string toupper $corner])"
