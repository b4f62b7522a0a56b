source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan ""

lassign [core_box] core_lx core_ly core_ux core_uy

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# place_macro puts the pins on the M4 tracks, which can push a macro placed
# flush over the core edge: it then steps back by one pitch.
proc place_fixed {inst x y orientation} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set pitch [layer_pitch M4]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  if {[um [$box yMax]] > $core_uy + 1e-6} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] -orientation $orientation
  } elseif {[um [$box yMin]] < $core_ly - 1e-6} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $pitch}]] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Each macro keeps out rows over its halo, and on its pin edge over the
# whole pin channel, so that channels hold wires and no cells
set keepouts {}

proc keep_out {inst pin_side channel} {
  global keepouts macro_halo
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - $macro_halo}]
  set y0 [expr {[um [$box yMin]] - $macro_halo}]
  set x1 [expr {[um [$box xMax]] + $macro_halo}]
  set y1 [expr {[um [$box yMax]] + $macro_halo}]
  switch $pin_side {
    east {set x1 [expr {[um [$box xMax]] + $channel}]}
    west {set x0 [expr {[um [$box xMin]] - $channel}]}
  }
  lappend keepouts [list $x0 $y0 $x1 $y1]
}

# Rows are cut around the keep-outs here, since cut_rows takes one halo for
# every macro. Pieces too short for a tap are dropped.
proc cut_rows_around {boxes min_width} {
  set block [ord::get_db_block]
  set removed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [um [$row_box yMin]]
    set row_y1 [um [$row_box yMax]]
    set pieces [list [list [um [$row_box xMin]] [um [$row_box xMax]]]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y1 <= $row_y0 || $y0 >= $row_y1} {
        continue
      }
      set next {}
      foreach piece $pieces {
        lassign $piece from to
        if {$x1 <= $from || $x0 >= $to} {
          lappend next $piece
          continue
        }
        if {$x0 > $from} {
          lappend next [list $from $x0]
        }
        if {$x1 < $to} {
          lappend next [list $x1 $to]
        }
      }
      set pieces $next
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [um [$row_box xMin]] [um [$row_box xMax]]]} {
      continue
    }
    set site [$row getSite]
    set site_width [um [$site getWidth]]
    set name [$row getName]
    set orientation [$row getOrient]
    set origin_x [um [$row_box xMin]]
    odb::dbRow_destroy $row
    incr removed
    set index 0
    foreach piece $pieces {
      lassign $piece from to
      # Whole sites of the original row only
      set first [expr {int(ceil(($from - $origin_x) / $site_width - 1e-6))}]
      set last [expr {int(floor(($to - $origin_x) / $site_width + 1e-6))}]
      set sites [expr {$last - $first}]
      if {$sites * $site_width < $min_width} {
        continue
      }
      odb::dbRow_create $block ${name}_$index $site [dbu [expr {$origin_x + $first * $site_width}]] \
        [dbu $row_y0] $orientation HORIZONTAL $sites [$site getWidth]
      incr index
    }
  }
  puts "macros: $removed rows cut around [llength $boxes] keep-outs"
}

# fakeram pins all lie on the west edge of the view: R0 faces them west,
# MY faces them east.

