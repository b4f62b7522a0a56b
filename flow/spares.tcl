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
# The count gives the cluster pitch over the free row area. A lattice at that pitch is laid
# over the core and each point moves to the nearest free room, where points that meet are
# merged; the pitch is searched until the count is met.
set cluster_cells [expr {[llength $spare_cluster] + 1}]
set cluster_count [expr {int(ceil($spare_share * $placed_cells_estimate / $cluster_cells))}]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set cluster_width [dbu 3.0]

proc lattice_sites {pitch} {
  global core_lx core_ly core_ux core_uy cluster_width
  set columns [expr {max(1, round(($core_ux - $core_lx) / $pitch))}]
  set rows [expr {max(1, round(($core_uy - $core_ly) / $pitch))}]
  set step_x [expr {($core_ux - $core_lx) / $columns}]
  set step_y [expr {($core_uy - $core_ly) / $rows}]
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
      set merged 0
      foreach site $sites {
        if {hypot([lindex $site 2] - $px, [lindex $site 3] - $py) < [dbu [expr {$pitch / 2}]]} {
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

# Free room farther than three quarters of the distance limit from every cluster gets one more
set reach [dbu [expr {0.75 * $spare_distance}]]
set added 0
set samples {}
set row_index 0
foreach row [lsort -integer -index 0 $spare_rows] {
  lassign $row row_y row_x0 row_x1
  if {[incr row_index] % 4 == 0} {
    for {set x $row_x0} {$x < $row_x1} {incr x [dbu 2.0]} {
      lappend samples [list $x $row_y]
    }
  }
}
foreach sample $samples {
  lassign $sample x y
  set nearest ""
  foreach site $sites {
    set distance [expr {hypot([lindex $site 2] - $x, [lindex $site 3] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    set place [spare_find $x $y $cluster_width]
    lappend sites [list extra [incr added] [expr {[lindex $place 0] + $cluster_width / 2}] [lindex $place 1]]
  }
}
puts "spares: $added clusters added where free room lay beyond [um $reach] um"

foreach site $sites {
  lassign $site column row x y
  set name [expr {$column eq "extra" ? [format "p%d_%d" [expr {round([um $x])}] [expr {round([um $y])}]] : "g${column}_$row"}]
  spare_group $name $spare_cluster $x $y $cluster_cells $clock_net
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
