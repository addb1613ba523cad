source $::env(FLOW_DIR)/load.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Their pins leave the clock net here and join the register
# tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# CLOCK TREE
# Clock wires are estimated on M5, where the tree runs, and not with the
# platform's average of all layers.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  {*}$cts_tool_options

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, fed by the net that
# feeds the nearest leaf buffer of the register tree, so that it is clocked
# with the flops. Only leaves with no clock gate above them are taken.
proc ungated_leaf {net clock_net} {
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated_leaf $net $clock_net]} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [[[$driver getInst] findITerm A] getNet] $x $y]
  }
}
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
foreach iterm $srams {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [[$iterm getInst] getName]"
  }
  # The buffer and its net get different names, because a netlist reader
  # rejects a cell that shares its name with a net.
  set name "clock_sram_[lsearch $srams $iterm]"
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_buffer"]
  $buffer setLocation $pin_x [expr {$pin_y - [$sram_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/clk from %s, %.1f um from its leaf" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

source $::env(FLOW_DIR)/cts_repair.tcl
