source $::env(FLOW_DIR)/load.tcl

# GLOBAL PLACEMENT
# Timing driven, with the clock tree still ideal. The density target
# gathers the logic against the macro channels and the pin edge instead of
# spreading it evenly over the free core.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_db $::env(STAGE_OUTPUT)
