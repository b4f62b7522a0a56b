source [file join [file dirname [info script]] common.tcl]

load_stage 2_6_spares ""
set block [ord::get_db_block]

# FIRST PLACEMENT
# Wire length only: it gives the flops places to order the chains by
global_placement -density $place_density

# DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
  puts "stitch: [llength $flops] scan flops on $clock"
}

# CHAINS PER DOMAIN
# The top keeps key_clk on a chain of its own, so no chain crosses clocks.
set chain_sets {}
if {$level eq "mee"} {
  set core_chains {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    if {$index != $key_scan_chain} {
      lappend core_chains $index
    }
  }
  lappend chain_sets core_clk $core_chains key_clk [list $key_scan_chain]
} else {
  set all_chains {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    lappend all_chains $index
  }
  lappend chain_sets core_clk $all_chains
}
foreach clock [dict keys $domains] {
  if {![dict exists $chain_sets $clock]} {
    error "scan flops on $clock have no chain"
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one domain are cut into columns of equal count from west to
# east, one chain a column. A chain runs south along the column's west half
# and back north along its east half, so both ends are near the north edge,
# where its scan pins are.
proc order_chains {flops count} {
  set located {}
  foreach inst $flops {
    lappend located [concat [location $inst] [list $inst]]
  }
  set located [lsort -real -index 0 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set column [lrange $located $first $last]
    set half [expr {[llength $column] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $column $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 2]
    }
    lappend chains $order
  }
  return $chains
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# STITCHING
# SDFHx* has only QN, so every stage inverts the shifted data.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build_dir/reports/scan_chains_stitch.txt w]
foreach {clock chain_indices} $chain_sets {
  set flops [dict get $domains $clock]
  set chains [order_chains $flops [llength $chain_indices]]
  foreach index $chain_indices order $chains {
    # An over-long chain is stitched all the same and left to the floorplan
    # check, so that the rest of the layout can go on
    if {[llength $order] > $scan_chain_max_length} {
      puts "stitch: WARNING chain $index holds [llength $order] flops, over $scan_chain_max_length"
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      # A spare flop's output drives only the chain
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out was tied low in the RTL. The port gets a net of its own, a
    # tie cell left driving nothing goes, and a buffer drives the port from
    # the chain's last flop.
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_bterm getNet]
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $out_bterm connect $out_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts $report "chain $index $clock [llength $order] [join [lmap inst $order {$inst getName}] { }]"
    puts "stitch: chain $index on $clock, [llength $order] flops"
  }
}
close $report

# SCAN ENABLE
set enable_net [port_net scan_en]
foreach flops [dict values $domains] {
  foreach inst $flops {
    [$inst findITerm SE] connect $enable_net
  }
}
global_connect

save_stage 3_1_stitch
