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
