source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/reports
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc read_text {path} {
  set source [open $path r]
  set text [read $source]
  close $source
  return $text
}

proc first_difference {expected found} {
  set length [expr {max([llength $expected], [llength $found])}]
  for {set i 0} {$i < $length} {incr i} {
    if {[lindex $expected $i] ne [lindex $found $i]} {
      return "at $i: expected {[lindex $expected $i]}, found {[lindex $found $i]}"
    }
  }
  return ""
}

# PORTS OF THE NETLIST
# Bit by bit, in the order of the module header, each bus from its left
# index to its right one
set text [read_text $out_dir/mee.v]
set start [string first "module mee (" $text]
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
  error "no module mee in $out_dir/mee.v"
}
set module [string range $text $start $end]
if {![regexp {^module mee \(([^;]*)\);} $module -> header]} {
  error "module header of mee not read"
}
set declared [dict create]
foreach {line direction range left right name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $module] {
  dict set declared $name [list $direction $left $right]
}
set netlist_ports {}
foreach name [split [string map {, " "} $header]] {
  if {$name eq ""} {
    continue
  }
  if {![dict exists $declared $name]} {
    error "port $name of the header has no declaration"
  }
  lassign [dict get $declared $name] direction left right
  if {$left eq ""} {
    lappend netlist_ports [list $name $direction]
    continue
  }
  set step [expr {$left >= $right ? -1 : 1}]
  for {set bit $left} {$bit != $right + $step} {incr bit $step} {
    lappend netlist_ports [list "$name\[$bit\]" $direction]
  }
}
set sorted_ports [lsort -index 0 $netlist_ports]
puts "netlist: [llength $netlist_ports] port bits in [dict size $declared] ports"

set linked {}
foreach line [split [string trim [read_text $work_dir/netlist_ports.txt]] "\n"] {
  lappend linked [list [lindex $line 0] [lindex $line 1]]
}
set difference [first_difference $sorted_ports [lsort -index 0 $linked]]
if {$difference ne ""} {
  fail "netlist header and linked netlist differ $difference"
}

# LEF ABSTRACT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $out_dir/mee.lef
set master [[ord::get_db] findMaster mee]
if {$master eq "NULL"} {
  error "no macro mee in $out_dir/mee.lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "lef: macro mee %.3f x %.3f um, class %s" [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}] [$master getType]]

set lef_ports {}
set edges [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$box yMax] == [$master getHeight]} {
        lappend sides north
      } elseif {[$box yMin] == 0} {
        lappend sides south
      } elseif {[$box xMin] == 0} {
        lappend sides west
      } elseif {[$box xMax] == [$master getWidth]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  if {$type in {POWER GROUND}} {
    dict set supplies $name [list $type [lsort -unique $layers] [llength $layers]]
    continue
  }
  lappend lef_ports [list $name [string tolower [$mterm getIoType]]]
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    fail "pin $name lies on {$sides}"
    continue
  }
  foreach layer [lsort -unique $layers] {
    dict lappend edges "$sides $layer" $name
  }
}
set difference [first_difference $sorted_ports $lef_ports]
if {$difference ne ""} {
  fail "LEF pins differ from the netlist's ports $difference"
}

# Pins by edge and layer. Upright layers serve the north and south edges,
# flat ones the west and east.
foreach key [lsort [dict keys $edges]] {
  lassign $key side layer
  set count [llength [dict get $edges $key]]
  puts "lef: $side edge, $layer, $count pins"
  if {$side in {north south} && $layer ni $pin_layers_vertical} {
    fail "$count pins on the $side edge use $layer"
  }
  if {$side in {west east} && $layer ni $pin_layers_horizontal} {
    fail "$count pins on the $side edge use $layer"
  }
  if {$side eq "inside"} {
    fail "$count pins on $layer do not reach the edge"
  }
}

# Supply pins: the straps of the grid's top layer
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] found_type layers shapes
  puts "lef: supply pin $name ($found_type) on $layers, $shapes shapes"
  if {$found_type ne $type || $layers ne [list $grid_top_layer]} {
    fail "supply pin $name is $found_type on {$layers}, not $type on $grid_top_layer"
  }
}

# LIBERTY VIEWS
# Each corner gives the same pins in the netlist's order and the same arcs.
# Its clock-to-output must be of its own corner, so the worst of them
# falls from SS to TT to FF.
set arc_counts {}
set clock_to_output {}
foreach corner {ss tt ff} {
  set path $out_dir/mee_$corner.lib
  read_liberty $path
  set library [sta::find_liberty mee_$corner]
  if {$library eq "NULL"} {
    error "no library mee_$corner in $path"
  }
  set cell [$library find_liberty_cell mee]
  if {$cell eq "NULL"} {
    error "no cell mee in $path"
  }

  set lib_ports {}
  set supply_pins 0
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      incr supply_pins
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        lappend lib_ports [list [sta::get_name $member] [sta::liberty_port_direction $member]]
      }
      $members finish
    } else {
      lappend lib_ports [list [sta::get_name $port] [sta::liberty_port_direction $port]]
    }
  }
  $ports finish
  set difference [first_difference $netlist_ports $lib_ports]
  if {$difference ne ""} {
    fail "pins of mee_$corner.lib differ from the netlist's ports $difference"
  }

  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set counts [lmap role [lsort [dict keys $roles]] {list $role [dict get $roles $role]}]
  lappend arc_counts $counts
  set total [tcl::mathop::+ {*}[dict values $roles]]
  puts "liberty: [string toupper $corner] [llength $lib_ports] pins, $supply_pins supply pins, $total arcs ([join $counts {, }])"

  set worst 0.0
  foreach {match value} [regexp -all -inline \
      {timing_type : rising_edge;[^\}]*?cell_rise\([^)]*\) \{\s*values\("([0-9.]+)[,"]} [read_text $path]] {
    set worst [expr {max($worst, $value)}]
  }
  puts [format "liberty: %s worst clock-to-output %.1f ps at the smallest load and slew" [string toupper $corner] $worst]
  lappend clock_to_output $worst
}

if {[llength [lsort -unique $arc_counts]] != 1} {
  fail "the corners have different arcs"
}
lassign $clock_to_output slow typical fast
if {!($slow > $typical && $typical > $fast && $fast > 0)} {
  fail "clock-to-output does not fall from SS to FF: $clock_to_output ps"
}

if {$failures > 0} {
  puts "FAIL: $failures problems in the LEF and Liberty views"
  exit 1
}
puts "PASS: LEF and Liberty views read back, pins match the netlist's ports"
