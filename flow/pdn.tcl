source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_pins ""

# CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "mee_slice"} {
  # SLICE GRID
  # Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
  # supply pins, which the top joins from M7.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # fakerams: their M4 supply pins meet the core's M5 straps over them
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # TOP GRID
  # Rails on M1 and M2 and a mesh on M7 to M9 over everything. M5 and M6
  # stay with the slices, so the rails join M7 through via stacks. The M9
  # straps are the supply pins, where the bumps land. No signal uses M8 or
  # M9, so their straps stand twice as dense as M7's: the current from a
  # bump then spreads sideways over twice the metal to the die's edges.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  # Cut pitches keep pdngen's via arrays within the kit's cut spacing: V6
  # needs 45 nm between cuts, V8 more than its default array gives
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Slices: their M6 pins meet the M7 straps
  define_pdn_grid -name slice -voltage_domains CORE -macro -cells {mee_slice} -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

  # fakerams: straps of their own on M5 and M6 carry their M4 pins up to M7
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
