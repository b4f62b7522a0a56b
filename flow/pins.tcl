source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_macros ss

lassign [core_box] core_lx core_ly core_ux core_uy
set die [[ord::get_db_block] getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc port_names {pattern} {
  set names {}
  foreach bterm [signal_bterms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc edge_range {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Scan inputs and outputs go in pairs, chain by chain, so that each chain
# starts and ends at one place on the edge
proc scan_pairs {first count} {
  set names {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  return $names
}

if {$level eq "mee_slice"} {
  # SLICE
  # Every signal pin in the middle of the north edge; the clock in the
  # middle of them all.
  lassign [slice_pin_zone] zone_x0 zone_x1
  set_io_pin_constraint -pin_names [port_names *] -region [edge_range top $zone_x0 $zone_x1]
  set_io_pin_constraint -pin_names [scan_pairs 0 $scan_chains] -group -order
  place_pin -pin_name core_clk -layer M5 \
    -location [list [expr {($zone_x0 + $zone_x1) / 2}] $die_height] -force_to_die_boundary
  place_pins -hor_layers M4 -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
} else {
  # TOP
  # The slices' abstract gives the part of their north edge that holds pins
  set slice_master [[ord::get_db] findMaster mee_slice]
  set pin_x0 1e9
  set pin_x1 -1e9
  foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set pin_x0 [expr {min($pin_x0, [um [$box xMin]])}]
    set pin_x1 [expr {max($pin_x1, [um [$box xMax]])}]
  }
  set slice_x {}
  foreach inst [instances_of mee_slice] {
    lappend slice_x [um [[$inst getBBox] xMin]]
  }

  # Each slice's chains enter and leave right above that slice's pins
  for {set slice 0} {$slice < 4} {incr slice} {
    set x [lindex $slice_x $slice]
    set_io_pin_constraint -pin_names [scan_pairs [expr {$scan_chains + 32 * $slice}] 32] \
      -region [edge_range top [expr {$x + $pin_x0}] [expr {$x + $pin_x1}]]
    set_io_pin_constraint -pin_names [scan_pairs [expr {$scan_chains + 32 * $slice}] 32] -group -order
  }

  # The NoC port sits over the middle, between the pins of u_slice1 and
  # u_slice2, where the NoC interface and the datapaths are placed; the
  # core clock and reset stand in its middle.
  set noc_x0 [expr {[lindex $slice_x 1] + $pin_x1}]
  set noc_x1 [expr {[lindex $slice_x 2] + $pin_x0}]
  set_io_pin_constraint -pin_names [concat [port_names noc_*] core_rst_n] \
    -region [edge_range top $noc_x0 $noc_x1]
  place_pin -pin_name core_clk -layer M7 \
    -location [list [expr {($noc_x0 + $noc_x1) / 2}] $die_height] -force_to_die_boundary

  # The top's own chains and the test controls, between the pins of
  # u_slice0 and u_slice1
  set test_x0 [expr {[lindex $slice_x 0] + $pin_x1}]
  set test_x1 [expr {[lindex $slice_x 1] + $pin_x0}]
  set_io_pin_constraint -pin_names [concat [scan_pairs 0 $scan_chains] scan_mode scan_en] \
    -region [edge_range top $test_x0 $test_x1]
  set_io_pin_constraint -pin_names [scan_pairs 0 $scan_chains] -group -order

  # The controller port over the middle of the south edge, above the
  # controller port registers
  set zone_width [expr {$controller_zone_share * $die_width}]
  set_io_pin_constraint -pin_names [port_names mc_*] \
    -region [edge_range bottom [expr {($die_width - $zone_width) / 2}] [expr {($die_width + $zone_width) / 2}]]

  # Key load and poison query on the west edge, in the band between the
  # slice row and the tensor table
  set band_y0 [expr {$core_ly + [block_value south_strip] + [um [$slice_master getHeight]] + $macro_halo}]
  set band_y1 $core_uy
  foreach inst [instances_of fakeram_256x64] {
    set band_y1 [expr {min($band_y1, [um [[$inst getBBox] yMin]] - $macro_halo)}]
  }
  set_io_pin_constraint -pin_names [concat [port_names key_load_*] [port_names poison_*] key_clk key_rst_n] \
    -region [edge_range left $band_y0 $band_y1]

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

save_stage 2_3_pins
