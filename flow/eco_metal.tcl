source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

foreach name {BASE_DB BASE_CHAINS ECO_PATCH} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

# BASE DATABASE
set ::clock_tree_built 1
read_physical
read_libraries {ss ff}
read_db $::env(BASE_DB)
read_sdc $::env(SDC)
apply_dont_use
apply_wire_rc
source $::env(ECO_PATCH)

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

set block [ord::get_db_block]
set reports $build_dir/reports
set_wire_rc -clock -layer M5
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.375

proc extract {} {
  global platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

extract
set base_setup [worst_slack -max]
set base_hold [worst_slack -min]
set base_cell_count [llength [$block getInsts]]
puts [format "eco: base setup %.1f ps, hold %.1f ps, %d cells with fill" $base_setup $base_hold $base_cell_count]

# NETS AND PINS
proc sink_iterm {sink} {
  set split [string last / $sink]
  set inst [find_inst [string range $sink 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $sink [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $sink"
  }
  return $iterm
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}

# GEOMETRY
# Points are cell centres in database units, distances Manhattan
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc net_point {net} {
  set inst [driver_inst $net]
  if {$inst ne "NULL"} {
    return [center $inst]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# ECO REGION
# The box of the bypass bank's region part, beside the tensor table's read data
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
  error "the base database holds no spare_bypass_region_ cells"
}
lassign $region_box x0 y0 x1 y1
set region_point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
puts [format "eco: region %.2f %.2f to %.2f %.2f um" [um $x0] [um $y0] [um $x1] [um $y1]]

# SPARES
# A spare is free while every data input sits on a tie net. Its function is the master without
# the threshold voltage suffix.
proc function_of {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} function
  return $function
}

# The logic of a function, without its drive strength (AND3x1 and AND3x4 are both AND3)
proc logic_of {function} {
  regsub {x[0-9p]+$} $function {} logic
  return $logic
}

proc vt_of {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    error "no threshold voltage in $master_name"
  }
  return $vt
}

proc data_inputs {inst} {
  set flop [string match SDF* [[$inst getMaster] getName]]
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$flop && [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    lappend iterms $iterm
  }
  return $iterms
}

set tie_nets [dict create]
set spare_ties [dict create]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set tie_nets [[$iterm getNet] getName] 1
  if {[string match spare_* [$inst getName]]} {
    dict set spare_ties [[$iterm getNet] getName] [center $inst]
  }
}
if {[dict size $spare_ties] == 0} {
  error "the base database holds no spare tie cells"
}

proc is_free {inst} {
  global tie_nets
  foreach iterm [data_inputs $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $tie_nets [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
set own_tie [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match TIE* $master_name]} {
    continue
  }
  incr spare_count
  if {[is_free $inst]} {
    dict lappend free [function_of $master_name] $name
    foreach iterm [data_inputs $inst] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own_tie $name [[$iterm getNet] getName]
      }
    }
  }
}
set free_count 0
dict for {function names} $free {
  incr free_count [llength $names]
}
puts "eco: $spare_count spares in the base, $free_count free, [dict size $spare_ties] spare tie nets"

proc take {name} {
  global free
  set function [function_of [[[[ord::get_db_block] findInst $name] getMaster] getName]]
  set names [dict get $free $function]
  set index [lsearch -exact $names $name]
  dict set free $function [lreplace $names $index $index]
}

proc give_back {name} {
  global free
  dict lappend free [function_of [[[[ord::get_db_block] findInst $name] getMaster] getName]] $name
}

# A slower threshold voltage than the patch's costs vt_step of distance for each step, a faster
# one vt_spare, so that fast spares stay for the paths that need them.
set vt_rank [dict create SL 0 L 1 R 2]
set vt_step [dbu 25]
set vt_spare [dbu 5]

proc spare_cost {name vt point} {
  global vt_rank vt_step vt_spare
  set inst [[ord::get_db_block] findInst $name]
  set step [expr {[dict get $vt_rank [vt_of [[$inst getMaster] getName]]] - [dict get $vt_rank $vt]}]
  set penalty [expr {$step > 0 ? $step * $vt_step : -$step * $vt_spare}]
  return [expr {[distance [center $inst] $point] + $penalty}]
}

# The cheapest free spare of a function over all the patterns: each pattern after the first costs
# pattern_step of distance more, so that the bank's own part is preferred, while a spare of
# another part or a general cluster that stands nearer by more than that wins. Another drive
# strength of the same logic serves too, at drive_step of distance more, since the bank holds the
# sizes that release 1.0's repair left.
set drive_step [dbu 25]
set pattern_step [dbu 10]

