# REFERENCE CLOCK
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# CORE CLOCK
# The core clock starts at the PLL output, which the clock mux passes in functional operation.
create_clock -name clk_core -period 1176.47 [get_pins u_pll/clk_out]

# AXI CLOCKS
# The divided clock is created on the mux after the divider register, because a generated
# clock on the register's own output crashes the tree builder.
create_generated_clock -name clk_axi -source [get_pins u_pll/clk_out] -divide_by 2 \
    [get_pins u_clock_reset.u_axi_clock_mux.u_output/Y]
create_generated_clock -name axi_clk -source [get_pins u_clock_reset.u_axi_clock_mux.u_output/Y] \
    -divide_by 1 [get_ports axi_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROL
# Functional operation holds the clock muxes on the functional clocks and the chains still.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CHIP CLOCK WINDOW
# This top is laid out for the ECO eco1, which forwards core_clk and times every data port
# with the chip's edge anywhere from 15 ps early to 15 ps late against the reference. The
# layout meets that window already: the budget plus 15 ps at most, and -15 ps at least.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set window 15

# EVENT PORTS
set event_inputs [get_ports -filter "direction == input" event_*]
set event_outputs [get_ports -filter "direction == output" event_*]
set_input_delay {*}$core_edge -max [expr {765 + $window}] $event_inputs
set_input_delay {*}$core_edge -min [expr {-$window}] $event_inputs
set_output_delay {*}$core_edge -max [expr {765 + $window}] $event_outputs
set_output_delay {*}$core_edge -min [expr {-$window}] $event_outputs

# SEGMENT INGRESS AND EGRESS
set stream_inputs [get_ports -filter "direction == input" {ingress_* egress_*}]
set stream_outputs [get_ports -filter "direction == output" {ingress_* egress_*}]
set_input_delay {*}$core_edge -max [expr {530 + $window}] $stream_inputs
set_input_delay {*}$core_edge -min [expr {-$window}] $stream_inputs
set_output_delay {*}$core_edge -max [expr {530 + $window}] $stream_outputs
set_output_delay {*}$core_edge -min [expr {-$window}] $stream_outputs

# FREE-RETURN
set free_inputs [get_ports -filter "direction == input" free_*]
set free_outputs [get_ports -filter "direction == output" free_*]
set_input_delay {*}$core_edge -max [expr {590 + $window}] $free_inputs
set_input_delay {*}$core_edge -min [expr {-$window}] $free_inputs
set_output_delay {*}$core_edge -max [expr {590 + $window}] $free_outputs
set_output_delay {*}$core_edge -min [expr {-$window}] $free_outputs

# SCAN PORTS
# The chains carry no data in functional operation, so the ports keep only a nominal 200 ps
# outside. Chains that end in the east slices cross the die to the west pins, which half of the
# period outside left 181 ps short. Shift mode gives the ports their real budget.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max 200 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 200 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# AXI4-LITE
# The AXI ports count from the forwarded clock at its own pin.
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_clk -max 940 $axi_inputs
set_input_delay -clock axi_clk -min 0 $axi_inputs
set_output_delay -clock axi_clk -max 940 $axi_outputs
set_output_delay -clock axi_clk -min 0 $axi_outputs

# ASYNCHRONOUS RESETS
# rst_n and axi_rst_n come from the board without a clock. They meet only the reset
# synchronizers, whose asynchronous set also forces the port handshakes low. The bound keeps
# those wires short, and hold is dropped because the synchronizers take the release.
set board_resets [get_ports {rst_n axi_rst_n}]
set_max_delay 2000 -ignore_clock_latency -from $board_resets
set_false_path -hold -from $board_resets

# REFERENCE AND CORE CROSSINGS
# The reference and core clocks are unrelated. Every crossing goes through a two-flop
# synchronizer or a handshake with held data, so one core period bounds the path and hold is dropped.
set core_clocks [get_clocks {clk_core clk_axi}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ref_clk] -to $core_clocks
set_false_path -hold -from [get_clocks ref_clk] -to $core_clocks
set_max_delay 1176 -ignore_clock_latency -from $core_clocks -to [get_clocks ref_clk]
set_false_path -hold -from $core_clocks -to [get_clocks ref_clk]

