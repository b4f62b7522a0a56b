source [file join [file dirname [info script]] .. flow common.tcl]

set def_file $::env(DEF_FILE)
read_physical
read_def $def_file
set block [ord::get_db_block]

# RESULTS
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc near {first second tolerance} {
  return [expr {abs($first - $second) <= $tolerance}]
}

# Targets from the specification, and the routing layer from the level's locked limits
set limits_file [file join [file dirname [info script]] .. signoff $level.limits.toml]
set top_layer ""
set source [open $limits_file r]
foreach line [split [read $source] "\n"] {
  regexp {^\s*top_layer\s*=\s*"(M[0-9])"} $line -> top_layer
}
close $source
set slice_utilization 56.0
set slice_utilization_tolerance 0.5
set placed_utilization_max 66.0
set slice_aspect_tolerance 0.05
set top_aspect_range {1.8 2.5}
set slice_channel_max 10.0
set slice_chains 32
set top_chains 24
set chain_length_max 400

lassign [core_box] core_lx core_ly core_ux core_uy
set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [[$inst getMaster] getType] ne "CORE_WELLTAP" && [$inst isPlaced]} {
    incr placed
  }
}
# A DEF from before placement is held to the starting utilization; chains and
# placed cells are checked on a placed one
set is_placed [expr {$placed > 0}]
puts "check: $def_file, [expr {$is_placed ? {placed} : {before placement}}]"

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set aspect [expr {$core_width / $core_height}]
set areas [cell_areas]

# Fill of a routed layout takes no room from the logic
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100 * ([dict get $areas cells] - $fill_area + [dict get $areas taps] + [dict get $areas macros]) / [core_area]}]
if {$level eq "mee_slice"} {
  check outline:aspect [near $aspect 1.0 $slice_aspect_tolerance] \
    [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height $aspect]
  check settings:utilization [near [expr {100 * $core_utilization}] $slice_utilization 1e-6] \
    [format "flow sizes the core for %.1f%%" [expr {100 * $core_utilization}]]
  if {!$is_placed} {
    check outline:utilization [near $utilization $slice_utilization $slice_utilization_tolerance] \
      [format "starting utilization %.2f%% with the scan netlist" $utilization]
  }
} else {
  lassign $top_aspect_range aspect_min aspect_max
  check outline:aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "core %.2f x %.2f um, width over height %.3f, long edges north and south" \
      $core_width $core_height $aspect]
}
if {$is_placed} {
  check outline:placed_utilization [expr {$utilization <= $placed_utilization_max}] \
    [format "%.2f%% after placement repair, without fill, room for the clock tree up to %.0f%%" \
      $utilization $placed_utilization_max]
}

# MACROS
# fakeram pins lie on one vertical edge; the check takes the side from a pin's place
proc pin_side {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lassign [box_of $iterm] px0 py0 px1 py1
      return [expr {($px0 + $px1) / 2 < ($x0 + $x1) / 2 ? "west" : "east"}]
    }
  }
  return ""
}

