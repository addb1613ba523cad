# FLOORPLAN
set core_utilization 53.0      ;# cells, taps and macros over the core
set core_margin 1.08
set macro_channel 12.0         ;# between the facing pin edges of a mirrored pair
set macro_halo 1.0
set channel_density 50          ;# percent, before hold repair

# Slice outline follows the top: four columns with a 68 um west column and
# 12 um channels across, two rows with a 56 um spine and 12 um strips down,
# at about 2.5:1.
set top_aspect 2.5
set top_west_column 68.0
set top_channel 12.0
set top_spine 56.0
set top_strip 12.0

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set grid_pin_layer M6
set route_layer_adjustment {M2 0.15 M3 0.1 M4 0.1 M5 0.05 M6 0.0}
set route_top_layer M6
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# DFT
set scan_chains 2
set scan_excluded {}
set free_ports scan_en
set free_port_delay {}

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# Low-threshold buffers keep the insertion delay short, which the top sees in
# every slice path.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40          ;# ps
set balanced_blocks {}

# REPAIR
# Hold is kept 15 ps in hand, since the slice reads 4 to 6 ps worse in flat
# timing than alone, and the SRAM inputs carry a 10% derate.
set setup_margin 20            ;# ps
set hold_margin 15             ;# ps
