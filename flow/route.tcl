source $::env(FLOW_DIR)/load.tcl
set reports $::env(REPORTS_DIR)
set stage [file rootname $::env(STAGE_OUTPUT)]

# GLOBAL ROUTE
# The adjustments hold back a share of each layer's tracks for the detailed
# router, more on the crowded lower layers.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $stage.guide -congestion_iterations 100 \
  -congestion_report_file $reports/9_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
if {[llength $balanced_blocks] > 0} {
  source $::env(FLOW_DIR)/route_block_clocks.tcl
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -guide_file $stage.guide \
  -congestion_report_file $reports/9_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/9_route_global_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/9_route_global_hold.rpt
puts "global route repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ANTENNAS
# Bridges only, since the kit has no diode cell.
repair_antennas -jumper_only

# DETAILED ROUTE
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $route_top_layer -verbose 1

# FILL
# Every gap in the rows is filled, since the kit's rules expect continuous
# wells and implants.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
write_def $stage.def

# EXTRACTION
# After the database is written, since extraction drops the router's patches
# from the design in memory.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage.spef
foreach name $corners {
  read_spef -corner $name $stage.spef
}
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/9_route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/9_route_hold.rpt
puts "detailed route, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
