source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# The clock tree stands, so the constraints take the registers' mean arrival
set ::clock_tree_built 1
load_stage 4_cts {ss ff}

# Settings that only the layout tool knows come from a hook of the tools
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

set reports $build_dir/reports
set_wire_rc -clock -layer M5

# LAYERS
# M1 carries the cells' pins and rails only. The slice keeps M7 free for
# the top's wires over it, and the top routes to M7.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity held back from the global router. M2 loses a quarter more than
# the rest to the cells' pin access between its rails, and M3, which
# takes the macros' pin escapes in the channels, an eighth more.
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.375

# GLOBAL ROUTE
global_route -congestion_iterations 100 \
  -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# Repairs on global routes, with the changed nets routed again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
stage_report 5_1_grt

# ANTENNAS
# The kit's technology LEF states no antenna rules and its library has no
# diode, so the check should find nothing on ASAP7. Anything that it does
# find is repaired before detailed routing.
set antenna_nets [check_antennas -report_file $reports/5_1_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 10
  check_antennas -report_file $reports/5_1_antennas_repaired.rpt
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Filler cells only: decap cells dropped in after routing can break spacing
# to the wires already there. Each gap takes the threshold voltage of its
# neighbours' implant, so fillers of all three are given.
set fillers {}
foreach vt $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

proc save_final {} {
  global build_dir
  save_stage 6_final
  write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
}

# Written before extraction, which drops the router's patches
save_final

# POST-ROUTE REPAIR
proc extract {} {
  global platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Pins of every net and place and master of every instance, to find the
# nets that a repair touched
proc layout_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set snapshot net:[$net getName] [lsort $pins]
  }
  return $snapshot
}

proc touched_nets {before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set key inst:[$inst getName]
      if {![dict exists $before $key] || [dict get $before $key] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set moved 1
      }
    }
    set key net:[$net getName]
    if {$moved || ![dict exists $before $key] || [dict get $before $key] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  return $touched
}

extract
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "route: extracted setup %.1f ps, hold %.1f ps, %d slew misses" $setup_slack $hold_slack $slew_misses]

# A miss on the extracted wires is repaired in one round. The repair works
# on the extracted parasitics, only the nets that it touched lose their
# wires, and the router then completes them around the rest. Setup is
# repaired to a margin of the level's settings, and hold below the floor
# to the route stage's hold margin (backend.tcl, or the level's settings).
if {$setup_slack < $route_setup_margin || $hold_slack < $route_hold_floor || $slew_misses > 0} {
  remove_fillers
  global_route -start_incremental
  set before [layout_snapshot]
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  set touched [touched_nets $before]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: repair touched [llength $touched] nets"
  global_route -end_incremental -congestion_report_file $reports/5_3_congestion_eco.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_3_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $fillers
  global_connect
  check_placement -verbose
  save_final
  extract
}

# PARASITICS AND REPORTS
write_spef $build_dir/6_final.spef
stage_report 6_final
