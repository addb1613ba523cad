# SCAN CLOCK
# The scan clock reaches every register through the clock muxes, the PLL reference pin included.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# FORWARDED CLOCKS
# In shift axi_clk forwards the scan clock from the AXI clock mux, and is a clock
# at its pin as in functional operation, not data.
create_generated_clock -name scan_axi_clk -source [get_pins u_clock_reset.u_axi_clock_mux.u_output/Y] \
    -master_clock scan_clk -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_axi_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_axi_clk]

# In shift core_clk forwards the scan clock through its clock gate, which scan_mode holds open.
create_generated_clock -name scan_core_clk -source [get_pins u_clock_reset.u_forward_gate.u_icg/GCLK] \
    -master_clock scan_clk -divide_by 1 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_core_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_core_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROL
# scan_mode selects the scan clock in every clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# scan_en and the resets are timed inputs here, so both the shift and the capture edge are
# checked. The tester changes every input 2 ns after the scan clock's edge, and the data
# inputs settle by half of the period. The board resets also force the port handshakes low
# through the bypassed reset synchronizers, so they settle at 2 ns as well, which leaves the
# handshake outputs their half of the period.
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set board_resets [get_ports {rst_n axi_rst_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n axi_rst_n}} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni {axi_clk core_clk}} {
    lappend outputs $port
  }
}
set_input_delay {*}$scan_edge -max 5000 $inputs
set_input_delay {*}$scan_edge -min 2000 $inputs
set_input_delay {*}$scan_edge -max 2000 $board_resets
set_input_delay {*}$scan_edge -min 2000 $board_resets
set_output_delay {*}$scan_edge -max 5000 $outputs
set_output_delay {*}$scan_edge -min 0 $outputs
