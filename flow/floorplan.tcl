source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_physical
read_libraries ss
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
apply_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# AREA
# Scan flops are counted at their own size, so the starting utilization
# already holds the swap that follows the floorplan.
set areas [cell_areas]
set cell_area [dict get $areas cells]
set macro_area [dict get $areas macros]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
puts [format "floorplan: %d scan flops, cell area %.1f um2, macro area %.1f um2" \
  [llength [scan_candidates]] $cell_area $macro_area]

# OUTLINE
if {$level eq "mee_slice"} {
  # Near-square core at the starting utilization. Taps depend on the outline,
  # so the size is found again with their count from the last guess: two
  # end caps a row and one tap every two tap distances, staggered by rows.
  set tap_count 0
  for {set round 0} {$round < 3} {incr round} {
    set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]
    # The width steps by whole sites and by the top's pin grid, so that every
    # instance of the slice can stand with its pins on the top's tracks
    set core_width [snap [expr {sqrt($core_area / $core_aspect)}] [common_step $site_width [slice_grid]]]
    set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
    set rows [expr {round($core_height / $row_height)}]
    set tap_count [expr {$rows * (ceil($core_width / (2 * $tap_distance)) + 2)}]
  }
  puts [format "floorplan: the starting utilization gives a core of %.3f x %.3f um" $core_width $core_height]
  if {[info exists core_outline]} {
    lassign $core_outline core_width core_height
    set rows [expr {round($core_height / $row_height)}]
    set tap_count [expr {$rows * (ceil($core_width / (2 * $tap_distance)) + 2)}]
    puts [format "floorplan: fixed outline, starting utilization %.1f%%" \
      [expr {100 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]]
  }
} else {
  # Width: the row of four slices with plain channels between them.
  # Height: the south strip, the slice row and the north strip.
  set slice_master [$db findMaster mee_slice]
  set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
  set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
  # Slices stand on the grid where their pins meet the top's tracks, so the
  # first one starts a little inside the core and the channels round up.
  set grid [slice_grid]
  set first_slice [expr {[snap $core_margin $grid] - $core_margin}]
  set channel [snap $slice_channel $grid]
  set core_width [snap [expr {$first_slice + 4 * $slice_width + 3 * $channel}] $site_width]

  # The north strip holds the tallest top macro (the MAC table), a halo under
  # it and a band for the west pins of the key load and poison query.
  set macro_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "mee_slice"} {
      set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    }
  }
  set west_pins 0
  foreach bterm [$block getBTerms] {
    if {[string match key_load_* [$bterm getName]] || [string match poison_* [$bterm getName]]} {
      incr west_pins
    }
  }
  set pin_pitch [expr {$pin_spacing_tracks * [layer_pitch [lindex $pin_layers_horizontal 0]]}]
  set west_band [snap [expr {$west_pins * $pin_pitch + 2 * $macro_halo}] $row_height]
  set north_strip [snap [expr {$macro_height + $macro_halo + $west_band}] $row_height]

  # The south strip holds the controller port registers at a low density,
  # under the controller pins in the middle of the south edge.
  set controller_bits 0
  foreach bterm [$block getBTerms] {
    if {[string match mc_* [$bterm getName]]} {
      incr controller_bits
    }
  }
  set south_strip [snap [expr {$controller_bits * $south_area_per_port_bit / ($controller_zone_share * $core_width * $south_density)}] $row_height]
  set core_height [snap [expr {$south_strip + $slice_height + $macro_halo + $north_strip}] [expr {2 * $row_height}]]
  puts [format "floorplan: slice %.3f x %.3f um, south strip %.2f um, north strip %.2f um (band %.2f um)" \
    $slice_width $slice_height $south_strip $north_strip $west_band]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}]]

if {$level eq "mee"} {
  set_block_value south_strip $south_strip
  set_block_value north_strip $north_strip
}

# TRACKS
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
