source $::env(FLOW_DIR)/load.tcl
set reports $::env(REPORTS_DIR)

# PORT BUFFERS
# Every port meets a buffer of its own, so that the outside sees one known
# load and driver however the logic behind it changes.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/7_place_endpoints.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -digits 1
report_tns -digits 1

# AREA AND CELLS
set counts [dict create cells 0 flops 0 slvt 0 taps 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
report_design_area
dict for {key value} $counts {
  puts "count $key $value"
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# ROUTING ESTIMATE
# A global route on the placed cells, kept out of the saved database,
# tells how far the placement is from routable.
global_route -allow_congestion -verbose -congestion_report_file $reports/7_place_congestion.rpt

# FLOW CHECKS
# The stage fails on SDC names that match nothing, on unconstrained
# endpoints, on a macro that is not fixed, lies outside the core or overlaps
# another, and on a supply pin with no net. FLOW_CHECKS=report only lists
# them, to look at a layout whose constraints are still open.
set faults {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend faults "constraints: $line"
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]

# A forwarded clock's output port carries the clock itself and no data, so it
# is no unconstrained endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning} $line]} {
    set listing [regexp {unconstrained endpoint} $line]
    continue
  }
  set endpoint [string trim $line]
  if {$listing && $endpoint ne "" && $endpoint ni $clock_ports} {
    lappend faults "constraints: unconstrained endpoint $endpoint"
  }
}

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid $net: $message"
  }
}

foreach fault $faults {
  puts "FLOW CHECK FAILED: $fault"
}
if {[llength $faults] > 0 && $::env(FLOW_CHECKS) ne "report"} {
  file delete $::env(STAGE_OUTPUT) [file rootname $::env(STAGE_OUTPUT)].def
  error "[llength $faults] flow checks failed"
}
