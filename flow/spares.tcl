source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_scan ""
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_lx core_ly core_ux core_uy
spare_room_init

# ECO REGION
# The bypass bank's region part is spread evenly over the room that the floorplan kept beside
# the tensor table's read data. The legalizer takes a partial blockage for a place without
# rows, so the blockage goes once the region part stands in it; general clusters keep out.
set clock_net [[$block findBTerm core_clk] getNet]
if {$level eq "mee"} {
  set eco_blockage ""
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set eco_blockage $blockage
    }
  }
  if {$eco_blockage eq ""} {
    error "no ECO region in the floorplan"
  }
  set box [$eco_blockage getBBox]
  set eco_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $eco_box ex0 ey0 ex1 ey1
  # Functions take turns, so that every part of the region holds each of them
  set region_masters {}
  set left [dict create {*}$bank_region]
  while {[dict size $left] > 0} {
    dict for {master count} $left {
      lappend region_masters $master
      if {$count > 1} {
        dict set left $master [expr {$count - 1}]
      } else {
        dict unset left $master
      }
    }
  }
  set columns [expr {int(ceil(sqrt([llength $region_masters] * double($ex1 - $ex0) / ($ey1 - $ey0))))}]
  set rows [expr {int(ceil([llength $region_masters] / double($columns)))}]
  set items {}
  set index 0
  foreach master $region_masters {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    lappend items [list $master [expr {round($ex0 + ($column + 0.5) * ($ex1 - $ex0) / $columns)}] \
      [expr {round($ey0 + ($row + 0.5) * ($ey1 - $ey0) / $rows)}]]
    incr index
  }
  set region_cells [spare_place bypass_region $items $bank_tie_fanout $clock_net $eco_box]
  odb::dbBlockage_destroy $eco_blockage
  spare_room_take $ex0 $ey0 $ex1 $ey1
  puts [format "spares: bypass region part, %d cells in %.2f %.2f %.2f %.2f um" \
    [llength $region_cells] [um $ex0] [um $ey0] [um $ex1] [um $ey1]]
}

# GENERAL CLUSTERS
# The clusters' flops are added by the placement stage, beside registers.
#
# A first placement, by wire length only as in the stitch stage, shows where the cells will
# gather. Clusters stand on a lattice over the core, each point moved to the nearest free room
# and kept only where that placement put cells around it, and points that meet are merged. The
# pitch is searched until the count is met. Empty room gets no cluster, because a spare flop
# there would only stretch the clock tree.
set cluster_cells [expr {[llength $spare_cluster] + 1}]
set cluster_count [expr {int(ceil($spare_share * $placed_cells_estimate / $cluster_cells))}]
set cluster_width [dbu 3.0]
global_placement -density $place_density

# Cells that this placement left over room without rows (the slices' channels) are not counted,
# since legalization moves them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row $spare_rows {
  lassign $row row_y row_x0 row_x1
  dict lappend row_spans [expr {$row_y / $row_height}] [list $row_x0 $row_x1]
}
set bin [dbu 5.0]
set bins [dict create]
set placed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP" || [is_spare $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_row 0
  set row_key [expr {$cy / $row_height}]
  if {[dict exists $row_spans $row_key]} {
    foreach span [dict get $row_spans $row_key] {
      if {$cx >= [lindex $span 0] && $cx <= [lindex $span 1]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    continue
  }
  dict incr bins "[expr {$cx / $bin}] [expr {$cy / $bin}]"
  lappend placed_cells [list $cx $cy]
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc cells_near {x y radius} {
  global bins bin
  set count 0
  set reach [expr {int(ceil($radius / double($bin)))}]
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {[dict exists $bins "$i $j"] && hypot(($i + 0.5) * $bin - $x, ($j + 0.5) * $bin - $y) <= $radius} {
        incr count [dict get $bins "$i $j"]
      }
    }
  }
  return $count
}

