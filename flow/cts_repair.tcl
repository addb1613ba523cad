set reports $::env(REPORTS_DIR)
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# CONSTRAINTS AGAIN
# The port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
foreach {clock delay} $free_port_delay {
  set_input_delay {*}[at_mean_arrival $clock] $delay [get_ports $free_ports]
}
set_false_path -setup -to [get_pins */SI]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_clock_skew > $reports/${stage}_skew.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(STAGE_OUTPUT)
