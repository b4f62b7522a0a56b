source [file join [file dirname [info script]] .. flow common.tcl]

set limit 35.0                           ;# percent of cells, the specification's
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

read_physical
read_db $build_dir/$stage.odb

# The level's own logic cells: fill, taps, SRAMs and slices are left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    error "[$inst getName]: no threshold voltage in [$master getName]"
  }
  dict incr counts $vt
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set summary [format "%s %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $level $stage $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]

if {$share > $limit} {
  puts "FAIL: $summary"
  exit 1
}
puts "PASS: $summary"
