# SCAN CLOCK
# The scan clock reaches every register through the clock muxes, the PLL reference pin included.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
# checked. Every other port gets half of the scan period.
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$scan_edge -max 5000 $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set_output_delay {*}$scan_edge -max 5000 $outputs
set_output_delay {*}$scan_edge -min 0 $outputs
