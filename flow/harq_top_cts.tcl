source $::env(FLOW_DIR)/load.tcl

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

source $::env(FLOW_DIR)/cts_repair.tcl