set die_middle [expr {($die_lx + $die_ux) / 2}]
set rams [instances_of fakeram*]
foreach inst $rams {
  lassign [box_of $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  set facing [expr {($side eq "east" && $x1 < $die_middle) || ($side eq "west" && $x0 > $die_middle)}]
  check macro:pins_face_logic:[$inst getName] $facing \
    "[[$inst getMaster] getName] [$inst getOrient], pins on its $side edge"
  check macro:fixed:[$inst getName] [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [$inst getPlacementStatus]
}

if {$level eq "mee_slice"} {
  foreach inst [instances_of fakeram_32x46] {
    lassign [box_of $inst] x0 y0 x1 y1
    check macro:round_key_west:[$inst getName] [near $x0 $core_lx 0.05] \
      [format "west edge at %.3f, core at %.3f" $x0 $core_lx]
  }
  set buffer_x {}
  foreach inst [instances_of fakeram7_128x64] {
    lassign [box_of $inst] x0 y0 x1 y1
    check macro:keystream_north:[$inst getName] [near $y1 $core_uy 0.05] \
      [format "north edge at %.3f, core at %.3f" $y1 $core_uy]
    lappend buffer_x [expr {($x0 + $x1) / 2}]
  }
} else {
  set slices [instances_of mee_slice]
  set slice_top 0.0
  set previous_x1 ""
  set row_y ""
  set index 0
  foreach inst $slices {
    lassign [box_of $inst] x0 y0 x1 y1
    set slice_top [expr {max($slice_top, $y1)}]
    check macro:slice_orientation:[$inst getName] [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
    set grid_steps [expr {($x0 - $die_lx) / [slice_grid]}]
    check macro:slice_pin_grid:[$inst getName] [near $grid_steps [expr {round($grid_steps)}] 1e-6] \
      [format "west edge at %.3f, %.2f steps of the %.3f um pin grid" $x0 $grid_steps [slice_grid]]
    if {$row_y ne ""} {
      check macro:slice_row:[$inst getName] [near $y0 $row_y 1e-3] [format "bottom at %.3f" $y0]
      set channel [expr {$x0 - $previous_x1}]
      check macro:slice_channel:[$inst getName] [expr {$channel >= 0 && $channel <= $slice_channel_max}] \
        [format "%.3f um from the slice to its west" $channel]
    } else {
      check macro:slice_west_edge:[$inst getName] [expr {$x0 >= $core_lx && $x0 < $core_lx + [slice_grid]}] \
        [format "west edge at %.3f, core at %.3f" $x0 $core_lx]
    }
    set row_y $y0
    set previous_x1 $x1
    incr index
  }
  check macro:slice_count [expr {[llength $slices] == 4}] "[llength $slices] slices, west to east by name"
  set macro_height 0.0
  foreach inst $rams {
    lassign [box_of $inst] x0 y0 x1 y1
    set macro_height [expr {max($macro_height, $y1 - $y0)}]
    check macro:north_strip:[$inst getName] [expr {$y0 >= $slice_top}] \
      [format "bottom at %.3f, slice row top at %.3f" $y0 $slice_top]
  }
  check outline:north_strip [expr {$core_uy - $slice_top >= $macro_height}] \
    [format "%.2f um over the slices for macros %.2f um tall" [expr {$core_uy - $slice_top}] $macro_height]
  foreach inst [instances_of fakeram_256x64] {
    lassign [box_of $inst] x0 y0 x1 y1
    check macro:tensor_table_west:[$inst getName] [near $x0 $core_lx 0.05] [format "west edge at %.3f" $x0]
  }
  set mac_east 0.0
  foreach inst [instances_of fakeram_256x128] {
    lassign [box_of $inst] x0 y0 x1 y1
    set mac_east [expr {max($mac_east, $x1)}]
    check macro:mac_table_east_half:[$inst getName] [expr {$x0 > $die_middle}] [format "west edge at %.3f" $x0]
  }
  check macro:mac_table_east_edge [near $mac_east $core_ux 0.05] [format "east edge at %.3f" $mac_east]

  # ECO room beside the tensor table's read data. The ECO stage takes the blockage off and puts
  # its gates there, so on the ECO's layout the gates are counted in the room instead.
  if {[info exists ::env(ECO_REGION)]} {
    lassign $::env(ECO_REGION) ex0 ey0 ex1 ey1
    set inside 0
    set eco_gates 0
    foreach inst [$block getInsts] {
      if {![string match eco_cell_* [$inst getName]]} {
        continue
      }
      incr eco_gates
      lassign [box_of $inst] x0 y0 x1 y1
      if {$x0 >= $ex0 - 1 && $x1 <= $ex1 + 1 && $y0 >= $ey0 - 1 && $y1 <= $ey1 + 1} {
        incr inside
      }
    }
    check macro:eco_region_used [expr {$eco_gates > 0 && 2 * $inside >= $eco_gates}] \
      "$inside of $eco_gates ECO gates in the region kept for them"
  }
  set eco_found 0
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0} {
      lassign [box_of $blockage] x0 y0 x1 y1
      set room [expr {($x1 - $x0) * ($y1 - $y0) * (1 - $density / 100.0)}]
      check macro:eco_region [expr {$density <= 100 * $eco_density && $x0 < $core_lx + 40}] \
        [format "%.0f%% at most over %.1f x %.1f um at x %.1f, %.0f um2 free" \
          $density [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $room]
      set eco_found 1
    }
  }
  if {![info exists ::env(ECO_REGION)]} {
    check macro:eco_region_present $eco_found "partial placement blockage beside the tensor table"
  }
}

# KEEP-OUTS
# No row, and so no cell, in a macro's pin channel or halo
set keepouts {}
foreach inst $rams {
  lassign [box_of $inst] x0 y0 x1 y1
  set channel [pin_channel [$inst getMaster]]
  if {[pin_side $inst] eq "east"} {
    lappend keepouts [list [$inst getName] $x0 $y0 [expr {$x1 + $channel}] $y1]
  } else {
    lappend keepouts [list [$inst getName] [expr {$x0 - $channel}] $y0 $x1 $y1]
  }
}
if {$level eq "mee"} {
  foreach inst [instances_of mee_slice] {
    lappend keepouts [concat [list [$inst getName]] [box_of $inst]]
  }
}
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set intruders 0
  set first ""
  foreach row [$block getRows] {
    lassign [box_of $row] rx0 ry0 rx1 ry1
    if {$rx0 < $x1 - 1e-3 && $rx1 > $x0 + 1e-3 && $ry0 < $y1 - 1e-3 && $ry1 > $y0 + 1e-3} {
      incr intruders
      if {$first eq ""} {
        set first [$row getName]
      }
    }
  }
  if {$is_placed} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isCore]} {
        continue
      }
      lassign [box_of $inst] cx0 cy0 cx1 cy1
      if {$cx0 < $x1 - 1e-3 && $cx1 > $x0 + 1e-3 && $cy0 < $y1 - 1e-3 && $cy1 > $y0 + 1e-3} {
        incr intruders
        if {$first eq ""} {
          set first [$inst getName]
        }
      }
    }
  }
  check keepout:$name [expr {$intruders == 0}] \
    [format "%d rows or cells in %.2f %.2f %.2f %.2f %s" $intruders $x0 $y0 $x1 $y1 $first]
}

