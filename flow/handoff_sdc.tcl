source [file join [file dirname [info script]] common.tcl]

set mode_sdc $::env(MODE_SDC)
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set out_dir $::env(HANDOFF_DIR)
set ::clock_tree_built 1

read_physical
read_libraries ss
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
read_sdc $mode_sdc

# MODE CONSTRAINTS
# Written as the timer holds them, so that the file stands alone. Each port
# budget then names the register clock pin nearest the mean arrival at SS,
# where the source files only give the rule for finding it.
write_sdc -no_timestamp $out_dir/mee_$mode.sdc
puts [format "handoff: %s mode at SS, setup slack %.1f ps, hold slack %.1f ps" $mode \
  [worst_slack -max] [worst_slack -min]]
