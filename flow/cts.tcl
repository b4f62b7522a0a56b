source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage 3_place {ss ff}

# Settings that only the layout tool knows come from a hook of the tools
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 and
# above, and M5's 19 ohm/um is nearer to what the router gives it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK GATES
# The RTL's gates are ICGx1, which gave edges of over 60 ps at the slow
# corner on their own into the first buffer of a gated branch. The tree
# builder sizes no gate, so each takes the next size here.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
foreach gate [instances_of ICGx1_ASAP7_75t_R] {
  $gate swapMaster $gate_master
}

# TREE
# Clock buffers are LVT, to keep the insertion delay short without adding
# to the SLVT share. Sign-off holds clock pins to 60 ps at the typical
# corner, and the tree aims at 45 ps at the slow one. In the slice no tree
# wire runs over 40 um, because wide gated branches came out of routing up
# to 15 ps slower than the builder's estimate. The top allows 60 um: at
# 40 um ten buffers stood between the root and the far slices, and at 80 um
# trunk edges reached 61 ps.
#
# The SRAMs stay on the tree. This builder lands their clock pins among the
# registers' arrivals; hung on register leaves after the tree instead, they
# pushed those leaves past the slew limit. At the top it balances each
# slice by the clock tree delay of the slice's Liberty view.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30                    ;# keeps port registers within sign-off's 30 ps of the mean
set tree_wire [dict get {mee_slice 40 mee 60} $level]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew 45 -distance_between_buffers $tree_wire

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

save_stage 4_cts

estimate_parasitics -placement
stage_report 4_cts
