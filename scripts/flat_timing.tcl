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
if {[info exists ::env(REPORT_DIR)]} {
  set reports $::env(REPORT_DIR)
  file mkdir $reports
}
set name flat_${mode}_$corner

# CLOCK BALANCE
# Latest arrival at the registers of the top and of each slice, through the
# slice's own tree, which the top's tree is balanced against. The late and early
# means are also the reference of the slice port budgets below.
set slice_names [lmap slice $slices {get_full_name $slice}]
set clock_file [open $reports/${name}_clocks.rpt w]
set mean_arrival [dict create]
foreach clock [all_clocks] {
  set arrivals [dict create]
  set early_arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set group [lindex [split [get_full_name $pin] /] 0]
    if {$group ni $slice_names} {
      set group $level
    }
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
    dict lappend early_arrivals $group [get_property $pin arrival_min_rise]
  }
  dict for {group times} $arrivals {
    set early [dict get $early_arrivals $group]
    dict set mean_arrival [get_name $clock] $group max [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set mean_arrival [get_name $clock] $group min [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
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

# PATHS BY BOUNDARY
# The worst setup and hold path of each kind of crossing. A path that leaves a slice and comes
# back into it is kept apart from the paths inside one level.
set slice_cells [get_cells -quiet [lmap slice $slices {string cat [get_full_name $slice] /*}]]
set top_cells [get_cells -filter "ref_name != mee_slice"]
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins [get_full_name $slice]/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}

proc instance_level {name} {
  global slice_names
  set head [lindex [split $name /] 0]
  return [expr {$head in $slice_names ? $head : "top"}]
}

# Levels that a path passes, in order, with repeats merged
proc path_levels {path_end} {
  set levels {}
  foreach point [get_property $path_end points] {
    set level [instance_level [get_full_name [get_property $point pin]]]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  return $levels
}

set kinds [dict create \
  "top to slice" [list -from [concat $top_cells [all_inputs]] -through $slice_inputs] \
  "slice to top" [list -from $slice_cells -through $slice_outputs -to [concat $top_cells [all_outputs]]] \
  "slice to top to slice" [list -from $slice_cells -through $slice_outputs -to $slice_cells] \
  "inside one slice" [list -from $slice_cells -to $slice_cells] \
  "inside the top" [list -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]]
set boundary_file [open $reports/${name}_boundary.rpt w]
foreach side {max min} label {setup hold} {
  dict for {kind options} $kinds {
    set found ""
    set ends [find_timing_paths -path_delay $side -group_path_count 50 -sort_by_slack {*}$options]
    foreach path_end $ends {
      set levels [path_levels $path_end]
      set crossings [expr {[llength $levels] - 1}]
      set inside [string match "inside*" $kind]
      if {($inside && $crossings == 0) || (!$inside && $crossings > 0)} {
        set found $path_end
        break
      }
    }
    if {$found eq ""} {
      set line "$label, $kind: none among the worst 50 of each group"
    } else {
      set line [format "%s, %s: %.1f ps, %s to %s (%s)" $label $kind [get_property $found slack] \
        [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]] \
        [join [path_levels $found] " > "]]
    }
    puts "boundary: $line"
    puts $boundary_file $line
  }
}
close $boundary_file

# SLICE PORT BUDGETS
# The top's share of the period at every slice port, held against the slice's budgets. Shares
# count from the mean clock arrival at the slice's registers, late for setup and early for hold,
# as the slice's own timing takes its reference register. An input's share ends at its first cell
# inside the slice and an output's begins at its last one, so the short wire inside the slice is
# counted on the top's side although the slice's own timing carries it too.
set budget_file signoff/mee_slice.toml
if {[info exists ::env(SLICE_BUDGETS)]} {
  set budget_file $::env(SLICE_BUDGETS)
}

# Reads every [[timing.port]] table and skips the other tables. A line in a port table that is
# not read here stops the run, so that no budget is dropped unseen.
proc read_port_budgets {file} {
  set entries {}
  set inside 0
  set number 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {[string index $line 0] eq "\["} {
      if {$inside} {
        lappend entries $entry
      }
      set inside [expr {$line eq "\[\[timing.port\]\]"}]
      set entry [dict create]
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^(name|driver|against)\s*=\s*"([^"]*)"$} $line -> key value]} {
    } elseif {[regexp {^modes\s*=\s*\[(.*)\]$} $line -> words]} {
      set key modes
      set value [lmap {quoted word} [regexp -all -inline {"([^"]*)"} $words] {set word}]
    } elseif {[regexp {^(input_ns|output_ns)\s*=\s*\[\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]$} $line \
        -> key low high]} {
      set value [list [expr {$low * 1000.0}] [expr {$high * 1000.0}]]
    } elseif {[regexp {^(load_ff)\s*=\s*([0-9.]+)$} $line -> key value]} {
    } elseif {[regexp {^(optional|both_edges)\s*=\s*(true|false)$} $line -> key value]} {
    } else {
      close $handle
      error "$file line $number: no port budget reading for '$line'"
    }
    dict set entry $key $value
  }
  close $handle
  if {$inside} {
    lappend entries $entry
  }

  foreach entry $entries {
    if {![dict exists $entry name]} {
      error "$file: a port budget without a name"
    }
    if {[dict exists $entry against] && [dict get $entry against] ne "mean"} {
      error "$file: budgets of [dict get $entry name] count from pins, which this report does not measure"
    }
    if {[dict exists $entry both_edges] && [dict get $entry both_edges]} {
      error "$file: budgets of [dict get $entry name] take both edges, which this report does not measure"
    }
  }
  if {[llength $entries] == 0} {
    error "$file: no port budgets"
  }
  return $entries
}

# For each direction the first entry that names the port in this mode binds
proc port_budget {entries port direction mode} {
  set key [dict get {input input_ns output output_ns} $direction]
  foreach entry $entries {
    if {![string match [dict get $entry name] $port]} {
      continue
    }
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    if {[dict exists $entry $key]} {
      return [list [dict get $entry name] {*}[dict get $entry $key]]
    }
  }
  return {}
}

# Cells beside a slice pin on its flat net, inside the slice: the loads of an input or the driver
# of an output. The netlist query sees only one level of the hierarchy and the slice's netlist
# renames some port nets by assignment, so the flat net is read from its report.
proc edge_pins {pin slice direction} {
  with_output_to_variable text {
    report_net -connections [get_nets -of_objects $pin]
  }
  set section [expr {$direction eq "input" ? "Load pins" : "Driver pins"}]
  set names {}
  set inside 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      set inside 0
    } elseif {[string trim $line] eq $section} {
      set inside 1
    } elseif {$inside} {
      set name [lindex [string trim $line] 0]
      if {[string match $slice/* $name]} {
        lappend names $name
      }
    }
  }
  if {[llength $names] == 0} {
    error "no cell inside $slice on its pin [get_property $pin name]"
  }
  return [get_pins $names]
}

# Worst of the rise and fall values of a property at the given pins; empty where no path
# reaches them
proc worst_time {pins property pick} {
  set times {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin ${property}_$edge]
      if {[string is double -strict $time] && abs($time) < 1e9} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$times]
}

# Share at one port before the clock uncertainty, which the group takes off once, from its worst
# path's report. An input's share is its arrival at the cells inside the slice. An output's is the
# time between the slice's register edge and the required time at the slice's driver of the port,
# as the slice's own output delay would set it.
proc port_share {edge_pins direction side period late early} {
  if {$direction eq "input" && $side eq "max"} {
    set time [worst_time $edge_pins arrival_max max]
    set reference $late
  } elseif {$direction eq "input"} {
    set time [worst_time $edge_pins arrival_min min]
    set reference $early
  } elseif {$side eq "max"} {
    set time [worst_time $edge_pins required_max min]
  } else {
    set time [worst_time $edge_pins required_min max]
  }
  if {$time eq ""} {
    return ""
  }
  if {$direction eq "input"} {
    return [expr {$time - $reference}]
  } elseif {$side eq "max"} {
    return [expr {$period + $early - $time}]
  } else {
    return [expr {$late - $time}]
  }
}

proc path_uncertainty {report} {
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $report -> value]} {
    error "no clock uncertainty in the report of a slice port path"
  }
  return [expr {abs($value)}]
}

with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  error "port budgets are converted to ps, but the time unit is not ps"
}
set budgets [read_port_budgets $budget_file]

# Each group of ports keeps its budget, its ports, and its shares as {share slice port} by side
set groups [dict create]
set group_ports [dict create]
set untimed_ports [dict create]
set shares [dict create]
foreach slice_name $slice_names {
  set slice_clocks {}
  dict for {clock clock_groups} $mean_arrival {
    if {[dict exists $clock_groups $slice_name]} {
      lappend slice_clocks $clock
    }
  }
  if {[llength $slice_clocks] != 1} {
    error "$slice_name has registers on [llength $slice_clocks] clocks, where its budgets assume one"
  }
  set slice_clock [lindex $slice_clocks 0]
  set period [get_property [get_clocks $slice_clock] period]
  set late [dict get $mean_arrival $slice_clock $slice_name max]
  set early [dict get $mean_arrival $slice_clock $slice_name min]

  foreach pin [get_pins $slice_name/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "$slice_name/$port is neither an input nor an output"
    }
    set budget [port_budget $budgets $port $direction $mode]
    if {$budget eq ""} {
      error "no $direction budget for $port in mode $mode in $budget_file"
    }
    set group "[lindex $budget 0] $direction"
    dict set groups $group [lrange $budget 1 2]
    dict lappend group_ports $group $slice_name/$port

    # The clock port has no budget, and unused outputs and tied inputs have no path
    set edge_pins [edge_pins $pin $slice_name $direction]
    if {[llength [get_property [lindex $edge_pins 0] clocks]] > 0} {
      dict lappend untimed_ports $group $slice_name/$port
      continue
    }
    set timed 0
    foreach side {max min} {
      set share [port_share $edge_pins $direction $side $period $late $early]
      if {$share ne ""} {
        dict lappend shares "$group $side" [list $share $slice_name $port]
        set timed 1
      }
    }
    if {!$timed} {
      dict lappend untimed_ports $group $slice_name/$port
    }
  }
}

# One table a group: the latest share for setup and the earliest for hold, each slice's own
# and the worst over the four with its path
set port_file [open $reports/${name}_ports.rpt w]
set budget_misses {}
set corrections [dict create]
dict for {group budget} $groups {
  lassign $budget low high
  set untimed [expr {[dict exists $untimed_ports $group] ? [dict get $untimed_ports $group] : {}}]
  puts $port_file [format "%s, mode %s, corner %s: budget %.1f to %.1f ps, %d ports, %d without a path" \
    $group $mode [string toupper $corner] $low $high [llength [dict get $group_ports $group]] [llength $untimed]]
  if {[llength $untimed] > 0} {
    puts $port_file "  without a path: [lsort -dictionary $untimed]"
  }
  if {![dict exists $shares "$group max"] || ![dict exists $shares "$group min"]} {
    error "$group has no port timed on both sides"
  }

  set ranked [dict create]
  set worst [dict create]
  dict set corrections $group [dict create max 0.0 min 0.0]
  set path_text ""
  foreach side {max min} {
    set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
    dict set ranked $side [lsort -real -index 0 $order [dict get $shares "$group $side"]]
    lassign [lindex [dict get $ranked $side] 0] share slice_name port
    set pin [get_pins $slice_name/$port]
    set path_end [lindex [find_timing_paths -through $pin -path_delay $side] 0]
    if {$path_end eq ""} {
      error "no $side path through $slice_name/$port"
    }
    with_output_to_variable text {
      report_checks -through $pin -path_delay $side -format full_clock_expanded
    }
    append path_text "Worst $side share at $slice_name/$port\n$text\n"
    if {[lindex $group end] eq "output"} {
      set uncertainty [path_uncertainty $text]
      dict set corrections $group $side [expr {$side eq "max" ? -$uncertainty : $uncertainty}]
    }
    dict set worst $side [list [expr {$share + [dict get $corrections $group $side]}] $slice_name $port \
      [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }

  puts $port_file [format "  %-10s %12s  %-20s %12s  %-20s" slice "setup share" port "hold share" port]
  foreach slice_name $slice_names {
    set line [format "  %-10s" $slice_name]
    foreach side {max min} {
      set entry [lsearch -inline -index 1 -exact [dict get $ranked $side] $slice_name]
      if {$entry eq ""} {
        append line [format " %12s  %-20s" - -]
      } else {
        append line [format " %9.1f ps  %-20s" [expr {[lindex $entry 0] + [dict get $corrections $group $side]}] \
          [lindex $entry 2]]
      }
    }
    puts $port_file $line
  }

  foreach side {max min} label {setup hold} bound [list $high $low] {
    lassign [dict get $worst $side] share slice_name port slack startpoint endpoint
    set line [format "%s %s share %.1f ps (%.1f%% of the period) at %s/%s, budget %.1f ps; worst path through it %s to %s, flat slack %.1f ps" \
      $group $label $share [expr {100.0 * $share / $period}] $slice_name $port $bound $startpoint $endpoint $slack]
    puts $port_file "  $line"
    puts "ports: $line"
    if {($side eq "max" && $share > $high) || ($side eq "min" && $share < $low)} {
      lappend budget_misses "$group $label"
    }
  }
  puts $port_file ""
  puts $port_file $path_text
}

# Each port's worst share over the slices, for budgets of single ports
puts $port_file [format "%-24s %-16s %12s %12s" port group "setup share" "hold share"]
set port_worst [dict create]
dict for {key entries} $shares {
  set side [lindex $key end]
  set group [lrange $key 0 end-1]
  foreach entry $entries {
    lassign $entry share slice_name port
    set row [list $port $group]
    if {![dict exists $port_worst $row $side]} {
      dict set port_worst $row $side $share
    } elseif {$side eq "max"} {
      dict set port_worst $row $side [expr {max($share, [dict get $port_worst $row $side])}]
    } else {
      dict set port_worst $row $side [expr {min($share, [dict get $port_worst $row $side])}]
    }
  }
}
foreach row [lsort -dictionary -index 0 [dict keys $port_worst]] {
  lassign $row port group
  set line [format "%-24s %-16s" $port $group]
  foreach side {max min} {
    if {[dict exists $port_worst $row $side]} {
      append line [format " %9.1f ps" [expr {[dict get $port_worst $row $side] + [dict get $corrections $group $side]}]]
    } else {
      append line [format " %12s" -]
    }
  }
  puts $port_file $line
}
close $port_file

set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "%s, %d slices, mode %s, corner %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
  $level [llength $slices] $mode [string toupper $corner] $setup [total_negative_slack -max] \
  $hold [total_negative_slack -min]]
set status 0
if {$setup < 0 || $hold < 0} {
  puts "FAIL: flat timing of $summary"
  set status 1
} else {
  puts "PASS: flat timing of $summary"
}
set budget_summary [format "%d port groups of %s in mode %s, corner %s" [dict size $groups] $budget_file \
  $mode [string toupper $corner]]
if {[llength $budget_misses] > 0} {
  puts "FAIL: slice port budgets, top over the budget in [join $budget_misses {, }] of $budget_summary"
  set status 1
} else {
  puts "PASS: slice port budgets, top within $budget_summary"
}
exit $status
