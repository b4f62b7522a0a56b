# SETUP SHARED BY EVERY STAGE

foreach name {LEVEL BUILD_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir $build_dir/reports

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 4
}

source $flow_dir/settings/$level.tcl

# LIBRARIES

set vt_flavors {R L SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_32x46 fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
  lappend lef_files $platform_dir/lef/$macro.lef
}

# The hardened slice comes in as its own abstract and timing views
set block_dir [file normalize $build_dir/../mee_slice]
if {[info exists ::env(BLOCK_DIR)]} {
  set block_dir $::env(BLOCK_DIR)
}
if {$level eq "mee"} {
  lappend lef_files $block_dir/mee_slice.lef
}

proc liberty_files {corner} {
  global platform_dir vt_flavors level block_dir
  set corner_tag [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach vt $vt_flavors {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    set dir $platform_dir/lib/NLDM
    lappend files $dir/asap7sc7p5t_AO_${tag}_${corner_tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${tag}_${corner_tag}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${tag}_${corner_tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${tag}_${corner_tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${tag}_${corner_tag}_nldm_220123.lib
  }
  # The fakerams ship one typical view, used at every corner
  foreach macro {fakeram_32x46 fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  if {$level eq "mee"} {
    lappend files $block_dir/mee_slice_$corner.lib
  }
  return $files
}

# Reads the libraries of the given corners, each under its own name when
# there are several
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

proc read_physical {} {
  global lef_files
  foreach file $lef_files {
    read_lef $file
  }
}

# Platform cells kept out of synthesis stay out of repairs too. SDFH and ICG
# cells come in by the scan swap and the RTL only, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# The platform gives M8 and M9 no resistance, which the top's grid needs
# wherever it is analysed; the values are the extraction rules'.
proc apply_wire_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# DESIGN LOADING AND SAVING

# Stages without timing give no corners and skip the libraries
proc load_stage {stage {corners {ss ff}}} {
  global build_dir
  read_physical
  if {[llength $corners] > 0} {
    read_libraries $corners
  }
  read_db $build_dir/$stage.odb
  if {[llength $corners] > 0} {
    read_sdc $::env(SDC)
    apply_dont_use
    apply_wire_rc
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Flops that become scan flops: every DFFHQN but the first stage of a data
# synchronizer. DFFASRHQN has no scan twin and stays off the chains.
proc scan_candidates {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQNx* $master]} {
      continue
    }
    if {[string match *u_stage1 [$inst getName]]} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

proc scan_master {flop_master} {
  regsub {^DFFHQN} $flop_master SDFH scan_name
  return $scan_name
}

# GEOMETRY SHARED BY THE MACRO AND PIN STAGES

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_pitch {name} {
  return [um [[[ord::get_db_tech] findLayer $name] getPitch]]
}

# Vertical tracks per micron that a channel gives to the pins' escapes
proc escape_tracks_per_um {} {
  global vertical_layers channel_track_share
  set tracks 0.0
  foreach layer $vertical_layers {
    set tracks [expr {$tracks + 1.0 / [layer_pitch $layer]}]
  }
  return [expr {$tracks * $channel_track_share}]
}

# Channel on a macro's pin edge, wide enough for each signal pin to turn onto
# its own vertical track, rounded up to whole sites
proc pin_channel {master} {
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
      incr pins
    }
  }
  set width [expr {$pins / [escape_tracks_per_um]}]
  return [expr {ceil($width / 0.054) * 0.054}]
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# The slice's signal pins share the middle of its north edge, between the
# pin channels of the two keystream buffer macros in its corners, so that
# every instance at the top faces the north strip's middle with the same
# abstract. Spreading them that wide eases the top's horizontal layers over
# the slice's edge.
proc slice_pin_zone {} {
  global pin_layers_vertical pin_spacing_tracks
  set master [[ord::get_db] findMaster fakeram7_128x64]
  set reach [expr {[um [$master getWidth]] + [pin_channel $master]}]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set zone_x0 [expr {$core_lx + $reach}]
  set zone_x1 [expr {$core_ux - $reach}]

  # A quarter more than the tightest packing leaves the pin placer a choice
  set per_um 0.0
  foreach layer $pin_layers_vertical {
    set per_um [expr {$per_um + 1.0 / ($pin_spacing_tracks * [layer_pitch $layer])}]
  }
  set needed [expr {1.25 * [llength [signal_bterms]] / $per_um}]
  if {$zone_x1 - $zone_x0 < $needed} {
    error [format "pin zone of %.2f um is short of the %.2f um that the pins need" \
      [expr {$zone_x1 - $zone_x0}] $needed]
  }
  return [list $zone_x0 $zone_x1]
}

# Instances of the masters that match, in the dictionary order of their names
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# Areas in um2 of standard cells, taps and macros, with each scan candidate
# counted as its scan twin so that the figure holds before and after the swap
proc cell_areas {} {
  set db [ord::get_db]
  set scan_flops [dict create]
  foreach inst [scan_candidates] {
    dict set scan_flops [$inst getName] 1
  }
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_flops [$inst getName]]} {
      set master [$db findMaster [scan_master [$master getName]]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  return $areas
}

proc core_area {} {
  lassign [core_box] lx ly ux uy
  return [expr {($ux - $lx) * ($uy - $ly)}]
}

proc set_block_value {name value} {
  set block [ord::get_db_block]
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

proc block_value {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}

# The clock port that reaches a register's clock pin, through buffers,
# inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] comes from [[$driver getInst] getName] ($name)"
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# The first clock gate between a register's clock pin and the clock port, or "" where the
# register's leaf runs free
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# Least common multiple of two lengths in um, taken on database units
proc common_step {first second} {
  set a [dbu $first]
  set b [dbu $second]
  set product [expr {$a * $b}]
  while {$b != 0} {
    set next [expr {$a % $b}]
    set a $b
    set b $next
  }
  return [um [expr {$product / $a}]]
}

# Step on which a slice's signal pins, on M3 and M5, meet the top's tracks
proc slice_grid {} {
  return [common_step [layer_pitch M3] [layer_pitch M5]]
}

# SPARE CELLS
# One cluster of general spares, RVT and only masters that the dont-use list allows, with the
# scan flop that the scan stage would swap in
set spare_cluster {
  INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Free room for fixed cells: the row pieces, and in each the spans that fixed cells take, in
# database units
proc spare_room_init {} {
  global spare_rows spare_taken
  set block [ord::get_db_block]
  set spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth] [$box yMax]]
  }
  set spare_rows [lsort -integer -index 0 $spare_rows]
  set spare_taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      spare_room_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc spare_room_take {x0 y0 x1 y1} {
  global spare_rows spare_taken
  foreach row $spare_rows {
    lassign $row row_y row_x0 row_x1 orient site row_y1
    if {$row_y < $y1 && $row_y1 > $y0 && $row_x0 < $x1 && $row_x1 > $x0} {
      dict lappend spare_taken "$row_y $row_x0" [list $x0 $x1]
    }
  }
}

# Nearest free place of a width to a point, optionally inside a box: x, y and orientation
proc spare_find {x y width {bounds {}}} {
  global spare_rows spare_taken
  set best {}
  set best_distance ""
  foreach row $spare_rows {
    lassign $row row_y row_x0 row_x1 orient site row_y1
    set row_middle [expr {($row_y + $row_y1) / 2}]
    set dy [expr {abs($row_middle - $y)}]
    if {$best_distance ne "" && $dy >= $best_distance} {
      continue
    }
    set low $row_x0
    set high $row_x1
    if {[llength $bounds] == 4} {
      lassign $bounds bx0 by0 bx1 by1
      if {$row_y < $by0 || $row_y1 > $by1} {
        continue
      }
      set low [expr {max($low, $bx0)}]
      set high [expr {min($high, $bx1)}]
    }
    set spans {}
    if {[dict exists $spare_taken "$row_y $row_x0"]} {
      set spans [lsort -integer -index 0 [dict get $spare_taken "$row_y $row_x0"]]
    }
    set gap_start $low
    foreach span [concat $spans [list [list $high $high]]] {
      lassign $span span_x0 span_x1
      set gap_end [expr {min($span_x0, $high)}]
      # Site-aligned start nearest the point, inside the gap
      set first [expr {$row_x0 + int(ceil(($gap_start - $row_x0) / double($site))) * $site}]
      set last [expr {$row_x0 + int(floor(($gap_end - $width - $row_x0) / double($site))) * $site}]
      if {$last >= $first} {
        set want [expr {$x - $width / 2}]
        set start [expr {$row_x0 + int(round(($want - $row_x0) / double($site))) * $site}]
        set start [expr {min(max($start, $first), $last)}]
        set distance [expr {abs($start + $width / 2 - $x) + $dy}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best [list $start $row_y $orient]
          set best_distance $distance
        }
      }
      set gap_start [expr {max($gap_start, $span_x1)}]
    }
  }
  return $best
}

# A fixed spare of a master at the free place nearest a point, in database units
proc spare_create {name master_name x y {bounds {}}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set place [spare_find $x $y [$master getWidth] $bounds]
  if {$place eq ""} {
    error "no room for $name ($master_name) near [um $x] [um $y]"
  }
  lassign $place px py orient
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  spare_room_take $px $py [expr {$px + [$master getWidth]}] [expr {$py + [$master getHeight]}]
  return $inst
}

# Every data input of a spare on a tie cell's net; clock, scan enable and scan input are left
# to the clock and the chains
proc spare_tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] in {CLK SE SI}} {
      continue
    }
    $iterm connect $net
  }
}

# Spares at one site, each near its own point: ITEMS holds a master and a point in database
# units for each, and a tie cell stands at the middle of every FANOUT cells in turn. Each
# flop's clock goes on CLOCK_NET.
proc spare_place {site items fanout clock_net {bounds {}}} {
  global spare_tie_master spare_serial
  set block [ord::get_db_block]
  if {![info exists spare_serial($site)]} {
    set spare_serial($site) 0
  }
  set cells {}
  for {set first 0} {$first < [llength $items]} {incr first $fanout} {
    set chunk [lrange $items $first [expr {$first + $fanout - 1}]]
    set x 0
    set y 0
    foreach item $chunk {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set tie_name "spare_${site}_tie"
    if {[llength $items] > $fanout || [$block findInst $tie_name] ne "NULL"} {
      set tie_name "spare_${site}_tie[expr {$first / $fanout}]"
    }
    set tie [spare_create $tie_name $spare_tie_master [expr {$x / [llength $chunk]}] \
      [expr {$y / [llength $chunk]}] $bounds]
    set net [odb::dbNet_create $block "${tie_name}_low"]
    $tie setDoNotTouch 0
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    foreach item $chunk {
      lassign $item master_name item_x item_y
      set inst [spare_create "spare_${site}_[incr spare_serial($site)]" $master_name $item_x $item_y $bounds]
      $inst setDoNotTouch 0
      spare_tie_inputs $inst $net
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
      }
      # Flops stay open to the tree and the chains
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
    $net setDoNotTouch 1
  }
  return $cells
}

proc spare_group {site masters x y fanout clock_net {bounds {}}} {
  set items {}
  foreach master $masters {
    lappend items [list $master $x $y]
  }
  return [spare_place $site $items $fanout $clock_net $bounds]
}

# NAMES
# Names from the netlist carry no escapes, the database's escape their brackets
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

# THE CHANGE'S COMPARES
# Gates of the change that feed its new registers, found back from the registers' data inputs
proc compare_cells {cells flops} {
  set producer [dict create]
  foreach cell $cells {
    dict set producer [lindex $cell 3] $cell
  }
  set found [dict create]
  set pending {}
  foreach flop $flops {
    foreach {pin reference} [lindex $flop 4] {
      lappend pending $reference
    }
  }
  while {[llength $pending] > 0} {
    set reference [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {![dict exists $producer $reference]} {
      continue
    }
    set cell [dict get $producer $reference]
    if {[dict exists $found [lindex $cell 0]]} {
      continue
    }
    dict set found [lindex $cell 0] 1
    foreach {pin input} [lindex $cell 4] {
      lappend pending $input
    }
  }
  return $found
}

# SCAN CHAINS
# Puts a flop into the chain right behind a register of it, in the chains' report lines, and
# returns the net that the flop's scan input took over
proc chain_insert {chains_name inst peer} {
  upvar $chains_name chains
  set block [ord::get_db_block]
  set peer_name [$peer getName]
  set updated {}
  set link ""
  foreach line $chains {
    # Split on blanks: the names keep their escaped brackets, which list commands would strip
    set words [split $line " "]
    set order [lrange $words 4 end]
    set position [lsearch -exact $order $peer_name]
    if {$position < 0} {
      lappend updated $line
      continue
    }
    set index [lindex $words 1]
    if {$position == [llength $order] - 1} {
      set buffer [$block findInst "scan_out_buffer_$index"]
      if {$buffer eq "NULL"} {
        error "$peer_name ends chain $index, whose output buffer repair has replaced"
      }
      set successor [$buffer findITerm A]
    } else {
      set successor [[find_inst [lindex $order [expr {$position + 1}]]] findITerm SI]
    }
    set link [$successor getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $output
    }
    $successor disconnect
    [$inst findITerm SI] connect $link
    $successor connect $output
    set order [linsert $order [expr {$position + 1}] [$inst getName]]
    lappend updated [join [concat [lrange $words 0 2] [llength $order] $order] " "]
  }
  if {$link eq ""} {
    error "$peer_name is on no scan chain"
  }
  set chains $updated
  return $link
}

# Last flop of each chain, which drives the scan output through a port buffer
proc chain_tails {chains} {
  set tails [dict create]
  foreach line $chains {
    dict set tails [lindex [split $line " "] end] 1
  }
  return $tails
}

proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lappend chains $line
  }
  close $file
  return $chains
}

proc write_chains {path chains} {
  set file [open $path w]
  puts $file [join $chains \n]
  close $file
}
