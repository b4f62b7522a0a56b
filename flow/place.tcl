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

# BYPASS BANK
# The bank's compare part stands where the change's compares will, at the placed middle of the
# registers and gates that each compare reads, from the change's cones in bank_plan.tcl. Tap
# buffers stand beside each group of tapped registers, wire buffers on the way to the ECO
# region, and the flops beside the compares that feed them. All are fixed before legalization.
if {$level eq "mee"} {
  source $build_dir/bank_plan.tcl
  spare_room_init
  set clock_net [[$block findBTerm core_clk] getNet]

  proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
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
  dict for {group registers} $register_groups {
    set registers [lsort -unique $registers]
    set x 0
    set y 0
    foreach register $registers {
      lassign [center_of $register] rx ry
      incr x $rx
      incr y $ry
    }
    lappend groups [list [llength $registers] [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}] $group]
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

  # Wire buffers in pairs, evenly on the line from the compares' middle to the ECO region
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
  set masters {}
  foreach {master count} $bank_wire {
    lappend masters {*}[lrepeat $count $master]
  }
  set items {}
  set pairs [expr {([llength $masters] + 1) / 2}]
  for {set index 0} {$index < [llength $masters]} {incr index} {
    set master [lindex $masters $index]
    set share [expr {($index / 2 + 0.5) / $pairs}]
    lappend items [list $master [expr {round([lindex $middle 0] + $share * ($region_x - [lindex $middle 0]))}] \
      [expr {round([lindex $middle 1] + $share * ($region_y - [lindex $middle 1]))}]]
  }
  set wire_spares [spare_place bypass_wire $items 2 $clock_net]

  # Flops beside the compares that feed the change's registers, the last one at their middle
  set chains [read_chains $build_dir/reports/scan_chains.txt]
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
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]
        && [clock_source [$inst findITerm CLK]] eq "core_clk"} {
      lappend registers $inst
    }
  }
  foreach flop $flop_spares {
    lassign [center_of $flop] fx fy
    set nearest ""
    set nearest_distance 0
    foreach register $registers {
      lassign [center_of $register] rx ry
      set distance [expr {abs($rx - $fx) + abs($ry - $fy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $register
        set nearest_distance $distance
      }
    }
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    chain_insert chains $flop $nearest
  }
  write_chains $build_dir/reports/scan_chains.txt $chains
  global_connect
  puts [format "place: bypass bank of %d compare spares, %d tap buffers, %d wire buffers and %d flops" \
    [llength $compare_spares] [llength $tap_spares] [llength $wire_spares] [llength $flop_spares]]
}

# REPAIR
# scan_mode is held by case analysis in the layout constraints, and
# -case_ports still gives it a buffer tree, as the stitched scan_en gets one.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

save_stage 3_place
