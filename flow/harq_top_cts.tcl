source $::env(FLOW_DIR)/load.tcl

# PORT BUFFERS
# Setup repair at placement takes out a port's buffer where that gains, and
# the port then meets logic. Such a port gets a buffer again, next to its pin,
# and the wire between the two is left as it is from here on, so that no
# repair takes the buffer out again; it may still be resized. The outside
# then sees one known load or driver at every port. The other ports' wires
# stay free: kept as they stood at placement, they cost the event inputs
# 15 ps of setup. Clock and constant ports have no buffer.
proc buffer_cell {iterm} {
  set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}
proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set port_buffers 0
set restored {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0
      || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![buffer_cell [lindex $iterms 0]]} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -location [pin_location $bterm] -buffer_name port_buffer -net_name port_buffer
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    lappend restored $name
  }
  incr port_buffers
}
puts "port buffers: $port_buffers, [llength $restored] of them put back: $restored"

# CLOCK ROOTS
proc find_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}
set core_mux [find_inst $block $core_clock_root]
set root_net [[$core_mux findITerm Y] getNet]

# CORE CLOCK TRUNK
# Repeaters run from the lane along the middle of the spine to the die centre.
# The last one drives every sink of the core clock, from which the tree
# builder fans out to the slices and the top registers alike.
set die [$block getDieArea]
set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [$core_mux getLocation] lane_x
set step [expr {round($clock_trunk_step * $dbu)}]
set positions {}
for {set x $lane_x} {$x < $centre_x} {incr x $step} {
  lappend positions $x
}
lappend positions $centre_x

set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set sinks [lsearch -all -inline -not -exact [$root_net getITerms] [$core_mux findITerm Y]]
set net $root_net
set trunk {}
foreach x $positions {
  set index [llength $trunk]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_${index}_buffer"]
  $buffer setLocation $x $spine_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk $buffer
}
set tap_net $net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect
detailed_placement
foreach buffer $trunk {
  set_dont_touch [get_cells [$buffer getName]]
}
puts [format "core clock trunk: %d repeaters over %.1f um, %d sinks at the die centre" [llength $trunk] \
  [expr {($centre_x - $lane_x) / double($dbu)}] [llength $sinks]]

# TREES
# The reference and AXI clocks get trees of their own from their muxes, and so
# do the gated branches, since the builder only builds on the nets that it is
# given. The core tree below the trunk is then built again in a second call,
# which balances the gated branches and the slices' insertion delay (from
# their timing views) against the registers at the trunk. Built in one call,
# the gated branches came out 100 to 170 ps later than the other registers.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach pattern {*u_ref_clock_mux?u_output *u_axi_clock_mux?u_output} {
  lappend tree_nets [[[find_inst $block $pattern] findITerm Y] getNet]
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -no_inverters {*}$cts_tool_options
clock_tree_synthesis -clk_nets [list [$tap_net getName]] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -no_inverters {*}$cts_tool_options

# SHIFT CLOCK BALANCE
# In shift the scan clock enters every domain at its clock mux, and the core
# tree, which reaches all eight slices, is several hundred ps longer than the
# reference and AXI trees. Capture between the domains would then miss hold
# by that much. The scan clock input of the reference and AXI muxes gets delay
# buffers until each tree ends where the core tree does. The latencies below
# the muxes are read on the functional clocks, and the way from the scan clock
# port to each mux on a probe clock, which is removed again.
set_propagated_clock [all_clocks]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement

proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene [lindex $::corners 0] -digits 1 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  error "no arrival of $clock at [get_full_name $pin]"
}
proc tree_latency {clock mux} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend arrivals [late_arrival $pin $clock]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [late_arrival [get_pins $mux/Y] $clock]}]
}

set core_name [$core_mux getName]
set shift_aim [expr {[late_arrival [get_pins $core_name/A1] scan_probe] + [tree_latency clk_core $core_name]}]
foreach pattern {*u_ref_clock_mux?u_output *u_axi_clock_mux?u_output} clock {ref_clk clk_axi} {
  set mux [find_inst $block $pattern]
  set name [$mux getName]
  set aim [expr {$shift_aim - [tree_latency $clock $name]}]
  lassign [$mux getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set count 0
  while {[late_arrival [get_pins $name/A1] scan_probe] < $aim - $clock_delay_step / 2.0
         && $count < $shift_delay_limit} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $name/A1] \
      -location $location -buffer_name shift_delay_$clock -net_name shift_delay_$clock
    estimate_parasitics -placement
    incr count
  }
  set_dont_touch [get_cells -quiet shift_delay_$clock*]
  puts [format "%s: scan clock at its mux %.1f ps, aimed at %.1f ps, %d delay buffers" $clock \
    [late_arrival [get_pins $name/A1] scan_probe] $aim $count]
}
delete_clock [get_clocks scan_probe]
detailed_placement

# USEFUL SKEW AT THE EVENT PORTS
# The event inputs leave about 375 ps inside the block. A register that takes
# one late in the cycle and sits early on the tree also loses about 60 ps to
# the variation on its clock, which no sizing wins back. Each such register
# gets one delay buffer on its clock pin, where the paths that it launches
# and its own hold leave room for it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set skewed 0
foreach end [find_timing_paths -from [get_ports $useful_skew_ports] -path_delay max \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $useful_skew_slack] {
  set pin [get_property $end endpoint]
  set name [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin] == 0} {
    continue
  }
  set launched [find_timing_paths -from [get_cells $name] -path_delay max]
  set held [find_timing_paths -to $pin -path_delay min]
  if {([llength $launched] > 0 && [get_property [lindex $launched 0] slack] < $useful_skew_room)
      || ([llength $held] > 0 && [get_property [lindex $held 0] slack] < $useful_skew_room)} {
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $clock_pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name useful_skew_$skewed -net_name useful_skew_$skewed
  incr skewed
}
puts "useful skew: $skewed registers behind the event ports get a delay buffer on their clock"

source $::env(FLOW_DIR)/cts_repair.tcl