# PINS
proc pin_edges {bterm} {
  global die_lx die_ly die_ux die_uy
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      lappend layers [[$box getTechLayer] getName]
      if {[near $y1 $die_uy 1e-3]} {
        lappend edges [list north [expr {($x0 + $x1) / 2}]]
      } elseif {[near $y0 $die_ly 1e-3]} {
        lappend edges [list south [expr {($x0 + $x1) / 2}]]
      } elseif {[near $x0 $die_lx 1e-3]} {
        lappend edges [list west [expr {($y0 + $y1) / 2}]]
      } elseif {[near $x1 $die_ux 1e-3]} {
        lappend edges [list east [expr {($y0 + $y1) / 2}]]
      } else {
        lappend edges [list inside 0]
      }
    }
  }
  return [list $edges $layers]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Each rule: port pattern, edge, and the span along the edge that the pins must keep to
set pin_rules {}
if {$level eq "mee_slice"} {
  lassign [slice_pin_zone] zone_x0 zone_x1
  lappend pin_rules * north $zone_x0 $zone_x1
} else {
  set slices [instances_of mee_slice]
  set slice_master [[lindex $slices 0] getMaster]
  set slice_pin_x0 1e9
  set slice_pin_x1 -1e9
  foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set box [$mterm getBBox]
      set slice_pin_x0 [expr {min($slice_pin_x0, [um [$box xMin]])}]
      set slice_pin_x1 [expr {max($slice_pin_x1, [um [$box xMax]])}]
    }
  }
  for {set slice 0} {$slice < 4} {incr slice} {
    lassign [box_of [lindex $slices $slice]] x0
    for {set chain 0} {$chain < 32} {incr chain} {
      set index [expr {$top_chains + 32 * $slice + $chain}]
      lappend pin_rules "scan_in\\\[$index\\\]" north [expr {$x0 + $slice_pin_x0}] [expr {$x0 + $slice_pin_x1}]
      lappend pin_rules "scan_out\\\[$index\\\]" north [expr {$x0 + $slice_pin_x0}] [expr {$x0 + $slice_pin_x1}]
    }
  }
  lappend pin_rules noc_* north $die_lx $die_ux
  lappend pin_rules core_* north $die_lx $die_ux
  lappend pin_rules scan_* north $die_lx $die_ux
  lappend pin_rules mc_* south $die_lx $die_ux
  lappend pin_rules key_* west $die_ly $die_uy
  lappend pin_rules poison_* west $die_ly $die_uy
}

set rule_misses [dict create]
set layer_misses 0
set pins_checked 0
foreach bterm [signal_bterms] {
  set name [$bterm getName]
  lassign [pin_edges $bterm] edges layers
  foreach layer $layers {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      incr layer_misses
    }
  }
  foreach {pattern edge from to} $pin_rules {
    if {![string match $pattern $name]} {
      continue
    }
    incr pins_checked
    foreach placed_edge $edges {
      lassign $placed_edge placed_side position
      if {$placed_side ne $edge || $position < $from - 1e-3 || $position > $to + 1e-3} {
        dict lappend rule_misses "$pattern $edge" "$name ($placed_side [format %.2f $position])"
      }
    }
    if {[llength $edges] == 0} {
      dict lappend rule_misses "$pattern $edge" "$name (not placed)"
    }
    break
  }
}
foreach {pattern edge from to} $pin_rules {
  set key "$pattern $edge"
  if {[dict exists $rule_misses $key]} {
    set misses [dict get $rule_misses $key]
    check "pins:$pattern" 0 "[llength $misses] off the $edge edge span [format %.2f-%.2f $from $to], such as [lindex $misses 0]"
  }
}
check pins:placed_by_rule [expr {$pins_checked == [llength [signal_bterms]] && [dict size $rule_misses] == 0}] \
  "$pins_checked of [llength [signal_bterms]] signal ports on their edges"