proc pick_spare {function vt point patterns} {
  global free drive_step pattern_step
  set best ""
  set best_cost ""
  dict for {name names} $free {
    if {$name eq $function} {
      set penalty 0
    } elseif {[logic_of $name] eq [logic_of $function]} {
      set penalty $drive_step
    } else {
      continue
    }
    foreach spare $names {
      set rank -1
      for {set index 0} {$index < [llength $patterns]} {incr index} {
        if {[string match [lindex $patterns $index] $spare]} {
          set rank $index
          break
        }
      }
      if {$rank < 0} {
        continue
      }
      set cost [expr {[spare_cost $spare $vt $point] + $penalty + $rank * $pattern_step}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
    }
  }
  return $best
}

# Free buffers of any size, nearest a point, the bank's own kind first
proc pick_buffer {point patterns {reach ""}} {
  global free
  foreach pattern $patterns {
    set best ""
    set best_distance ""
    dict for {function names} $free {
      if {![string match BUFx* $function]} {
        continue
      }
      foreach name $names {
        if {![string match $pattern $name]} {
          continue
        }
        set length [distance [center [[ord::get_db_block] findInst $name]] $point]
        if {$best_distance eq "" || $length < $best_distance} {
          set best $name
          set best_distance $length
        }
      }
    }
    if {$best ne "" && ($reach eq "" || $best_distance <= $reach)} {
      return $best
    }
  }
  return ""
}

proc nearest_tie {point} {
  global spare_ties
  set best ""
  set best_distance ""
  dict for {name tie_point} $spare_ties {
    set length [distance $tie_point $point]
    if {$best_distance eq "" || $length < $best_distance} {
      set best $name
      set best_distance $length
    }
  }
  return [[ord::get_db_block] findNet $best]
}

# SUPPLY OF SPARES
# Every logic function of the patch must have enough free spares before anything is touched
set needed [dict create]
foreach cell $eco_cells {
  dict incr needed [function_of [lindex $cell 1]]
}
set flop_spares {}
dict for {function names} $free {
  if {[string match SDF* $function]} {
    lappend flop_spares {*}$names
  }
}
proc free_count {match} {
  global free
  set count 0
  dict for {function names} $free {
    if {[{*}$match $function]} {
      incr count [llength $names]
    }
  }
  return $count
}
set missing {}
set short {}
set logic_needed [dict create]
dict for {function count} $needed {
  dict incr logic_needed [logic_of $function] $count
  set available [free_count [list string equal $function]]
  if {$available < $count} {
    lappend short "$function ($count needed, $available free)"
  }
}
dict for {logic count} $logic_needed {
  set available [free_count [list apply {{logic function} {expr {[logic_of $function] eq $logic}}} $logic]]
  if {$available < $count} {
    lappend missing "$logic at any drive strength ($count needed, $available free)"
  }
}
if {[llength $flop_spares] < [llength $eco_flops]} {
  lappend missing "scan flop ([llength $eco_flops] needed, [llength $flop_spares] free)"
}
if {[llength $missing] > 0} {
  error "eco: the base has too few free spares for [join $missing {, }]"
}
if {[llength $short] > 0} {
  puts "eco: too few spares of [join $short {, }]; another drive strength of the same logic serves"
}

# OLD CONES
# Gates that fed the changed inputs, back to registers, macros and ports
set old_cone [dict create]
set pending {}
foreach rewire $eco_rewires {
  lappend pending [[sink_iterm [lindex $rewire 0]] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set inst [driver_inst $net]
  if {$inst eq "NULL" || [is_register $inst] || [dict exists $old_cone [$inst getName]]} {
    continue
  }
  dict set old_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "eco: [dict size $old_cone] gates in the changed inputs' cones"

# TAPS
# The net of a buffer tree that comes nearest a point. Every net of the tree carries the same
# value, and a tap there keeps a new load off the long wires of a distant driver.
proc nearest_tap {net point} {
  set best $net
  set best_distance ""
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$current getName]] || [$current getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set length [distance [center $inst] $point]
      if {$best_distance eq "" || $length < $best_distance} {
        set best $current
        set best_distance $length
      }
      # Hold buffers delay on purpose, and spares are no part of the tree
      if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]
          && ![string match hold* [$inst getName]] && ![string match spare_* [$inst getName]]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $best
}

# Below this setup slack in the base a register's net counts as tight
set tight_slack 100

# On a tight net, the net of a buffer tree whose driver has the most setup slack, the root only
# where the tree has no buffer. The registers that the compares tap drive weak QN outputs, and
# three new loads there cost a tag allocation path 57 ps in release 1.0.
proc slack_tap {net} {
  global tight_slack
  set best $net
  set best_slack ""
  set root [driver_pin $net]
  if {$root eq "" || [get_property $root slack_max] > $tight_slack} {
    return $net
  }
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$current getName]] || [$current getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && $current ne $net} {
        set slack [get_property [driver_pin $current] slack_max]
        if {$best_slack eq "" || $slack > $best_slack} {
          set best $current
          set best_slack $slack
        }
      } elseif {[string match BUFx* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]
                && ![string match spare_* [$inst getName]]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $best
}

