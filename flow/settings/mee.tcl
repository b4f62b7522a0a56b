# FLOORPLAN
set slice_channel 5.4                    ;# rounded up to the pin grid; the specification allows 10 um
set core_margin 1.08
set tap_distance 25
set row_min_width 14.0
set south_area_per_port_bit 0.6          ;# scan flop, port buffer and a hold buffer, um2
set south_density 0.3
set controller_zone_share 0.5            ;# of the south edge, in its middle

# MACROS
set macro_halo 0.54
set vertical_layers {M3 M5 M7}
set channel_track_share 0.6
set eco_cells 300                        ;# room kept for the functional ECO
set eco_density 0.5

# PINS
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_spacing_tracks 2

# POWER
set grid_top_layer M9

# SCAN
set scan_chains 24
set scan_chain_max_length 400
set key_scan_chain 23                    ;# the key_clk flops, kept apart

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.45

# SPARES
set spare_distance 60.0
set spare_share 0.01
set placed_cells_estimate 36341

# Bypass bank: for each master, the larger count of release 1.0's ECO stage (its added cells,
# with the threshold voltages that repair gave them) and of the change's synthesized cones, with a
# quarter more, rounded up, in the part where the stage used it. The cones are those of the
# current RTL. Cells that stood in the ECO region form its region part, the rest its compare
# part, and its buffers off the region the wire buffers. The region part also holds 16 BUFx4 for
# the bypass's four selects of about fifty loads each, which release 1.0 drove with gates that
# repair had sized up.
set bank_region {
  AND2x2_ASAP7_75t_L 2 AND2x2_ASAP7_75t_R 3 AND2x4_ASAP7_75t_R 2 AND2x4_ASAP7_75t_SL 2
  AND3x1_ASAP7_75t_R 3 AND3x1_ASAP7_75t_SL 3 AND3x2_ASAP7_75t_R 2 AND3x4_ASAP7_75t_L 2
  AND3x4_ASAP7_75t_SL 2 AND4x1_ASAP7_75t_L 2 AND4x1_ASAP7_75t_R 18 AND4x1_ASAP7_75t_SL 3
  AND5x1_ASAP7_75t_L 7 AND5x1_ASAP7_75t_R 13 AND5x1_ASAP7_75t_SL 2 AO21x1_ASAP7_75t_R 67
  AO21x2_ASAP7_75t_R 2 AO21x2_ASAP7_75t_SL 2 AO32x1_ASAP7_75t_R 3 AO332x1_ASAP7_75t_L 7
  AO332x1_ASAP7_75t_R 62 AO332x1_ASAP7_75t_SL 2 AOI211x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 67
  INVx2_ASAP7_75t_L 2 INVx2_ASAP7_75t_SL 2 INVx4_ASAP7_75t_SL 2 NOR2x1_ASAP7_75t_R 3
  OA21x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 3 BUFx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_R 2
  BUFx3_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 8 BUFx4_ASAP7_75t_L 8
}
set bank_compare {
  AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 3 AND4x1_ASAP7_75t_R 3 AND5x1_ASAP7_75t_L 3
  AND5x1_ASAP7_75t_R 7 AO21x1_ASAP7_75t_R 4 AO221x1_ASAP7_75t_R 13 AO32x1_ASAP7_75t_L 2
  AO32x1_ASAP7_75t_R 53 AO33x2_ASAP7_75t_L 2 AO33x2_ASAP7_75t_R 10 INVx1_ASAP7_75t_R 15
  INVx1_ASAP7_75t_SL 2 INVx2_ASAP7_75t_SL 1 NAND2x1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 10 OA21x2_ASAP7_75t_R 3 OA33x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_L 3
  OR2x2_ASAP7_75t_R 3 OR3x1_ASAP7_75t_R 3 OR4x1_ASAP7_75t_R 3 OR5x1_ASAP7_75t_L 2
  OR5x1_ASAP7_75t_R 7 OR5x1_ASAP7_75t_SL 2
}
set bank_wire {
  BUFx2_ASAP7_75t_L 4 BUFx2_ASAP7_75t_R 7 BUFx3_ASAP7_75t_L 2 BUFx3_ASAP7_75t_R 9
  BUFx3_ASAP7_75t_SL 2
}
set bank_tap {BUFx2_ASAP7_75t_R 8 BUFx2_ASAP7_75t_L 8}
set bank_flops {SDFHx4_ASAP7_75t_R 5}
set bank_tie_fanout 16                   ;# spare cells on one tie cell
# A register whose D logic the change alters stands beside the ECO region when placement would
# put it farther than this from the region's middle (um): the change's run to it is then short
set bypass_keep_distance 40.0
# Gate taps: one buffer beside each weak base gate whose net the change's region part reads from at
# least this far (um, Manhattan, from the region's middle)
set bank_gate_tap_span 20.0
set bank_gate_tap_master BUFx2_ASAP7_75t_L

# ROUTING
set route_setup_margin 25                ;# ps of setup that the route stage repairs to
# Sign-off read the top's hold at +3.7 ps (scan_in[23] into the key load's first chain flop) after
# the route stage had repaired to 6 ps, where release 1.1 stood at +12.1 ps. The top's route stage
# therefore repairs hold to 12 ps, which only a handful of port paths needs.
set route_hold_floor 12.0
set route_hold_margin 12.0