check layers:pins [expr {$layer_misses == 0}] "$layer_misses pin shapes above $top_layer"

# LAYERS
set signal_top [lindex [split $signal_layers -] 1]
check layers:signal_routing [expr {$signal_top eq $top_layer}] \
  "flow routes signals up to $signal_top, the limits allow $top_layer"
set clock_top [lindex [split $clock_layers -] 1]
check layers:clock_routing [expr {[layer_number $clock_top] <= [layer_number $top_layer]}] \
  "flow routes clocks up to $clock_top"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$level eq "mee_slice"} {
  check layers:supply_pins [expr {$supply_layers eq $grid_top_layer && $grid_top_layer eq $top_layer}] \
    "supply pins on $supply_layers"
} else {
  check layers:supply_pins [expr {[llength $supply_layers] > 0 && [layer_number [lindex $supply_layers 0]] > [layer_number $top_layer]}] \
    "supply pins on $supply_layers, over the signal layers"
}

# SUPPLY
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
check supply:connected [expr {$open_supply == 0}] "$open_supply supply pins of cells and macros on no net"

# SCAN
if {$is_placed} {
  # Net loads, followed through buffers and inverters that repair may add, with the
  # number of inversions on the way
  proc repeater_kind {master} {
    if {[string match BUF* $master] || [string match HB* $master]} {
      return buffer
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
      return inverter
    }
    return ""
  }

  proc scan_loads {net parity pin_name} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq $pin_name} {
        lappend found [list $iterm $parity]
      } elseif {[repeater_kind $master] ne ""} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          set next_parity [expr {[repeater_kind $master] eq "inverter" ? 1 - $parity : $parity}]
          lappend found {*}[scan_loads [$out getNet] $next_parity $pin_name]
        }
      }
    }
    return $found
  }
  proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] && [repeater_kind $master] ne ""} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
          return 1
        }
      }
    }
    return 0
  }

  set expected_chains [expr {$level eq "mee_slice" ? $slice_chains : $top_chains}]
  check settings:chains [expr {$scan_chains == $expected_chains}] "flow stitches $scan_chains chains"
  set on_chain [dict create]
  set scan_flop_limit [llength [$block getInsts]]
  set lengths {}
  set broken {}
  set mixed {}
  for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set domains {}
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flop_limit} {
      if {$length > 0 && [reaches_port $net "scan_out\[$chain\]"]} {
        set ended 1
        break
      }
      set loads [scan_loads $net 0 SI]
      if {[llength $loads] != 1} {
        lappend broken "chain $chain after $length flops: [llength $loads] scan inputs"
        break
      }
      set flop [[lindex $loads 0 0] getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend broken "chain $chain loops at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $chain
      lappend domains [clock_source [$flop findITerm CLK]]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended && [lsearch -glob $broken "chain $chain *"] < 0} {
      lappend broken "chain $chain does not reach scan_out\[$chain\]"
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] > 1} {
      lappend mixed "chain $chain: $domains"
    }
    if {$level eq "mee" && $chain == $key_scan_chain && $domains ne "key_clk"} {
      lappend mixed "chain $chain holds $domains, not key_clk alone"
    }
    lappend lengths $length
  }
  check scan:chains_whole [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? [lindex $broken 0] : "$expected_chains chains from scan_in to scan_out"}]
  check scan:chain_length [expr {[tcl::mathfunc::max {*}$lengths] <= $chain_length_max}] \
    "longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths] flops"
  check scan:one_domain [expr {[llength $mixed] == 0}] \
    [expr {[llength $mixed] ? [lindex $mixed 0] : "every chain on one clock"}]

  set scan_flops 0
  set off_chain {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
      }
    } elseif {[string match DFFHQN* $master] && ![string match *u_stage1 [$inst getName]]} {
      lappend plain_flops [$inst getName]
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![string match DFFHQN* $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  check scan:every_flop [expr {[llength $off_chain] == 0 && [dict size $on_chain] == $scan_flops}] \
    "[dict size $on_chain] of $scan_flops scan flops on chains [lindex $off_chain 0]"
  check scan:no_plain_flops [expr {[llength $plain_flops] == 0}] \
    "[llength $plain_flops] flops without scan besides synchronizer stages [lindex $plain_flops 0]"

  set enable_loads [scan_loads [[$block findBTerm scan_en] getNet] 0 SE]
  set inverted 0
  foreach load $enable_loads {
    incr inverted [lindex $load 1]
  }
  check scan:enable [expr {[llength $enable_loads] == $scan_flops && $inverted == 0}] \
    "scan_en reaches [llength $enable_loads] of $scan_flops SE pins, $inverted inverted"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