# REFERENCES
# A reference of the patch: a net of the base, a port, an instance's pin or a net of the change.
# A base net is tapped by slack for a compare and nearest the given point for the rest.
set new_nets [dict create]

proc tap_net {net tap point} {
  switch $tap {
    near {return [nearest_tap $net $point]}
    slack {return [slack_tap $net]}
  }
  return $net
}

proc base_net {reference} {
  set kind [lindex [split $reference :] 0]
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      return [find_net $name]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port net for $name"
      }
      return [$bterm getNet]
    }
    pin {
      set split [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $name"
      }
      return [$iterm getNet]
    }
  }
  error "unknown reference $reference"
}

proc resolve {reference {tap none} {point ""}} {
  global new_nets
  if {[string match new:* $reference]} {
    set name [string range $reference 4 end]
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $new_nets $name]
  }
  return [tap_net [base_net $reference] $tap $point]
}

# EDITS
# Nets whose pins change lose their wires, and are routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# The base keeps repair off its spares and tie nets with dont_touch, which also refuses a new
# connection, so each is lifted where the change connects and laid again at the end
set lifted_nets [dict create]
proc lift {iterm net} {
  global lifted_nets
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set lifted_nets [$net getName] 1
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  lift $iterm $old
  lift $iterm $net
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
  touch $net
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lift $iterm $net
    touch $net
    $iterm disconnect
  }
  return $net
}

