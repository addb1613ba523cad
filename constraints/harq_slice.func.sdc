# CORE CLOCK
create_clock -name clk_core -period 1176.47 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# TEST CONTROL
# Shift is off in functional operation. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The spine registers at the slice pins take half of the period on both sides.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core_edge -max 588 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 588 $outputs
set_output_delay {*}$core_edge -min 0 $outputs
