source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_pdn ""

# SCAN SWAP
# Each candidate takes its scan twin of the same drive and threshold
# voltage. The twin has two more pins, which swapMaster refuses, so the
# flop is built again under its own name with its nets. SE and SI stay open
# until the chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  set master [$inst getMaster]
  set scan [$db findMaster [scan_master [$master getName]]]
  if {$scan eq "NULL"} {
    error "no scan flop for $name ([$master getName])"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
global_connect

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: kept off the chains: [$inst getName] ([[$inst getMaster] getName])"
    incr kept
  }
}
puts "scan: $swapped flops swapped, $kept kept off the chains"

save_stage 2_5_scan
