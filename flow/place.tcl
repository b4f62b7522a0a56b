source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_stitch ss
set block [ord::get_db_block]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# PORT BUFFERS
# Sign-off wants a cell between every switching port and the logic; repair left the valid
# inputs (rq_valid, xf_valid, rk_valid, bq_valid) driving logic straight from the pin.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REGISTERS KEPT BESIDE THE ECO REGION
# The change gives the tensor table's entry registers new D logic, which stands in the ECO region
# at the table's read data. A register whose D the change alters and that this placement puts
# farther than bypass_keep_distance from the region's middle (entry_open, entry_version_max and
# entry[1], which the request unit and the slices pull east) is moved to free room beside the
# region's east edge and fixed there, and the placement is run again around it. Its own Q paths
# into the request unit are then buffered and closed in the base, and the change's run from the
# region to it stays short (the metal-only change missed by 32.1 ps on a 135 um run).
if {$level eq "mee"} {
  source $build_dir/bank_plan.tcl
  proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set region_box {}
  foreach inst [$block getInsts] {
    if {[string match spare_bypass_region_* [$inst getName]]} {
      set box [$inst getBBox]
      if {[llength $region_box] == 0} {
        set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $region_box x0 y0 x1 y1
        set region_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  if {[llength $region_box] == 0} {
    error "place: no ECO region part to keep the changed registers beside"
  }
  lassign $region_box rx0 ry0 rx1 ry1
  set region_middle [list [expr {($rx0 + $rx1) / 2}] [expr {($ry0 + $ry1) / 2}]]
  set kept {}
  foreach rewire $eco_rewires {
    set sink [lindex $rewire 0]
    set register [find_inst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
    lassign [center_of $register] sx sy
    set distance [expr {hypot($sx - [lindex $region_middle 0], $sy - [lindex $region_middle 1])}]
    if {$distance > [dbu $bypass_keep_distance] && [lsearch -exact $kept $register] < 0} {
      lappend kept $register
      dict set kept_from [$register getName] [list [um $sx] [um $sy] [um $distance]]
    }
  }
  spare_room_init
  set report [open $build_dir/reports/bypass_kept.txt w]
  puts $report "# Registers that the change's D logic feeds, moved beside the ECO region after global placement"
  puts $report "# register x_before y_before distance_before x y distance (um, from the region's middle)"
  set index 0
  foreach register $kept {
    set master [$register getMaster]
    set want_x [expr {$rx1 + [dbu 1.0] + [$master getWidth] / 2}]
    set want_y [expr {[lindex $region_middle 1] + ($index - ([llength $kept] - 1) / 2.0) * [$master getHeight]}]
    set place [spare_find $want_x [expr {round($want_y)}] [$master getWidth]]
    if {$place eq ""} {
      error "place: no room beside the ECO region for [$register getName]"
    }
    lassign $place px py orient
    $register setOrient $orient
    $register setLocation $px $py
    $register setPlacementStatus FIRM
    spare_room_take $px $py [expr {$px + [$master getWidth]}] [expr {$py + [$master getHeight]}]
    lassign [center_of $register] cx cy
    puts $report [format "%s %.2f %.2f %.1f %.2f %.2f %.1f" [$register getName] {*}[dict get $kept_from [$register getName]] \
      [um $cx] [um $cy] [um [expr {hypot($cx - [lindex $region_middle 0], $cy - [lindex $region_middle 1])}]]]
    incr index
  }
  close $report
  puts "place: [llength $kept] changed registers kept beside the ECO region"
  if {[llength $kept] > 0} {
    global_placement -incremental -timing_driven -routability_driven -density $place_density
  }
}

# SPARE FLOPS
# Each general cluster's scan flop stands beside a register, D on the cluster's tie cell, takes
# that register's clock net and joins the scan chain right behind it. Flops at the clusters' own
# sites, fixed before the first placement or after this one, each left the top's tree with trunk
# wires over 130 um and slews up to 99 ps at SS; beside a register the tree gives a flop a leaf
# that it already has. The register is the nearest one on a free-running leaf within the
# cluster's reach (spare_distance), so that the flop serves a change in any domain without its
# clock pin leaving that leaf; only where no such register stands within reach does the flop
# take the nearest register, gated or not, and the report names the nearest free-running spare
# flop for that cluster.
spare_room_init

# The stitch stage's order, into which the spare flops go; the result is the layout's chains.
# The last flop of a chain is passed over, since port buffering replaced its output buffer.
# Registers at the ports are passed over too: a spare flop beside one pushed it off its place
# and cost a slice output 21 ps of its budget.
set chains [read_chains $build_dir/reports/scan_chains_stitch.txt]
set tails [chain_tails $chains]
proc reaches_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [llength [[$other getNet] getBTerms]] > 0} {
          return 1
        }
      }
    }
  }
  return 0
}
set registers {}
set free_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]
      && ![dict exists $tails [$inst getName]] && [clock_source [$inst findITerm CLK]] eq "core_clk"
      && ![reaches_port [[$inst findITerm QN] getNet]] && ![reaches_port [[$inst findITerm D] getNet]]} {
    lappend registers $inst
    if {[clock_gate_of [$inst findITerm CLK]] eq ""} {
      lappend free_registers $inst
    }
  }
}
proc nearest_register {candidates x y} {
  set nearest ""
  set nearest_distance 0
  foreach register $candidates {
    set box [$register getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}
set cluster_points [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] || [string match spare_p* [$inst getName]]} {
    regsub {^spare_(.*)_(tie|[0-9]+)$} [$inst getName] {\1} site
    set box [$inst getBBox]
    dict lappend cluster_points $site [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_master [lsearch -inline -glob $spare_cluster SDFH*]
set cluster_flops {}
dict for {site points} $cluster_points {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  lassign [nearest_register $free_registers $x $y] register distance
  if {$register eq "" || $distance > [dbu $spare_distance]} {
    lassign [nearest_register $registers $x $y] register distance
  }
  set register_box [$register getBBox]
  set flop [spare_create "spare_${site}_[llength $points]" $flop_master \
    [expr {([$register_box xMin] + [$register_box xMax]) / 2}] [expr {([$register_box yMin] + [$register_box yMax]) / 2}]]
  $flop setDoNotTouch 0
  set tie_net [[[$block findInst "spare_${site}_tie"] findITerm L] getNet]
  $tie_net setDoNotTouch 0
  [$flop findITerm D] connect $tie_net
  $tie_net setDoNotTouch 1
  [$flop findITerm CLK] connect [[$register findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$register findITerm SE] getNet]
  chain_insert chains $flop $register
  lappend cluster_flops [list $site $x $y $flop $register [um $distance]]
}
puts "place: [dict size $cluster_points] cluster flops on the chains"

# BYPASS BANK
# The bank's compare part stands where the change's compares will, at the placed middle of the
# registers and gates that each compare reads, from the change's cones in bank_plan.tcl. Tap
# buffers stand beside each group of tapped registers, wire buffers on the way to the ECO
# region, and the flops beside the compares that feed them. All are fixed before legalization.
if {$level eq "mee"} {
  spare_room_init
  set clock_net [[$block findBTerm core_clk] getNet]

  proc function_of {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
  }

  # Each compare at the middle of what drives it: base drivers where placed, compares already
  # placed for the change's own nets
  set compares [compare_cells $eco_cells $eco_flops]
  set target [dict create]
  set register_groups [dict create]
  foreach cell $eco_cells {
    lassign $cell name master output_pin output connections
    if {![dict exists $compares $name]} {
      continue
    }
    set points {}
    foreach {pin reference} $connections {
      set kind [lindex [split $reference :] 0]
      set ref [string range $reference [expr {[string length $kind] + 1}] end]
      set driver ""
      if {$kind eq "pin"} {
        set driver [find_inst [string range $ref 0 [expr {[string last / $ref] - 1}]]]
        regsub {\[[0-9]+\].*$} [string range $ref 0 [expr {[string last / $ref] - 1}]] {} group
        dict lappend register_groups $group $driver
      } elseif {$kind eq "net"} {
        foreach iterm [[find_net $ref] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
      } elseif {$kind eq "new" && [dict exists $target $reference]} {
        lappend points [lrange [dict get $target $reference] 0 1]
      }
      if {$driver ne ""} {
        lappend points [center_of $driver]
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set target $output [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] \
        [function_of $master] $name]
    }
  }

  # Spares of each function go round that function's compare places
  set places [dict create]
  dict for {net place} $target {
    dict lappend places [lindex $place 2] $place
  }
  set all_x 0
  set all_y 0
  dict for {net place} $target {
    incr all_x [lindex $place 0]
    incr all_y [lindex $place 1]
  }
  set middle [list [expr {$all_x / [dict size $target]}] [expr {$all_y / [dict size $target]}]]
  set items {}
  set turn [dict create]
  foreach {master count} $bank_compare {
    set function [function_of $master]
    for {set index 0} {$index < $count} {incr index} {
      if {[dict exists $places $function]} {
        set list [dict get $places $function]
        set next [expr {[dict exists $turn $function] ? [dict get $turn $function] : 0}]
        dict set turn $function [expr {$next + 1}]
        set place [lindex $list [expr {$next % [llength $list]}]]
        lappend items [list $master [lindex $place 0] [lindex $place 1]]
      } else {
        lappend items [list $master {*}$middle]
      }
    }
  }
  set items [lsort -integer -index 1 [lsort -integer -index 2 $items]]
  set compare_spares [spare_place bypass_compare $items $bank_tie_fanout $clock_net]

  # Tap buffers, in turn over the groups of tapped registers, largest first
  set groups {}
  dict for {group tapped} $register_groups {
    set tapped [lsort -unique $tapped]
    set x 0
    set y 0
    foreach register $tapped {
      lassign [center_of $register] rx ry
      incr x $rx
      incr y $ry
    }
    lappend groups [list [llength $tapped] [expr {$x / [llength $tapped]}] [expr {$y / [llength $tapped]}] $group]
  }
  set groups [lsort -integer -decreasing -index 0 $groups]
  set items {}
  set index 0
  foreach {master count} $bank_tap {
    for {set copy 0} {$copy < $count} {incr copy} {
      set group [lindex $groups [expr {$index % [llength $groups]}]]
      lappend items [list $master [lindex $group 1] [lindex $group 2]]
      incr index
    }
  }
  set items [lsort -integer -index 1 $items]
  set tap_spares [spare_place bypass_tap $items 4 $clock_net]

  # Gate taps: a buffer beside each weak logic gate of the base (drive x1 or below) whose net the
  # change's region part reads from farther than bank_gate_tap_span, so that the metal-only change
  # can hand those loads to a buffer and leave the gate its own loads' edge. A NOR2x1 of the
  # table's write data, loaded by the bypass's AO332 23 um away, gave 166 ps of slew on the
  # change's worst path, and no other spare buffer stood within reach of it.
  set region_middle_x 0
  set region_middle_y 0
  set region_count 0
  foreach inst [$block getInsts] {
    if {[string match spare_bypass_region_* [$inst getName]]} {
      lassign [center_of $inst] rx ry
      incr region_middle_x $rx
      incr region_middle_y $ry
      incr region_count
    }
  }
  set region_middle [list [expr {$region_middle_x / $region_count}] [expr {$region_middle_y / $region_count}]]
  set gate_drivers [dict create]
  foreach cell $eco_cells {
    lassign $cell name master output_pin output connections
    if {[dict exists $compares $name]} {
      continue
    }
    foreach {pin reference} $connections {
      if {![string match net:* $reference]} {
        continue
      }
      set net [find_net [string range $reference 4 end]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if {[[$driver getMaster] isBlock] || [is_spare $driver] || [regexp {^(BUF|SDF|DFF|ICG|TIE)} $driver_master]
            || ![regexp {x(1|p[0-9]+)_ASAP7} $driver_master]} {
          continue
        }
        lassign [center_of $driver] dx dy
        if {abs($dx - [lindex $region_middle 0]) + abs($dy - [lindex $region_middle 1]) >= [dbu $bank_gate_tap_span]} {
          dict set gate_drivers [$driver getName] [list $dx $dy]
        }
      }
    }
  }
  set items {}
  dict for {name point} $gate_drivers {
    lappend items [list $bank_gate_tap_master {*}$point]
  }
  set items [lsort -integer -index 1 [lsort -integer -index 2 $items]]
  set gate_tap_spares [spare_place bypass_gatetap $items 4 $clock_net]

  # Wire buffers in pairs on the long runs of the change: from the compares' middle to the ECO
  # region, and from the region to each changed register that stands over 40 um from it. Each
  # run takes pairs in turn, spread evenly along it.
  set region_x 0
  set region_y 0
  set region_count 0
  foreach inst [$block getInsts] {
    if {[string match spare_bypass_region_* [$inst getName]]} {
      lassign [center_of $inst] rx ry
      incr region_x $rx
      incr region_y $ry
      incr region_count
    }
  }
  set region_x [expr {$region_x / $region_count}]
  set region_y [expr {$region_y / $region_count}]
  set runs [list [list {*}$middle $region_x $region_y]]
  set far_sinks [dict create]
  foreach rewire $eco_rewires {
    set sink [lindex $rewire 0]
    set register [find_inst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
    lassign [center_of $register] sx sy
    if {hypot($sx - $region_x, $sy - $region_y) > [dbu 40.0] && ![dict exists $far_sinks [$register getName]]} {
      dict set far_sinks [$register getName] 1
      lappend runs [list $region_x $region_y $sx $sy]
    }
  }
  set masters {}
  foreach {master count} $bank_wire {
    lappend masters {*}[lrepeat $count $master]
  }
  set pairs [expr {([llength $masters] + 1) / 2}]
  set run_pairs [lrepeat [llength $runs] 0]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set run [expr {$pair % [llength $runs]}]
    lset run_pairs $run [expr {[lindex $run_pairs $run] + 1}]
  }
  set items {}
  set index 0
  foreach run $runs count $run_pairs {
    lassign $run x0 y0 x1 y1
    for {set pair 0} {$pair < $count} {incr pair} {
      set share [expr {($pair + 0.5) / $count}]
      foreach copy {0 1} {
        if {$index < [llength $masters]} {
          lappend items [list [lindex $masters $index] [expr {round($x0 + $share * ($x1 - $x0))}] \
            [expr {round($y0 + $share * ($y1 - $y0))}]]
          incr index
        }
      }
    }
  }
  set wire_spares [spare_place bypass_wire $items 2 $clock_net]

  # Flops beside the compares that feed the change's registers, the last one at their middle
  set masters {}
  foreach {master count} $bank_flops {
    lappend masters {*}[lrepeat $count $master]
  }
  set items {}
  foreach master $masters flop $eco_flops {
    set point $middle
    if {$flop ne ""} {
      foreach {pin reference} [lindex $flop 4] {
        if {$pin eq "D" && [dict exists $target $reference]} {
          set point [lrange [dict get $target $reference] 0 1]
        }
      }
    }
    lappend items [list $master {*}$point]
  }
  set flop_spares [spare_place bypass_flop $items 1 $clock_net]
  foreach flop $flop_spares {
    lassign [center_of $flop] fx fy
    set nearest [lindex [nearest_register $registers $fx $fy] 0]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    chain_insert chains $flop $nearest
  }
  global_connect
  puts [format "place: bypass bank of %d compare spares, %d tap buffers, %d gate taps, %d wire buffers on %d runs and %d flops" \
    [llength $compare_spares] [llength $tap_spares] [llength $gate_tap_spares] [llength $wire_spares] [llength $runs] \
    [llength $flop_spares]]
}

# Each cluster's flop, the register beside it and its clock gate; for a flop behind a gate, the
# nearest spare flop on a free-running leaf (another cluster's or the bank's) serves changes
# outside that gate's domain
set free_flops {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]
      && [clock_gate_of [$inst findITerm CLK]] eq ""} {
    lappend free_flops $inst
  }
}
set report [open $build_dir/reports/spare_flops.txt w]
puts $report "# cluster flop register distance_um gate free_running_spare distance_um"
set gated 0
foreach entry $cluster_flops {
  lassign $entry site x y flop register distance
  set gate [clock_gate_of [$flop findITerm CLK]]
  if {$gate eq ""} {
    puts $report [format "%s %s %s %.1f - - -" $site [$flop getName] [$register getName] $distance]
  } else {
    incr gated
    lassign [nearest_register $free_flops $x $y] free free_distance
    if {$free eq ""} {
      error "place: no spare flop on a free-running leaf for cluster $site"
    }
    puts $report [format "%s %s %s %.1f %s %s %.1f" $site [$flop getName] [$register getName] $distance \
      $gate [$free getName] [um $free_distance]]
  }
}
close $report
puts "place: [llength $cluster_flops] cluster flops, $gated behind a clock gate, [llength $free_flops] spare flops on free-running leaves"

write_chains $build_dir/reports/scan_chains.txt $chains
global_connect

# REPAIR
# scan_mode is held by case analysis in the layout constraints, and
# -case_ports still gives it a buffer tree, as the stitched scan_en gets one.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

save_stage 3_place
