# FLOORPLAN
set core_utilization 0.56                ;# cells, taps and macros over the core
# The outline that the starting utilization gave at RTL freeze (die 125.28 x 124.74 um). Later
# RTL keeps it, so that the top's floorplan does not move: the SRAM clock gates of release 1.2
# grew the cells enough to step the derived core by a grid each way.
set core_outline {123.12 122.58}
set core_aspect 1.0                      ;# height over width
set core_margin 1.08                     ;# four rows between die and core
set tap_distance 25
set row_min_width 14.0                   ;# shorter row pieces get no tap and are dropped

# MACROS
set macro_halo 0.54                      ;# on sides without pins
set vertical_layers {M3 M5}              ;# tracks that take the pins' escapes in a channel
set channel_track_share 0.6              ;# of those tracks, the rest go to the grid and cell pins

# PINS
set pin_layers_vertical {M3 M5}
set pin_spacing_tracks 2

# POWER
set grid_top_layer M6

# SCAN
set scan_chains 32
set scan_chain_max_length 400

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.65

# SPARES
set spare_distance 40.0                  ;# um from any cell to its nearest cluster
set spare_share 0.01                     ;# of the placed cells
set placed_cells_estimate 47601          ;# placed cells of release 1.0, without spares

# ROUTING
set route_setup_margin 25                ;# ps of setup that the route stage repairs to
