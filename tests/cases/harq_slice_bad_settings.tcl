# FLOORPLAN
set core_utilization 53.0      ;# cells, taps and macros over the core
set core_margin 1.08
set macro_channel 12.0         ;# between the facing pin edges of a mirrored pair
set macro_halo 1.0

# Slice outline follows the top: four columns with a 68 um west column and
# 12 um channels across, two rows with a 56 um spine and 12 um strips down,
# at about 2.5:1.
set top_aspect 2.5
set top_west_column 68.0
set top_channel 12.0
set top_spine 56.0
set top_strip 12.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M6
set pin_layer M5
set grid_pin_layer M6

# DFT
set scan_chains 2
set scan_excluded {}

# PLACEMENT
set place_density 0.60