# A spare goes back onto its own tie net and an unused gate onto the nearest spare tie net, its
# output open
proc park {inst} {
  global own_tie
  set tie [nearest_tie [center $inst]]
  if {[dict exists $own_tie [$inst getName]]} {
    set tie [[ord::get_db_block] findNet [dict get $own_tie [$inst getName]]]
  }
  foreach iterm [data_inputs $inst] {
    attach $iterm $tie
  }
  set output [output_iterm $inst]
  set net [detach $output]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# MAPPING
# The compares that feed the new registers take spares beside the registers that they compare,
# so that only the registered matches cross the north strip. Their order in the patch puts every
# gate after its inputs.
set compares [compare_cells $eco_cells $eco_flops]

set mapped [dict create]                 ;# item of the change -> spare, role, wanted place
set spare_of_output [dict create]
set tapped_inputs [dict create]

set asked [dict create]

proc assign {item spare role target master_name} {
  global mapped asked
  take $spare
  dict set mapped $item [list $spare $role $target]
  dict set asked $item $master_name
}

proc spare_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

foreach cell $eco_cells {
  lassign $cell name master_name output_pin output connections source
  if {![dict exists $compares $name]} {
    continue
  }
  set points {}
  set inputs {}
  foreach {pin reference} $connections {
    if {[string match new:* $reference]} {
      if {[dict exists $spare_of_output $reference]} {
        lappend points [center [$block findInst [dict get $spare_of_output $reference]]]
      }
      lappend inputs $pin $reference
    } else {
      set net [resolve $reference slack]
      set point [net_point $net]
      if {$point ne ""} {
        lappend points $point
      }
      lappend inputs $pin $net
    }
  }
  dict set tapped_inputs $name $inputs
  set target $region_point
  if {[llength $points] > 0} {
    set target [middle $points]
  }
  set spare [pick_spare [function_of $master_name] [vt_of $master_name] $target \
    {spare_bypass_compare_* spare_*}]
  assign $name $spare compare $target $master_name
  dict set spare_of_output $output $spare
}

# New registers take the bank's scan flops nearest their compares, on the clock of the registers
# that synthesis clocks alike
foreach flop $eco_flops {
  lassign $flop name master_name output_pin output data peers
  if {[catch {clock_source [[find_inst [lindex $peers 0]] findITerm CLK]} clock]} {
    set clock ""
  }
  set points {}
  foreach {pin reference} $data {
    if {$pin ne "D"} {
      error "register $name has a data pin $pin that a spare flop cannot take"
    }
    if {[dict exists $spare_of_output $reference]} {
      lappend points [center [$block findInst [dict get $spare_of_output $reference]]]
    } elseif {![string match new:* $reference]} {
      lappend points [net_point [resolve $reference]]
    }
  }
  set target $region_point
  if {[llength $points] > 0} {
    set target [middle $points]
  }
  set best ""
  set best_cost ""
  foreach pattern {spare_bypass_flop_* spare_*} {
    dict for {function names} $free {
      if {![string match SDF* $function]} {
        continue
      }
      foreach spare $names {
        if {![string match $pattern $spare]} {
          continue
        }
        set inst [$block findInst $spare]
        if {$clock ne "" && ([catch {clock_source [$inst findITerm CLK]} spare_clock] || $spare_clock ne $clock)} {
          continue
        }
        set length [distance [center $inst] $target]
        if {$best_cost eq "" || $length < $best_cost} {
          set best $spare
          set best_cost $length
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco: no free spare scan flop on $clock for $name"
  }
  assign $name $best flop $target $master_name
  dict set spare_of_output $output $best
}

# The rest of the change takes spares nearest its loads, in the ECO region where one is free.
# Loads come after their drivers in the patch, so the cells are placed from the last one back.
set load_points [dict create]
foreach rewire $eco_rewires {
  lassign $rewire sink reference
  dict lappend load_points $reference [center [[sink_iterm $sink] getInst]]
}
foreach cell [lreverse $eco_cells] {
  lassign $cell name master_name output_pin output connections source
  if {[dict exists $compares $name]} {
    continue
  }
  set target $region_point
  if {[dict exists $load_points $output]} {
    set target [middle [dict get $load_points $output]]
  }
  set spare [pick_spare [function_of $master_name] [vt_of $master_name] $target \
    {spare_bypass_region_* spare_*}]
  assign $name $spare region $target $master_name
  dict set spare_of_output $output $spare
  set point [center [$block findInst $spare]]
  foreach {pin reference} $connections {
    dict lappend load_points $reference $point
  }
}

# CONNECTIONS
global_route -start_incremental

# A new register's output is the spare flop's own QN net, which also feeds the next scan stage
foreach flop $eco_flops {
  lassign $flop name master_name output_pin output data peers
  set inst [$block findInst [lindex [dict get $mapped $name] 0]]
  set iterm [$inst findITerm $output_pin]
  if {$iterm eq "NULL"} {
    error "spare flop [$inst getName] has no pin $output_pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [string range $output 4 end]]
  }
  dict set new_nets [string range $output 4 end] [$iterm getNet]
}

foreach cell $eco_cells {
  lassign $cell name master_name output_pin output connections source
  set inst [$block findInst [lindex [dict get $mapped $name] 0]]
  attach [spare_pin $inst $output_pin] [resolve $output]
  if {[dict exists $tapped_inputs $name]} {
    foreach {pin net} [dict get $tapped_inputs $name] {
      if {[string match new:* $net]} {
        set net [resolve $net]
      }
      attach [spare_pin $inst $pin] $net
    }
  } else {
    foreach {pin reference} $connections {
      attach [spare_pin $inst $pin] [resolve $reference near [center $inst]]
    }
  }
}

foreach flop $eco_flops {
  lassign $flop name master_name output_pin output data peers
  set inst [$block findInst [lindex [dict get $mapped $name] 0]]
  foreach {pin reference} $data {
    attach [spare_pin $inst $pin] [resolve $reference]
  }
}

# Item of the change that a spare serves, or ""
proc item_of {spare} {
  global mapped
  dict for {item entry} $mapped {
    if {[lindex $entry 0] eq $spare} {
      return $item
    }
  }
  return ""
}

# A spare buffer takes over the given loads of a net, its input on the net
proc splice {net loads buffer role target} {
  global mapped buffered splice_count
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  incr splice_count
  set new [odb::dbNet_create $block "eco_${role}_$splice_count"]
  foreach iterm $loads {
    attach $iterm $new
  }
  attach [lindex [data_inputs $inst] 0] $net
  attach [output_iterm $inst] $new
  take $buffer
  dict set mapped "$role:[$new getName]" [list $buffer $role $target]
  dict set buffered [$net getName] $buffer
  dict set buffered [$new getName] $buffer
  puts "eco: $buffer ([[$inst getMaster] getName]) takes [llength $loads] loads of [$net getName]"
}

# Loads of a net that belong to the change
proc change_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
        && [item_of [[$iterm getInst] getName]] ne ""} {
      lappend loads $iterm
    }
  }
  return $loads
}

set tap_reach [dbu 15]
set buffered [dict create]
set splice_count 0

# GATE TAPS
# A weak logic gate of the base (drive x1 or below) whose net now runs to loads of the change
# farther than gate_tap_span away hands those loads to a spare buffer beside it, so that the gate
# keeps its own loads' edge and the change's gates see a buffer's over the long run. On the
# release base a NOR2x1 from init_busy, loaded by the bypass's selects in the region, gave 172 ps
# of slew into the region's AO332 on the worst path of the change. Nets with more than wire_loads
# of the change's loads are selects, which the slew repair splits over the region's own buffers,
# and the region's buffers are kept for those.
set gate_tap_span [dbu 20]
set gate_tap_loads 8
set gate_taps 0
set tapped_gates [dict create]
dict for {item entry} $mapped {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [data_inputs $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $tapped_gates [$net getName]] || [dict exists $buffered [$net getName]]} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [is_spare $driver] || [item_of [$driver getName]] ne ""} {
      continue
    }
    set driver_master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [is_register $driver] || [string match BUF* $driver_master]
        || ![regexp {x(1|p[0-9]+)_ASAP7} $driver_master]} {
      continue
    }
    dict set tapped_gates [$net getName] 1
    set loads [change_loads $net]
    set points {}
    foreach load $loads {
      lappend points [center [$load getInst]]
    }
    set span [distance [center $driver] [middle $points]]
    if {[llength $loads] > $gate_tap_loads || $span < $gate_tap_span} {
      continue
    }
    set buffer [pick_buffer [center $driver] {spare_bypass_gatetap_* spare_bypass_tap_* spare_bypass_wire_* spare_g*} $tap_reach]
    if {$buffer ne ""} {
      puts [format "eco: %s (%s) drives %d loads of the change %.1f um away" [$driver getName] $driver_master \
        [llength $loads] [um $span]]
      splice $net $loads $buffer tap [center $driver]
      incr gate_taps
    } else {
      puts [format "eco: no free spare buffer within reach of %s (%s), %d loads of the change %.1f um away" \
        [$driver getName] $driver_master [llength $loads] [um $span]]
    }
  }
}
puts "eco: $gate_taps weak base gates hand the change's loads to tap buffers"

