source $::env(FLOW_DIR)/load.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set routed [file rootname $::env(STAGE_INPUT)]

# ROUTED TIMING
foreach name $corners {
  read_spef -corner $name $routed.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ECO
# The last misses are mended on the routed design: sizing and buffers for
# setup, delay cells for hold. Only the touched nets are routed again.
if {$setup_before < 0 || $hold_before < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -skip_pin_swap
  }
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]

  # Cells that the repair left alone stay where they are.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on new, moved or resized cells lose their wires and are routed anew.
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $changed cells new or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $route_top_layer -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
  puts "ECO: nothing to mend"
}

# OUTPUTS
# Written before the extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach name $corners {
  read_spef -corner $name $results/final.spef
}
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/10_eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/10_eco_hold.rpt
puts [format "final: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
report_design_area
