# TREE BUILDER
# It trades skew for slack unless -max_skew bounds it.
set cts_tool_options [list -max_skew $clock_max_skew]
