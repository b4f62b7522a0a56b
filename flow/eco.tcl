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
set db [ord::get_db]

# Cells of the base, by name: whatever else but fill is in the end was added by the change
set base_names [dict create]
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] 1
}
proc added_cells {} {
  global base_names
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $base_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}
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

# Timing of the base, on its own extracted wires
extract
set base_setup [worst_slack -max]
set base_hold [worst_slack -min]
puts [format "eco: base setup %.1f ps, hold %.1f ps" $base_setup $base_hold]

# The net of a buffer tree that comes nearest the ECO region. Every net of the tree carries the
# same value, and a tap there keeps a new load off the long wires of a distant driver.
proc nearest_tap {net} {
  global eco_x eco_y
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
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $eco_x) + abs(([$box yMin] + [$box yMax]) / 2 - $eco_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
      set inst [$iterm getInst]
      # Hold buffers delay on purpose, so the tree stops at them
      if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]
          && ![string match hold* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Below this setup slack in the base a register's net counts as tight
set tight_slack 100

# On a tight net, the net of a buffer tree whose driver has the most setup slack, the root only
# where the tree has no buffer. A compare beside the request unit's registers loads their nets,
# some of which start the base's tightest paths, and the registers' QN is weak (a tag
# allocation path lost 57 ps to three new loads there), so the new load goes on a buffer.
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
      } elseif {[string match BUFx* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

# A reference of the patch: a net of the base, a port, an instance's pin or a net of the change.
# A distant load taps the nearest net of the driver's buffer tree, a compare the one with most
# slack.
proc tap_net {net tap} {
  switch $tap {
    near {return [nearest_tap $net]}
    slack {return [slack_tap $net]}
  }
  return $net
}

proc resolve {reference {tap near}} {
  global new_nets
  set kind [lindex [split $reference :] 0]
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      return [tap_net [find_net $name] $tap]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port net for $name"
      }
      return [tap_net [$bterm getNet] $tap]
    }
    pin {
      set split [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $name"
      }
      return [tap_net [$iterm getNet] $tap]
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
      }
      return [dict get $new_nets $name]
    }
  }
  error "unknown reference $reference"
}

