# SETTINGS
foreach name {LEVEL RTL_FILES SDC OUT_DIR PLATFORM_DIR THREADS} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir $out_dir/reports
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner of the three threshold voltages, with the macros read last so that the cells
# set the units
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "mee_slice"} {
  set macros {fakeram_32x46 fakeram7_128x64}
} else {
  set macros {fakeram_256x64 fakeram_256x128}
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Layout swaps every DFFHQN for the SDFH of its size, so flops without a scan twin stay out.
# Latches, negative-edge flops and asynchronous flops have no place in the design, scan flops
# and clock gates come only from the layout and the RTL, and the smallest sizes are left out
# for routability, as in the layout's repairs.
set_dont_use {DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
# Registers keep their names and polarity, so that equivalence and sign-off's RTL check pair
# them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top takes each slice as a black box that is hardened on its own
if {$level eq "mee"} {
  read_rtl -top $level -blackbox mee_slice {*}$::env(RTL_FILES)
} else {
  read_rtl -top $level {*}$::env(RTL_FILES)
}
link_design $level
read_sdc -read_dir /opt/signoff $::env(SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$level.v
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_estimate > $out_dir/reports/estimate.txt
report_wns > $out_dir/reports/wns.txt
report_tns >> $out_dir/reports/wns.txt
