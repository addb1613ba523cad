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
# The last misses are mended on the routed design: buffers and sizing for slew
# and setup, delay cells for hold, which is brought back to its margin because
# extraction reads short paths faster than the estimates did. Where the tool
# has a repair of its own on extracted wires, that one runs.
set bottom_layer [lindex [split $signal_layers -] 0]
if {![info exists eco_hold_only]} {
  set eco_hold_only 0
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
if {[info procs repair_routed] ne "" && !$eco_hold_only} {
  repair_routed $eco_setup_margin $hold_margin $platform/rcx_patterns.rules $bottom_layer $route_top_layer
} else {
  # Cells that the repair leaves alone stay where they are, and only the nets
  # on new, moved or resized cells are routed again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  proc unchanged {inst before} {
    set name [$inst getName]
    return [expr {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
  }

  remove_fillers
  global_route -start_incremental
  if {!$eco_hold_only} {
    repair_design
    if {$setup_before < 0} {
      repair_timing -setup
    }
  }
  if {$hold_before < $hold_margin} {
    repair_hold $hold_margin
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $before]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[unchanged $inst $before]} {
      continue
    }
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
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
}
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# Written before the extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
file copy -force $results/final.spef [file rootname $::env(STAGE_OUTPUT)].spef
foreach name $corners {
  read_spef -corner $name $results/final.spef
}
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/10_eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/10_eco_hold.rpt
puts [format "final: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
report_design_area