proc sink_iterm {sink} {
  set split [string last / $sink]
  set inst [find_inst [string range $sink 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $sink [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $sink"
  }
  return $iterm
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ECO REGION
# The room beside the tensor table's read data, where the bypass bank's region part stands. The
# base's spares stage took the floorplan's partial blockage off, since the legalizer keeps every
# cell off a placement blockage, partial or not.
set eco_box ""
foreach inst [$block getInsts] {
  if {[string match spare_bypass_region_* [$inst getName]]} {
    set box [$inst getBBox]
    if {$eco_box eq ""} {
      set eco_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $eco_box x0 y0 x1 y1
      set eco_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$eco_box eq ""} {
  error "no bypass bank region part in the base database"
}
lassign $eco_box eco_x0 eco_y0 eco_x1 eco_y1
set eco_x [expr {($eco_x0 + $eco_x1) / 2}]
set eco_y [expr {($eco_y0 + $eco_y1) / 2}]
puts [format "eco: region %.2f %.2f to %.2f %.2f um" [um $eco_x0] [um $eco_y0] [um $eco_x1] [um $eco_y1]]

# OLD CONES
# Gates that fed the changed inputs, back to registers, macros and ports
set old_cone {}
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

remove_fillers
global_route -start_incremental
set new_nets [dict create]

# Nets whose pins change lose their wires later, and are routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# NEW GATES
# The compares that feed the new registers stay beside the registers that they compare, so that
# only the registered matches cross the north strip. The rest starts in the middle of the ECO
# region, and legalization spreads it there.
set near_source [compare_cells $eco_cells $eco_flops]

foreach cell $eco_cells {
  lassign $cell name master_name output_pin output connections source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $eco_x $eco_y
  $inst setPlacementStatus PLACED
  [$inst findITerm $output_pin] connect [resolve $output]
}
foreach cell $eco_cells {
  lassign $cell name master_name output_pin output connections source
  set inst [$block findInst $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference [expr {[dict exists $near_source $name] ? "slack" : "near"}]]
  }
}

# Each compare gate goes to the middle of what drives it, inputs first
proc driver_center {net} {
  set inst [driver_inst $net]
  if {$inst eq "NULL"} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach cell $eco_cells {
  set name [lindex $cell 0]
  if {![dict exists $near_source $name]} {
    continue
  }
  set inst [$block findInst $name]
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set center [driver_center [$iterm getNet]]
      if {$center ne ""} {
        incr x [lindex $center 0]
        incr y [lindex $center 1]
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
puts "eco: [dict size $near_source] compare gates placed beside their inputs"

# NEW REGISTERS
# A new flop takes the scan twin of its cell and stands beside the compare that feeds it,
# because the lookup's tensor arrives late in its cycle and the registered match has the whole
# next cycle to reach the data selects. It joins the clock leaf of the nearest register that
# synthesis clocks alike, and the scan chain right behind that register.
set chains [read_chains $::env(BASE_CHAINS)]

set new_registers {}
foreach flop $eco_flops {
  lassign $flop name master_name output_pin output data peers
  set flop_x $eco_x
  set flop_y $eco_y
  foreach {pin reference} $data {
    if {$pin eq "D"} {
      set center [driver_center [resolve $reference none]]
      if {$center ne ""} {
        lassign $center flop_x flop_y
      }
    }
  }
  set nearest ""
  set nearest_distance 0
  foreach peer $peers {
    set inst [find_inst $peer]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $flop_x) + abs(([$box yMin] + [$box yMax]) / 2 - $flop_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  # The registered match drives its select across the north strip to the ECO region, 175 um,
  # so the flop takes the strongest size of its scan twin rather than buffers on the wire
  regsub {x[0-9]+_} [scan_master $master_name] x4_ strong_name
  set master [$db findMaster $strong_name]
  if {$master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  # Brackets in a register's name are escaped in the database, as in the base's own registers,
  # so that the netlist and the parasitics written from it name the flop alike
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend new_registers [$inst getName]
  $inst setLocation $flop_x $flop_y
  $inst setPlacementStatus PLACED
  [$inst findITerm $output_pin] connect [resolve $output]
  foreach {pin reference} $data {
    [$inst findITerm $pin] connect [resolve $reference none]
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  # Chain order: the peer, the new flop, then the peer's old successor
  touch [chain_insert chains $inst $nearest]
  puts "eco: $name on the chain behind [$nearest getName], clock net [[[$inst findITerm CLK] getNet] getName]"
}

set register_file [open $reports/eco_registers.txt w]
puts $register_file [join $new_registers \n]
close $register_file

write_chains $reports/scan_chains.txt $chains

# CHANGED INPUTS
foreach rewire $eco_rewires {
  lassign $rewire sink reference
  set iterm [sink_iterm $sink]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference]
}

# SWEEP
# Gates of the old cones that now drive nothing go, until none is left
set removed {}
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
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed $name
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      dict unset old_cone $name
      set swept 1
    }
  }
}
global_connect
puts "eco: [llength [added_cells]] cells added, [llength $removed] removed"
set removed_file [open $reports/eco_removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file

# LEGALIZATION
# Only the new cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REPAIR, LEGALIZATION AND ROUTING
# Only what the change added may be sized or buffered, and only the new cells may move. The
# base's own cells and wires stay as they are.
set base_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_names [$inst getName]]} {
    lappend base_cells [$inst getName]
  }
}
set changed_count [llength [added_cells]]

proc legalize_added {} {
  global base_names
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets of the new cells and those that the edits touched lose their wires, and are routed
# again around the rest
proc route_touched {log} {
  global touched reports bottom_layer top_layer vt_flavors
  set block [ord::get_db_block]
  foreach inst [added_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        touch [$iterm getNet]
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets lose their wires"
  global_route -end_incremental -congestion_report_file $reports/${log}_congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/${log}_drc.rpt -droute_end_iter 64 -verbose 1

  set fillers {}
  foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# First slew and sizing on the placement's estimate, which reads the new wires pessimistically
set_dont_touch [get_cells $base_cells]
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "sizeup,swap,vt_swap"
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells $base_cells]

# SPARES FOR THE REPAIR BUFFERS
# Each buffer that repair added hands its nets to the nearest free spare buffer of the base within
# 20 um, and goes: the base's spares are there for such buffers, and each one taken is a cell
# that the change does not add.
set free_buffers {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [string match BUFx* [[$inst getMaster] getName]]
      && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend free_buffers $inst
  }
}
set taken 0
foreach inst [added_cells] {
  if {![string match BUFx* [[$inst getMaster] getName]] || [string match eco_cell_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance [dbu 20.0]
  foreach spare $free_buffers {
    set spare_box [$spare getBBox]
    set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $spare
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set tie [[$nearest findITerm A] getNet]
  $nearest setDoNotTouch 0
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
    [$nearest findITerm A] disconnect
    $tie setDoNotTouch 1
  }
  odb::dbInst_destroy $inst
  [$nearest findITerm A] connect $input
  [$nearest findITerm Y] connect $output
  touch $input
  touch $output
  touch $tie
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $nearest]
  incr taken
}
puts "eco: $taken repair buffers moved onto spare buffers"
legalize_added
route_touched eco_route

extract
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $eco_setup $eco_hold]
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/eco_routed_setup.rpt

# A miss on the extracted wires is repaired in one more round, with buffers
if {$eco_setup < 0 || $eco_hold < 0} {
  remove_fillers
  global_route -start_incremental
  set_dont_touch [get_cells $base_cells]
  repair_timing -setup

  # Hold is repaired only where it fails: with a margin the repair also pads paths of the base
  # that meet hold, far from the change
  if {$eco_hold < 0} {
    repair_timing -hold -hold_margin 0
  }
  unset_dont_touch [get_cells $base_cells]
  legalize_added
  route_touched eco_repair

  extract
  set eco_setup [worst_slack -max]
  set eco_hold [worst_slack -min]
  puts [format "eco: repaired setup %.1f ps, hold %.1f ps" $eco_setup $eco_hold]
}
puts "eco: repair added [expr {[llength [added_cells]] - $changed_count}] cells"

# PATHS THROUGH THE CHANGE
set through {}
foreach inst [added_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_checks -path_delay max -through [get_pins $through] -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/eco_bypass_setup.rpt
report_checks -path_delay min -through [get_pins $through] -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/eco_bypass_hold.rpt

save_stage 6_final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
write_spef $build_dir/6_final.spef
stage_report 6_final
