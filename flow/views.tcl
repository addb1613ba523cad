source $::env(FLOW_DIR)/load.tcl

# VIEWS
# The Liberty view is written in a session of its own corner, so that its
# arcs carry that corner's clock-to-output. The abstract blocks every routing
# layer of the level over its whole area.
set name [string tolower $corner]
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name $::env(DESIGN)_$name -cell_name $::env(DESIGN) \
  $::env(RESULTS_DIR)/$::env(DESIGN)_$name.lib
if {$name eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN).lef
}