# CHANGED INPUTS
foreach rewire $eco_rewires {
  lassign $rewire sink reference
  set iterm [sink_iterm $sink]
  attach $iterm [resolve $reference near [center [$iterm getInst]]]
}

# UNUSED GATES
# Gates of the old cones that now drive nothing stay where they are, with their inputs on the
# nearest spare tie net, and serve as spares from now on
set retired {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_cone {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      lappend retired [list $name [[$inst getMaster] getName] {*}[center $inst]]
      park $inst
      dict unset old_cone $name
      set swept 1
    }
  }
}
puts "eco: [dict size $mapped] cells and flops mapped, [llength $retired] unused gates parked on ties"

# ROUTING
set rerouted [dict create]

# The router can stop on a pin without access on a net that no edit touched (DRT-1231). Such
# nets lose their wires too, and the route runs again.
proc blocked_nets {message} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach word [split $message " \t\n'\"(),;"] {
    if {$word eq ""} {
      continue
    }
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set split [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && $net ne ""} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc route_touched {log} {
  global touched rerouted reports bottom_layer top_layer
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted $name 1
      incr count
    }
    if {$net ne "NULL"} {
      dict set rerouted $name 1
    }
  }
  set touched [dict create]
  puts "eco: $count nets lose their wires ($log)"
  global_route -end_incremental -congestion_report_file $reports/${log}_congestion.rpt

  # Antennas are cured with metal alone, since a repeater or diode would be a new cell
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $reports/${log}_drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas} message]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked [blocked_nets $message]
    if {[llength $blocked] == 0} {
      error $message
    }
    foreach net $blocked {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] 1
    }
    puts "eco: DRT-1231 on [llength $blocked] nets, which lose their wires for route $attempt"
  }
}

route_touched eco_metal_route
extract
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
puts [format "eco: first route setup %.1f ps, hold %.1f ps, %d slew misses" $eco_setup $eco_hold \
  [sta::max_slew_violation_count]]

