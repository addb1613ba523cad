source $::env(FLOW_DIR)/load.tcl

# VIEWS
# The Liberty view is written in a session of its own corner, so that its
# arcs carry that corner's clock-to-output. The abstract blocks M1 to M6
# over the whole slice, which leaves the top M7 alone above it.
set name [string tolower $corner]
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name harq_slice_$name -cell_name harq_slice \
  $::env(RESULTS_DIR)/harq_slice_$name.lib
if {$name eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/harq_slice.lef
}
