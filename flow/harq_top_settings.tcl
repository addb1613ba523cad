# FLOORPLAN
set west_column 68.0           ;# PLL ring and the lane east of it
set pll_ring 8.0
set slice_channel 12.0         ;# between slice columns, at most
set strip 12.0                 ;# north and south port strips, at most
set spine 56.0                 ;# PLL and its ring
set core_margin 1.08
set macro_halo 1.0
set lane_patterns {*u_clock_reset?u_*_clock_mux?* *u_clock_reset?u_divider}

# ROUTING
# Over a slice only M7 is free, and it runs north to south.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M4 M5}
set route_layer_adjustment {M2 0.15 M3 0.1 M4 0.1 M5 0.05 M6 0.05 M7 0.0}
set route_top_layer M7
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# DFT
set scan_chains 16
set core_clock_root *u_core_clock_mux?u_output
set free_ports scan_en
set free_port_delay {clk_core 0}     ;# ps; the chains shift at 100 MHz
set scan_excluded {
  *u_clock_reset?u_divider "its output is the divided clock, which the AXI clock mux bypasses in shift"
  *_reset_sync?u_*_stage "asynchronous reset flops, which have no scan twin and which test mode bypasses"
  *_sync?first_stage* "first stages of the clock-crossing synchronizers, which must feed their second stage alone"
}

# PLACEMENT
set place_density 0.55

# PORT BUFFERS
set port_buffer_cell BUFx3_ASAP7_75t_SL

# CLOCK TREE
# The core clock runs from the lane along the middle of the spine to the die
# centre, with a repeater about every 90 um, and fans out from there.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_step 90.0      ;# um
set clock_wire_layer M5
set clock_max_skew 40          ;# ps
set balanced_blocks harq_slice
set block_clock clk_core
set block_clock_pin clk
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 27        ;# ps, one delay buffer at SS
set shift_delay_limit 40       ;# delay buffers on each scan clock branch, at most
set useful_skew_ports {event_*}
set useful_skew_slack 60       ;# ps at placement, below which a register is delayed
set useful_skew_room 40        ;# ps that its launched paths and its hold must keep

# REPAIR
set setup_margin 20            ;# ps
set hold_margin 15             ;# ps
# The repair on the routed top pads hold on the event inputs, whose registers
# the useful skew delays, and those paths also decide setup. It keeps this much
# setup there, since the port gates of the ECO eco1 later lengthen them.
set eco_setup_margin 30        ;# ps

# SHIFT ECO
# The shift constraints time the scan enable already. Only hold is repaired,
# with plain delay buffers: a repair that also resizes reads the functional
# paths as slack in shift and slowed the event ports by 90 ps. The margin is
# small, since a buffer on an input path that both modes share costs
# functional setup.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  set free_ports {}
  set free_port_delay {}
  set hold_margin 5            ;# ps
  set eco_hold_only 1
}