# REPAIR
# Only wiring may change: a late function moves to a faster free spare nearby, a tight base net
# hands its new loads to a spare buffer beside its driver, a long new net gets a spare buffer on
# its way, and an early new input waits behind a spare buffer. Each round is routed and extracted
# before the next one looks.
set vt_reach [dbu 10]
set wire_span [dbu 60]
set wire_loads 8
set repair_rounds 8
set setup_margin 10                      ;# ps, for the gap between the stage's extraction and sign-off's
set repair_count 0
set idle_rounds 0

# Same logic, the next faster threshold voltage that is free, no farther than vt_reach beyond the
# spare that it leaves; another drive strength costs drive_step more
proc move_faster {item} {
  global mapped free vt_rank vt_reach drive_step
  lassign [dict get $mapped $item] spare role target
  if {$role eq "flop"} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $spare]
  set master_name [[$inst getMaster] getName]
  set function [function_of $master_name]
  set rank [dict get $vt_rank [vt_of $master_name]]
  set limit [expr {[distance [center $inst] $target] + $vt_reach}]
  set best ""
  set best_cost ""
  dict for {candidate_function names} $free {
    if {[logic_of $candidate_function] ne [logic_of $function]} {
      continue
    }
    set penalty [expr {$candidate_function eq $function ? 0 : $drive_step}]
    foreach name $names {
      set candidate [[ord::get_db_block] findInst $name]
      set candidate_rank [dict get $vt_rank [vt_of [[$candidate getMaster] getName]]]
      set length [distance [center $candidate] $target]
      if {$candidate_rank >= $rank || $length > $limit} {
        continue
      }
      set cost [expr {($rank - $candidate_rank) * $limit + $length + $penalty}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach {pin net} $connections {
    detach [$inst findITerm $pin]
  }
  park $inst
  give_back $spare
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      attach [$best findITerm $pin] $net
    }
  }
  take [$best getName]
  dict set mapped $item [list [$best getName] $role $target]
  puts "eco: $item moves from $spare ($master_name) to [$best getName] ([[$best getMaster] getName])"
  return 1
}

# Loads that a buffer on the way may take: all but the next scan stage
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pins of a path's data part, from its startpoint on: the clock network ends at the last clock pin
proc path_iterms {path_end} {
  set iterms {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    set split [string last / $name]
    if {$split < 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal] && [regexp -nocase {clk$} [[$iterm getMTerm] getName]]} {
      set iterms {}
    }
    lappend iterms $iterm
  }
  return $iterms
}

proc repair_setup {} {
  global buffered tap_reach wire_span wire_loads setup_margin
  set fixes 0
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
      -endpoint_path_count 1] {
    set iterms [path_iterms $path_end]
    for {set index 0} {$index < [llength $iterms]} {incr index} {
      set iterm [lindex $iterms $index]
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [[$iterm getInst] getName]
      set next [lindex $iterms [expr {$index + 1}]]
      if {[dict exists $done $driver] || [dict exists $done [$net getName]]} {
        continue
      }

      # Base path through a net that the compares load
      set loads [change_loads $net]
      if {$next ne "" && [item_of $driver] eq "" && [llength $loads] > 0 && ![dict exists $buffered [$net getName]]
          && [item_of [[$next getInst] getName]] eq ""} {
        set buffer [pick_buffer [center [$iterm getInst]] {spare_bypass_tap_* spare_*} $tap_reach]
        if {$buffer ne ""} {
          splice $net $loads $buffer tap [center [$iterm getInst]]
          dict set done [$net getName] 1
          incr fixes
        }
        continue
      }

      # Path through the change
      set item [item_of $driver]
      if {$item eq ""} {
        continue
      }
      if {[move_faster $item]} {
        dict set done $driver 1
        incr fixes
        continue
      }
      if {[dict exists $buffered [$net getName]] || $next eq ""} {
        continue
      }
      # A buffer on the way serves a few distant loads, and would only slow a wide select
      set loads [data_loads $net]
      if {[llength $loads] == 0 || [llength $loads] > $wire_loads} {
        continue
      }
      set points {}
      foreach load $loads {
        lappend points [center [$load getInst]]
      }
      set start [center [$iterm getInst]]
      set end [middle $points]
      set span [distance $start $end]
      if {$span < $wire_span} {
        continue
      }
      set way [middle [list $start $end]]
      set buffer [pick_buffer $way {spare_bypass_wire_* spare_*} [expr {$span / 4}]]
      if {$buffer ne ""} {
        splice $net $loads $buffer wire $way
        dict set done [$net getName] 1
        incr fixes
      }
    }
  }
  return $fixes
}

