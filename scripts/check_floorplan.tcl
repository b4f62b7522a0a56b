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
set limits_text [read $source]
close $source
foreach line [split $limits_text "\n"] {
  regexp {^\s*top_layer\s*=\s*"(M[0-9])"} $line -> top_layer
}
set slice_die_area_max ""
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> slice_die_area_max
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

# Spares are placed before the other cells, so they leave a DEF "before placement"
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [[$inst getMaster] getType] ne "CORE_WELLTAP" && [$inst isPlaced]
      && ![is_spare $inst]} {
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
# Spares count toward neither the starting nor the placed utilization, which is also given with them
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100 * ([dict get $areas cells] - $fill_area - $spare_area + [dict get $areas taps] + [dict get $areas macros]) / [core_area]}]
set spare_utilization [expr {100 * $spare_area / [core_area]}]
if {$level eq "mee_slice"} {
  check outline:aspect [near $aspect 1.0 $slice_aspect_tolerance] \
    [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height $aspect]
  check settings:utilization [near [expr {100 * $core_utilization}] $slice_utilization 1e-6] \
    [format "flow sizes the core for %.1f%%" [expr {100 * $core_utilization}]]
  if {!$is_placed} {
    check outline:utilization [near $utilization $slice_utilization $slice_utilization_tolerance] \
      [format "starting utilization %.2f%% with the scan netlist" $utilization]
  }
  set die_area [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]
  check outline:die_area [expr {$slice_die_area_max ne "" && $die_area <= $slice_die_area_max}] \
    [format "die %.2f x %.2f um, %.0f um2 of at most %s" [expr {$die_ux - $die_lx}] \
      [expr {$die_uy - $die_ly}] $die_area $slice_die_area_max]
} else {
  lassign $top_aspect_range aspect_min aspect_max
  check outline:aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "core %.2f x %.2f um, width over height %.3f, long edges north and south" \
      $core_width $core_height $aspect]
}
if {$is_placed} {
  check outline:placed_utilization [expr {$utilization + $spare_utilization <= $placed_utilization_max}] \
    [format "%.2f%% after placement repair, %.2f%% with spares, without fill, room for the clock tree up to %.0f%%" \
      $utilization [expr {$utilization + $spare_utilization}] $placed_utilization_max]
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

  # ECO room beside the tensor table's read data. The bypass bank's region part takes the room
  # that the floorplan kept there; in the ECO revision the change's gates, new or mapped onto
  # spares, are counted in it.
  set region_box ""
  foreach inst [$block getInsts] {
    if {[string match spare_bypass_region_* [$inst getName]]} {
      lassign [box_of $inst] x0 y0 x1 y1
      if {$region_box eq ""} {
        set region_box [list $x0 $y0 $x1 $y1]
      } else {
        lassign $region_box rx0 ry0 rx1 ry1
        set region_box [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
      }
    }
  }
  # Before the spares stage the room is still the floorplan's partial blockage
  set kept_density ""
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set region_box [box_of $blockage]
      set kept_density [$blockage getMaxDensity]
    }
  }
  if {$region_box eq ""} {
    check macro:eco_region 0 "no bypass bank region part and no partial blockage"
  } elseif {$kept_density ne ""} {
    lassign $region_box ex0 ey0 ex1 ey1
    check macro:eco_region [expr {$kept_density <= 100 * $eco_density && $ex0 < $core_lx + 40}] \
      [format "partial blockage of %.0f%% over %.1f x %.1f um at x %.1f" $kept_density \
        [expr {$ex1 - $ex0}] [expr {$ey1 - $ey0}] $ex0]
  } else {
    lassign $region_box ex0 ey0 ex1 ey1
    check macro:eco_region [expr {$ex0 < $core_lx + 40}] \
      [format "bank region part over %.1f x %.1f um at x %.1f" [expr {$ex1 - $ex0}] [expr {$ey1 - $ey0}] $ex0]
    # Registers whose D logic the change alters stand beside the region on a placed layout, so
    # that the change's runs to them stay short; the change's rewires come from the bank plan
    if {$is_placed} {
      set plan $build_dir/bank_plan.tcl
      if {[info exists ::env(BANK_PLAN)]} {
        set plan $::env(BANK_PLAN)
      }
      source $plan
      set middle_x [expr {($ex0 + $ex1) / 2}]
      set middle_y [expr {($ey0 + $ey1) / 2}]
      set far {}
      set worst 0.0
      set changed [dict create]
      foreach rewire $eco_rewires {
        set sink [lindex $rewire 0]
        dict set changed [string range $sink 0 [expr {[string last / $sink] - 1}]] 1
      }
      foreach name [dict keys $changed] {
        set inst [find_inst $name]
        lassign [box_of $inst] x0 y0 x1 y1
        set distance [expr {hypot(($x0 + $x1) / 2 - $middle_x, ($y0 + $y1) / 2 - $middle_y)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $bypass_keep_distance} {
          lappend far [format "%s at %.1f um" $name $distance]
        }
      }
      check macro:eco_region_registers [expr {[dict size $changed] > 0 && [llength $far] == 0}] \
        [format "%d registers that the change feeds, %d farther than %.0f um from the region's middle, farthest %.1f um %s" \
          [dict size $changed] [llength $far] $bypass_keep_distance $worst [lindex $far 0]]
    }
    if {[info exists ::env(ECO_REVISION)]} {
      set inside 0
      set eco_gates 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        set mapped 0
        if {[string match spare_bypass_region_* $name] && ![string match *_tie* $name]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
              set mapped 1
            }
          }
        }
        if {![string match eco_cell_* $name] && !$mapped} {
          continue
        }
        incr eco_gates
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x0 >= $ex0 - 1 && $x1 <= $ex1 + 1 && $y0 >= $ey0 - 1 && $y1 <= $ey1 + 1} {
          incr inside
        }
      }
      check macro:eco_region_used [expr {$eco_gates > 0 && 2 * $inside >= $eco_gates}] \
        "$inside of $eco_gates gates of the change in the region kept for them"
    }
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

