# The ECO again, in a session with the shift constraints, for the hold of
# capture between the reference, AXI and core domains and of the ports against
# the scan clock. The functional stage before it cannot see these paths.
source $::env(FLOW_DIR)/eco.tcl