# A long net of the change whose far loads see too slow an edge gets a spare buffer half way
proc repair_slew {} {
  global reports buffered mapped tap_reach
  report_check_types -max_slew -violators > $reports/eco_metal_slew.rpt
  set file [open $reports/eco_metal_slew.rpt]
  set text [read $file]
  close $file
  set fixes 0
  set done [dict create]
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line] || ![regexp {^(\S+)} $line -> name]} {
      continue
    }
    set split [string last / $name]
    if {$split < 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend nets [$iterm getNet]
  }

  # Selects within the slew limit are split too. On the gated-SRAM base two selects of about
  # fifty loads each, driven by an INVx2 at 160 to 210 ps, took 170 ps of the worst path and
  # violated nothing, so the stage ended at -40 ps with the region's buffers unused.
  dict for {item entry} $mapped {
    set inst [[ord::get_db_block] findInst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [data_loads [$iterm getNet]]] > 16} {
        lappend nets [$iterm getNet]
      }
    }
  }

  foreach net $nets {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [dict exists $done [$net getName]] || [dict exists $buffered [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1

    # A base net whose slew the change's loads broke hands them to a buffer beside its driver.
    # On the gated-SRAM release base two compare spares saw 261 and 263 ps (limit 260) on nets
    # of base gates that the gate taps leave alone, being stronger than x1 or near.
    if {[item_of [$driver getName]] eq ""} {
      set loads [change_loads $net]
      if {[llength $loads] == 0 || [[$driver getMaster] isBlock]} {
        continue
      }
      set buffer [pick_buffer [center $driver] {spare_bypass_gatetap_* spare_bypass_tap_* spare_bypass_wire_* spare_g*} $tap_reach]
      if {$buffer ne ""} {
        splice $net $loads $buffer tap [center $driver]
        incr fixes
      }
      continue
    }
    set loads [data_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    # A select of the bypass drives some fifty gates in the region: its loads are cut into
    # groups of at most 16 from west to east, and each group takes a buffer of its own
    set groups [expr {int(ceil([llength $loads] / 16.0))}]
    set sorted {}
    foreach load $loads {
      lappend sorted [list [lindex [center [$load getInst]] 0] $load]
    }
    set sorted [lsort -real -index 0 $sorted]
    set start [center $driver]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $sorted] / $groups}]
      set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
      set part {}
      set points {}
      foreach entry [lrange $sorted $first $last] {
        lappend part [lindex $entry 1]
        lappend points [center [[lindex $entry 1] getInst]]
      }
      set way [expr {$groups > 1 ? [middle $points] : [middle [list $start [middle $points]]]}]
      set patterns [expr {$groups > 1 ? {spare_bypass_region_* spare_bypass_wire_* spare_*} : {spare_bypass_wire_* spare_*}}]
      set buffer [pick_buffer $way $patterns [expr {max([distance $start [middle $points]] / 4, [dbu 10.0])}]]
      if {$buffer ne ""} {
        splice $net $part $buffer wire $way
        incr fixes
      }
    }
  }
  return $fixes
}