# SPARES
# Counted and traced on placed DEFs; the leaves of the spare flops on routed ones, where fill
# shows that a tree and wires exist. In the ECO revision a spare that drives a load is in use.
if {$is_placed} {
  set routed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set routed 1
      break
    }
  }
  set in_use_allowed [info exists ::env(SPARES_IN_USE)]

  proc site_of {name} {
    regsub {^spare_} $name {} rest
    regsub {_(tie[0-9]*|[0-9]+)$} $rest {} site
    return $site
  }
  proc load_count {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }

  set sites [dict create]
  set spares {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      lappend spares $inst
      dict lappend sites [site_of [$inst getName]] [[$inst getMaster] getName]
    }
  }

  # General clusters: the mix, the count and the distance from every cell
  set expected_mix [lsort [concat $spare_cluster [list $spare_tie_master]]]
  set general_sites {}
  set wrong_mix {}
  set general_cells 0
  dict for {site masters} $sites {
    if {[string match bypass_* $site]} {
      continue
    }
    lappend general_sites $site
    incr general_cells [llength $masters]
    if {[lsort $masters] ne $expected_mix} {
      lappend wrong_mix $site
    }
  }
  set cluster_cells [llength $expected_mix]
  set clusters_wanted [expr {int(ceil($spare_share * $placed_cells_estimate / $cluster_cells))}]
  check spares:clusters [expr {[llength $general_sites] >= $clusters_wanted && [llength $wrong_mix] == 0}] \
    "[llength $general_sites] clusters of $cluster_cells cells, $clusters_wanted wanted, [llength $wrong_mix] with another mix [lindex $wrong_mix 0]"

  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![is_spare $inst]} {
      incr cells
    }
  }
  set share [expr {$cells > 0 ? 100.0 * $general_cells / $cells : 0}]
  check spares:share [expr {$share >= 0.8 && $share <= 2.0}] \
    [format "%d general spares, %.2f%% of %d placed cells, %d spares in all" $general_cells $share $cells [llength $spares]]

  set centers [dict create]
  foreach inst $spares {
    set site [site_of [$inst getName]]
    if {[lsearch -exact $general_sites $site] >= 0} {
      lassign [box_of $inst] x0 y0 x1 y1
      dict lappend centers $site [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  set cluster_points {}
  dict for {site points} $centers {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend cluster_points [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set farthest 0.0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [is_spare $inst]} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set nearest 1e9
    foreach point $cluster_points {
      set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  check spares:distance [expr {[llength $cluster_points] > 0 && $farthest <= $spare_distance}] \
    [format "every cell within %.1f um of a cluster, at most %.0f (%s)" $farthest $spare_distance $farthest_cell]

  # Masters: the dont-use list, but for the scan flops that the scan stage would swap in too,
  # and RVT in the general clusters
  set barred {}
  foreach inst $spares {
    set name [[$inst getMaster] getName]
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name] && ![string match SDFH* $name]} {
        lappend barred "[$inst getName] ($name)"
      }
    }
    if {[lsearch -exact $general_sites [site_of [$inst getName]]] >= 0 && ![string match *_R $name]} {
      lappend barred "[$inst getName] ($name, not RVT)"
    }
  }
  check spares:masters [expr {[llength $barred] == 0}] "[llength $barred] spares of barred masters [lindex $barred 0]"

  # Inputs on their own site's tie cell, outputs open, no input on no net
  set floating {}
  set untied {}
  set in_use {}
  set flops {}
  foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    set site [site_of [$inst getName]]
    set is_flop [string match SDFH* $master]
    if {$is_flop} {
      lappend flops $inst
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && !$is_flop && [load_count $iterm] > 0} {
        set used 1
      }
    }
    if {$is_flop && [[$inst findITerm D] getNet] ne "NULL"} {
      set driver ""
      foreach other [[[$inst findITerm D] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {![string match "spare_${site}_tie*" $driver]} {
        set used 1
      }
    }
    if {$used} {
      lappend in_use [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend floating "[$inst getName]/[$mterm getName]"
        continue
      }
      if {[$mterm getName] in {CLK SE SI} || $used} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]
          || ![string match "spare_${site}_tie*" [$driver getName]]} {
        lappend untied "[$inst getName]/[$mterm getName]"
      }
    }
  }
  check spares:no_floating_input [expr {[llength $floating] == 0}] \
    "[llength $floating] spare inputs on no net [lindex $floating 0]"
  check spares:tied [expr {[llength $untied] == 0}] \
    "[llength $untied] inputs of unused spares off their cluster's tie cell [lindex $untied 0]"
  check spares:unused [expr {$in_use_allowed || [llength $in_use] == 0}] \
    "[llength $in_use] spares drive a load or take data[expr {$in_use_allowed ? ", in use by the change" : ""}] [lindex $in_use 0]"

  # Spare flops: on the clock, on a chain, and on a leaf of the tree once it is built
  set off_clock {}
  set off_chain {}
  set off_leaf {}
  foreach inst $flops {
    if {[clock_source [$inst findITerm CLK]] ne "core_clk"} {
      lappend off_clock [$inst getName]
    }
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
    set driver ""
    foreach other [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [$driver getName]]} {
      lappend off_leaf [$inst getName]
    }
  }
  check spares:flops_on_clock [expr {[llength $flops] > 0 && [llength $off_clock] == 0}] \
    "[llength $flops] spare flops, [llength $off_clock] not clocked by core_clk [lindex $off_clock 0]"
  check spares:flops_on_chains [expr {[llength $flops] > 0 && [llength $off_chain] == 0}] \
    "[llength $off_chain] of [llength $flops] spare flops off the chains [lindex $off_chain 0]"
  if {$routed} {
    check spares:flops_on_leaves [expr {[llength $off_leaf] == 0}] \
      "[llength $off_leaf] of [llength $flops] spare flops not on a leaf of the tree [lindex $off_leaf 0]"
  }

  # The bypass bank at the top: each part holds its masters
  if {$level eq "mee"} {
    set short {}
    foreach {part table} [list region $bank_region compare $bank_compare tap $bank_tap wire $bank_wire flop $bank_flops] {
      set held [dict create]
      if {[dict exists $sites bypass_$part]} {
        foreach master [dict get $sites bypass_$part] {
          dict incr held $master
        }
      }
      foreach {master count} $table {
        set have [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
        if {$have < $count} {
          lappend short "$part $master $have of $count"
        }
      }
    }
    check spares:bank [expr {[llength $short] == 0}] \
      "[llength $short] masters short in the bypass bank [lindex $short 0]"
    # Gate taps: one buffer beside each weak base gate that the change's region part reads from
    # afar, so their count follows the placement; the part must stand and hold only its master
    set gate_taps 0
    set other {}
    if {[dict exists $sites bypass_gatetap]} {
      foreach master [dict get $sites bypass_gatetap] {
        if {$master eq $bank_gate_tap_master} {
          incr gate_taps
        } elseif {$master ne $spare_tie_master} {
          lappend other $master
        }
      }
    }
    check spares:bank_gate_taps [expr {$gate_taps > 0 && [llength $other] == 0}] \
      "$gate_taps gate taps ($bank_gate_tap_master), [llength $other] of another master [lindex $other 0]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
