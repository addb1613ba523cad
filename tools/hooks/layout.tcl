# TREE BUILDER
# It trades skew for slack unless -max_skew bounds it.
set cts_tool_options [list -max_skew $clock_max_skew]

# REPAIR ON EXTRACTED WIRES
# The tool's own repair routes and extracts again after each round and takes
# back a round that loses, where a plain repair on read parasitics traded
# setup for hold on the top.
proc repair_routed {setup_margin hold_margin rules bottom_layer top_layer} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