# Hold is mended only at inputs that the change drives
proc repair_hold {} {
  global mapped eco_rewires
  set sinks [dict create]
  foreach rewire $eco_rewires {
    set iterm [sink_iterm [lindex $rewire 0]]
    dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  }
  dict for {item entry} $mapped {
    set inst [[ord::get_db_block] findInst [lindex $entry 0]]
    foreach iterm [data_inputs $inst] {
      dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
  set fixes 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set iterm [lindex [path_iterms $path_end] end]
    if {$iterm eq "" || ![dict exists $sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    set buffer [pick_buffer [center [$iterm getInst]] {spare_*}]
    if {$buffer ne ""} {
      splice [$iterm getNet] [list $iterm] $buffer hold [center [$iterm getInst]]
      incr fixes
    }
  }
  return $fixes
}

set slew_misses [sta::max_slew_violation_count]
for {set round 1} {$round <= $repair_rounds && ($eco_setup < $setup_margin || $eco_hold < 0 || $slew_misses > 0)} \
    {incr round} {
  global_route -start_incremental
  set fixes [repair_slew]
  if {$eco_setup < $setup_margin} {
    incr fixes [repair_setup]
  }
  if {$eco_hold < 0} {
    incr fixes [repair_hold]
  }
  if {$fixes == 0} {
    global_route -end_incremental
    puts "eco: repair round $round finds no spare that helps"
    break
  }
  incr repair_count $fixes
  route_touched eco_metal_repair_$round
  extract
  set last_setup $eco_setup
  set last_hold $eco_hold
  set last_slew $slew_misses
  set eco_setup [worst_slack -max]
  set eco_hold [worst_slack -min]
  set slew_misses [sta::max_slew_violation_count]
  puts [format "eco: repair round %d, %d changes, setup %.1f ps, hold %.1f ps, %d slew misses" $round $fixes \
    $eco_setup $eco_hold $slew_misses]
  if {$eco_setup < $last_setup + 0.5 && $eco_hold < $last_hold + 0.5 && $slew_misses >= $last_slew} {
    incr idle_rounds
    if {$idle_rounds >= 2} {
      puts "eco: two repair rounds gain nothing, so the repair ends"
      break
    }
  } else {
    set idle_rounds 0
  }
}

# RESULTS
puts "eco: cells mapped [llength $eco_cells], flops mapped [llength $eco_flops], repair changes $repair_count"
set by_master [dict create]
dict for {item entry} $mapped {
  dict incr by_master [[[$block findInst [lindex $entry 0]] getMaster] getName]
}
set counts {}
foreach master [lsort [dict keys $by_master]] {
  lappend counts "$master [dict get $by_master $master]"
}
puts "eco: spares used [dict size $mapped]: [join $counts {, }]"
set substituted {}
dict for {item master_name} $asked {
  set spare_master [[[$block findInst [lindex [dict get $mapped $item] 0]] getMaster] getName]
  if {[function_of $spare_master] ne [function_of $master_name] && ![string match SDF* $spare_master]} {
    lappend substituted "$item [function_of $master_name] on [function_of $spare_master]"
  }
}
puts "eco: [llength $substituted] cells on another drive strength[expr {[llength $substituted] > 0 ? ": [join $substituted {, }]" : ""}]"
set distances {}
dict for {item entry} $mapped {
  lassign $entry spare role target
  lappend distances [um [distance [center [$block findInst $spare]] $target]]
}
set distances [lsort -real $distances]
puts [format "eco: distance from the wanted place, median %.1f um, worst %.1f um" \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
puts "eco: nets rerouted [dict size $rerouted], cells [llength [$block getInsts]] (base $base_cell_count)"
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $eco_setup $eco_hold]

report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/eco_routed_setup.rpt

set through {}
dict for {item entry} $mapped {
  set iterm [output_iterm [$block findInst [lindex $entry 0]]]
  lappend through "[lindex $entry 0]/[[$iterm getMTerm] getName]"
}
report_checks -path_delay max -through [get_pins $through] -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/eco_bypass_setup.rpt
report_checks -path_delay min -through [get_pins $through] -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/eco_bypass_hold.rpt

# Spares of the change, and their distance from the wanted place
set spare_file [open $reports/eco_spares_used.txt w]
puts $spare_file [format "%-56s %-8s %-24s %-28s %-22s %s" item role patch_master spare master distance_um]
dict for {item entry} $mapped {
  lassign $entry spare role target
  set inst [$block findInst $spare]
  set patch_master [expr {[dict exists $asked $item] ? [dict get $asked $item] : "-"}]
  puts $spare_file [format "%-56s %-8s %-24s %-28s %-22s %.2f" $item $role $patch_master $spare \
    [[$inst getMaster] getName] [um [distance [center $inst] $target]]]
}
close $spare_file

set retired_file [open $reports/eco_retired_gates.txt w]
foreach entry $retired {
  lassign $entry name master x y
  puts $retired_file [format "%s %s %.3f %.3f" $name $master [um $x] [um $y]]
}
close $retired_file

set register_file [open $reports/eco_registers.txt w]
foreach flop $eco_flops {
  puts $register_file [lindex [dict get $mapped [lindex $flop 0]] 0]
}
close $register_file

# Tie nets, free spares and the parked gates take dont_touch again, the spares in use do not
foreach name [dict keys $lifted_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![string match SDF* $master_name] && [is_free $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach entry $retired {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}

# The spare flops were stitched with the base, so the chains stay as they are
file copy -force $::env(BASE_CHAINS) $reports/scan_chains.txt

save_stage 6_final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
write_spef $build_dir/6_final.spef
stage_report 6_final