if {$level eq "mee_slice"} {
  # KEYSTREAM BUFFER
  # In the north-west and north-east corners, pins facing inwards to the
  # pin zone in the middle of the north edge, so that buffer reads reach the
  # xo_data pins and lane writes come up from below. Flush corners leave no
  # row piece too short for a tap.
  lassign [slice_pin_zone] zone_x0 zone_x1
  set buffer_macros [instances_of fakeram7_128x64]
  lassign [master_size [lindex $buffer_macros 0]] buffer_width buffer_height
  set buffer_channel [pin_channel [[lindex $buffer_macros 0] getMaster]]
  set buffer_y [expr {$core_uy - $buffer_height}]
  place_fixed [lindex $buffer_macros 0] $core_lx $buffer_y MY
  place_fixed [lindex $buffer_macros 1] [expr {$core_ux - $buffer_width}] $buffer_y R0
  set buffer_y [um [[[lindex $buffer_macros 0] getBBox] yMin]]
  keep_out [lindex $buffer_macros 0] east $buffer_channel
  keep_out [lindex $buffer_macros 1] west $buffer_channel
  puts [format "macros: pin zone %.2f to %.2f um, keystream buffer pin channel %.3f um" \
    $zone_x0 $zone_x1 $buffer_channel]

  # ROUND-KEY STORE
  # One column on the west edge under the buffer, mirrored so the pins face
  # east into the round lanes, and centred on the free height there.
  set key_macros [instances_of fakeram_32x46]
  lassign [master_size [lindex $key_macros 0]] key_width key_height
  # The macro height is no multiple of the M4 pitch, so the stack steps by
  # the next multiple: each macro then keeps its pins on the tracks that the
  # first one was put on.
  set m4_pitch [layer_pitch M4]
  set key_step [expr {ceil($key_height / $m4_pitch - 1e-9) * $m4_pitch}]
  set column_height [expr {[llength $key_macros] * $key_step}]
  set free_top [expr {$buffer_y - $macro_halo}]
  set column_y [snap_down [expr {($core_ly + $free_top - $column_height) / 2}] 0.27]
  set index 0
  foreach inst $key_macros {
    place_fixed $inst $core_lx [expr {$column_y + $index * $key_step}] MY
    if {$index == 0} {
      set column_y [um [[$inst getBBox] yMin]]
    }
    incr index
  }
  set key_channel [pin_channel [[lindex $key_macros 0] getMaster]]
  foreach inst $key_macros {
    keep_out $inst east $key_channel
  }
  puts [format "macros: round-key column at y %.2f to %.2f, pin channel %.3f um" \
    $column_y [expr {$column_y + $column_height}] $key_channel]
} else {
  set south_strip [block_value south_strip]
  set north_strip [block_value north_strip]

  # SLICES
  # One row, u_slice0 at the west edge, on top of the south strip, each on
  # the grid where its pins meet the top's tracks
  set grid [slice_grid]
  set channel [expr {ceil($slice_channel / $grid - 1e-9) * $grid}]
  set slice_y [expr {$core_ly + $south_strip}]
  set x [expr {ceil($core_lx / $grid - 1e-9) * $grid}]
  foreach inst [instances_of mee_slice] {
    lassign [master_size $inst] slice_width slice_height
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    keep_out $inst none 0
    set x [expr {$x + $slice_width + $channel}]
  }

  # TENSOR TABLE
  # Stacked in the north-west corner, pins facing east into the lookup logic.
  # The lowest pin of the upper macro lies 48 nm above its edge, so the two
  # stand one halo apart: abutted, that pin's M4 wire broke the spacing to
  # the lower macro's edge.
  set tensor_macros [instances_of fakeram_256x64]
  lassign [master_size [lindex $tensor_macros 0]] tensor_width tensor_height
  set tensor_step [expr {ceil(($tensor_height + $macro_halo) / [layer_pitch M4] - 1e-9) * [layer_pitch M4]}]
  set y [expr {$core_uy - $tensor_height}]
  foreach inst $tensor_macros {
    place_fixed $inst $core_lx $y MY
    set y [expr {[um [[$inst getBBox] yMin]] - $tensor_step}]
  }
  set y [um [[[lindex $tensor_macros end] getBBox] yMin]]
  set tensor_channel [pin_channel [[lindex $tensor_macros 0] getMaster]]
  set channel_x1 [expr {$core_lx + $tensor_width + $tensor_channel}]
  foreach inst $tensor_macros {
    keep_out $inst east $tensor_channel
  }

  # MAC TABLE
  # Both against the east edge, pins facing west. The eastern macro's pins
  # face the back of the western one across a channel that only routes.
  set mac_macros [instances_of fakeram_256x128]
  lassign [master_size [lindex $mac_macros 0]] mac_width mac_height
  set mac_channel [pin_channel [[lindex $mac_macros 0] getMaster]]
  set east_x [expr {$core_ux - $mac_width}]
  set west_x [snap_down [expr {$east_x - $mac_channel - $mac_width}] 0.054]
  place_fixed [lindex $mac_macros 1] $east_x [expr {$core_uy - $mac_height}] R0
  place_fixed [lindex $mac_macros 0] $west_x [expr {$core_uy - $mac_height}] R0
  foreach inst $mac_macros {
    keep_out $inst west $mac_channel
  }
  puts [format "macros: MAC table at x %.2f and %.2f, pin channel %.3f um" $west_x $east_x $mac_channel]
}

# ROWS AND TAPS
cut_rows_around $keepouts $row_min_width
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0 \
  -row_min_width $row_min_width

# ECO REGION
# Half density beside the tensor table's read data, so that the version
# bypass and its flops can later be placed there. The area holds twice what
# the ECO's cells take at the netlist's average size. Taps may not lie under
# a partial blockage, so the area sits in the gap between two tap columns.
if {$level eq "mee"} {
  set read_pins_y {}
  foreach inst $tensor_macros {
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend read_pins_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set read_y [expr {([tcl::mathfunc::min {*}$read_pins_y] + [tcl::mathfunc::max {*}$read_pins_y]) / 2}]
  set cell_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr cell_count
    }
  }
  set average_cell [expr {[dict get [cell_areas] cells] / $cell_count}]
  set eco_area [expr {2 * $eco_cells * $average_cell / (1 - $eco_density)}]

  set tap_x {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      if {abs([um [$box yMin]] - $read_y) < sqrt($eco_area)} {
        lappend tap_x [um [$box xMin]] [um [$box xMax]]
      }
    }
  }
  set tap_x [lsort -real -unique $tap_x]
  set gap_x0 ""
  foreach {left right} [lrange $tap_x 1 end] {
    if {$left > $channel_x1 && $right - $left > 2.0} {
      set gap_x0 [expr {$left + 0.108}]
      set gap_x1 [expr {$right - 0.108}]
      break
    }
  }
  if {$gap_x0 eq ""} {
    error "no gap between tap columns beside the tensor table"
  }
  set eco_width [expr {min($gap_x1 - $gap_x0, sqrt($eco_area))}]
  set eco_height [expr {$eco_area / $eco_width}]
  set eco_box [list $gap_x0 [expr {$read_y - $eco_height / 2}] \
    [expr {$gap_x0 + $eco_width}] [expr {$read_y + $eco_height / 2}]]
  create_blockage -region $eco_box -max_density [expr {round($eco_density * 100)}]
  puts [format "macros: ECO region %.2f x %.2f um at %.2f %.2f, average cell %.3f um2" \
    $eco_width $eco_height [lindex $eco_box 0] [lindex $eco_box 1] $average_cell]
}

set areas [cell_areas]
puts [format "macros: starting utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f um2 over %.1f um2)" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / [core_area]}] \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [core_area]]

save_stage 2_2_macros