# A lattice point is kept where its circle holds a tenth of the cells that an even spread
# over the free room would put there
proc lattice_sites {pitch} {
  global core_lx core_ly core_ux core_uy cluster_width placed_cells free_area
  set columns [expr {max(1, round(($core_ux - $core_lx) / $pitch))}]
  set rows [expr {max(1, round(($core_uy - $core_ly) / $pitch))}]
  set step_x [expr {($core_ux - $core_lx) / $columns}]
  set step_y [expr {($core_uy - $core_ly) / $rows}]
  set radius [dbu [expr {$pitch / 2}]]
  set wanted [expr {0.1 * [llength $placed_cells] * 3.14159 * ($pitch / 2) ** 2 / $free_area}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [dbu [expr {$core_lx + ($column + 0.5) * $step_x}]]
      set y [dbu [expr {$core_ly + ($row + 0.5) * $step_y}]]
      set place [spare_find $x $y $cluster_width]
      if {$place eq ""} {
        continue
      }
      set px [expr {[lindex $place 0] + $cluster_width / 2}]
      set py [lindex $place 1]
      if {[cells_near $px $py $radius] < $wanted} {
        continue
      }
      set merged 0
      foreach site $sites {
        if {hypot([lindex $site 2] - $px, [lindex $site 3] - $py) < $radius} {
          set merged 1
          break
        }
      }
      if {!$merged} {
        lappend sites [list $column $row $px $py]
      }
    }
  }
  return $sites
}

set pitch [expr {sqrt($free_area / $cluster_count)}]
set low [expr {$pitch / 3}]
set high [expr {$pitch * 3}]
set best_pitch $low
set best_count ""
for {set round 0} {$round < 16} {incr round} {
  set count [llength [lattice_sites $pitch]]
  if {$count >= $cluster_count && ($best_count eq "" || $count < $best_count || ($count == $best_count && $pitch > $best_pitch))} {
    set best_pitch $pitch
    set best_count $count
  }
  if {$count >= $cluster_count} {
    set low $pitch
  } else {
    set high $pitch
  }
  set pitch [expr {($low + $high) / 2}]
}
set pitch $best_pitch
set sites [lattice_sites $pitch]
puts [format "spares: %d clusters wanted, lattice pitch %.1f um gives %d" $cluster_count $pitch [llength $sites]]

# A placed cell farther than three quarters of the distance limit from every cluster gets one
# beside it
set reach [dbu [expr {0.75 * $spare_distance}]]
set added 0
foreach cell $placed_cells {
  lassign $cell x y
  set nearest ""
  foreach site $sites {
    set distance [expr {hypot([lindex $site 2] - $x, [lindex $site 3] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    set place [spare_find $x $y $cluster_width]
    set px [expr {[lindex $place 0] + $cluster_width / 2}]
    set py [lindex $place 1]
    set taken 0
    foreach site $sites {
      if {hypot([lindex $site 2] - $px, [lindex $site 3] - $py) < $reach / 2} {
        set taken 1
      }
    }
    if {!$taken} {
      lappend sites [list extra [incr added] $px $py]
    }
  }
}
puts "spares: $added clusters added beside cells beyond [um $reach] um"

# Repair buffers can land in free room where the first placement put nothing, so a point of
# free room farther than the limit from every cluster gets one as well. The samples stand 2 um
# apart on every fourth row, which the 2 um taken off the limit covers.
set room_reach [dbu [expr {$spare_distance - 2.0}]]
set filled 0
set row_index 0
foreach row $spare_rows {
  lassign $row row_y row_x0 row_x1
  if {[incr row_index] % 4 != 0} {
    continue
  }
  for {set x $row_x0} {$x < $row_x1} {incr x [dbu 2.0]} {
    set nearest ""
    foreach site $sites {
      set distance [expr {hypot([lindex $site 2] - $x, [lindex $site 3] - $row_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $room_reach} {
      set place [spare_find $x $row_y $cluster_width]
      lappend sites [list extra [incr added] [expr {[lindex $place 0] + $cluster_width / 2}] [lindex $place 1]]
      incr filled
    }
  }
}
puts "spares: $filled clusters added in free room beyond [um $room_reach] um"

foreach site $sites {
  lassign $site column row x y
  set name [expr {$column eq "extra" ? [format "p%d_%d" [expr {round([um $x])}] [expr {round([um $y])}]] : "g${column}_$row"}]
  spare_group $name [lsearch -all -inline -not -glob $spare_cluster SDFH*] $x $y $cluster_cells $clock_net
}

set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "spares: %d cells in %d clusters and the bank, %.1f um2" $spare_count [llength $sites] $spare_area]
global_connect

save_stage 2_6_spares
