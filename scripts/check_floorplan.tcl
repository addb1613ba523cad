set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(SETTINGS)

set design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

# INSTANCES
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# UTILIZATION
# Repair adds a little after the floorplan's 53%, so up to 3 points are
# allowed on either side.
if {$design eq "harq_slice"} {
  result utilization [expr {abs($utilization - $core_utilization) <= 3.0}] \
    [format "%.1f%% of the core, target %.1f%%" $utilization $core_utilization]
} else {
  result utilization 1 [format "%.1f%% of the core, no target" $utilization]
}

# MACROS
proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
if {$design eq "harq_slice"} {
  set row [lsort -command by_x $macros]
  set flush 1
  foreach inst $row {
    if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 0.5} {
      set flush 0
    }
  }
  result macro_row [expr {[llength $row] == 6 && $flush}] \
    "[llength $row] SRAMs, tops flush with the edge away from the pins: [expr {$flush ? "yes" : "no"}]"
  set paired 1
  set widest 0.0
  foreach {left right} $row {
    if {$right eq ""} {
      set paired 0
      break
    }
    # In R0 the pins are on the left edge, so the left macro of a pair is
    # mirrored and the right one is not.
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      set paired 0
    }
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  result macro_pairs $paired \
    "[join [lmap inst $row {$inst getOrient}] { }], pin edges facing in each pair"
  result pin_channels [expr {$widest <= $macro_channel + 0.01}] \
    [format "widest %.2f um, at most %.2f um" $widest $macro_channel]
} else {
  set slices {}
  set pll NULL
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      harq_slice { lappend slices $inst }
      core_pll { set pll $inst }
    }
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set facing 1
  set upper {}
  set lower {}
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      lappend upper $inst
      if {[$inst getOrient] ne "R0"} {
        set facing 0
      }
    } else {
      lappend lower $inst
      if {[$inst getOrient] ne "MX"} {
        set facing 0
      }
    }
  }
  result slice_rows [expr {[llength $upper] == 4 && [llength $lower] == 4 && $facing}] \
    "[llength $upper] over [llength $lower], upper R0 and lower MX, pin edges to the spine"

  # CHANNELS, STRIPS, LANE AND SPINE
  set upper [lsort -command by_x $upper]
  set lower [lsort -command by_x $lower]
  set widths {}
  foreach row [list $upper $lower] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      lappend widths [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    }
  }
  set channel [tcl::mathfunc::max {*}$widths]
  result channels [expr {$channel <= 12.0}] [format "widest %.2f um, at most 12 um" $channel]
  set north [um [expr {[$die yMax] - [[[lindex $upper 0] getBBox] yMax]}]]
  set south [um [[[lindex $lower 0] getBBox] yMin]]
  result strips [expr {$north <= 12.0 && $south <= 12.0}] \
    [format "north %.2f um, south %.2f um, at most 12 um" $north $south]
  set spine [um [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
  set ring [expr {round($pll_ring * $dbu)}]
  set pll_box [$pll getBBox]
  set keep_out [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
    [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
  set lane [um [expr {[[[lindex $upper 0] getBBox] xMin] - [lindex $keep_out 2]}]]
  set spine_fits [expr {[lindex $keep_out 1] >= [[[lindex $lower 0] getBBox] yMax]
                        && [lindex $keep_out 3] <= [[[lindex $upper 0] getBBox] yMin]}]
  result lane [expr {$lane <= 12.0 && $lane > 0}] [format "%.2f um east of the PLL ring, at most 12 um" $lane]
  result spine [expr {$spine_fits && $spine <= 60.0}] \
    [format "%.2f um high, PLL ring inside: %s" $spine [expr {$spine_fits ? "yes" : "no"}]]

  # OUTLINE
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {$aspect >= 2.4 && $aspect <= 2.6}] \
    [format "%.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]

  # PLL KEEP-OUT
  lassign $keep_out kx0 ky0 kx1 ky1
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        if {[[$sbox getTechLayer] getRoutingLevel] < 8 && [$sbox xMax] > $kx0 && [$sbox xMin] < $kx1
            && [$sbox yMax] > $ky0 && [$sbox yMin] < $ky1} {
          lappend intruders "[$net getName] on [[$sbox getTechLayer] getName]"
        }
      }
    }
  }
  result pll_keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or wires below M8 in the PLL or its ring [lrange $intruders 0 4]"
}

# PINS
# Slice pins sit on the spine edge (south in the slice's own frame) on M5.
# Top ports follow the port table: events and ingress north, egress and
# free-return south, AXI, clocks, resets and test west.
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side [port_side $bterm]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$design eq "harq_slice"} {
    set wanted south
    if {[$layer getName] ne $pin_layer} {
      lappend misplaced "$name on [$layer getName]"
    }
  } elseif {[regexp {^(event_|ingress_)} $name]} {
    set wanted north
  } elseif {[regexp {^(egress_|free_)} $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# SCAN CHAINS
# Each chain is followed from its scan_in port to the next SI pin, through
# the buffers and inverters that repair put on the way. At the top a chain
# must first reach its slice's scan_in pin, and run on from the slice's
# scan_out pin through a lock-up latch and the top's flops to its port.
proc next_on_chain {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop $inst [[$inst findITerm QN] getNet]]
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return [list latch $inst [[$inst findITerm Q] getNet]]
      }
      if {[string match "scan_in*" $pin] && [[$inst getMaster] isBlock]} {
        return [list end "[$inst getName]/$pin" NULL]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list end [$bterm getName] NULL]
      }
    }
  }
  return [list end "" NULL]
}

set on_chain [dict create]
set chain_lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last_cell ""
  set first_cell ""
  if {$design eq "harq_top"} {
    set slice [$block findInst "u_slice[expr {$chain / 2}]"]
    set slice_pin "scan_in\[[expr {$chain % 2}]\]"
    set entry [lindex [next_on_chain $net] 1]
    if {$slice eq "NULL" || $entry ne "[$slice getName]/$slice_pin"} {
      lappend broken "chain $chain enters '$entry'"
      continue
    }
    set net [[$slice findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  }
  while 1 {
    lassign [next_on_chain $net] kind item net
    if {$kind eq "end"} {
      set end $item
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$item getName]]} {
        set end "a loop at [$item getName]"
        break
      }
      dict set on_chain [$item getName] $chain
      incr length
    }
    set last_cell [[$item getMaster] getName]
    if {$first_cell eq ""} {
      set first_cell $last_cell
    }
    if {$net eq "NULL"} {
      set end "an open output of [$item getName]"
      break
    }
  }
  lappend chain_lengths $length
  if {$design eq "harq_slice" && $end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at '$end'"
  }
  if {$design eq "harq_top"} {
    if {$end ne "scan_out\[$chain\]" || ![string match DLL* $first_cell]} {
      lappend broken "chain $chain starts at $first_cell after the slice and ends at '$end'"
    }
  }
  if {$length == 0} {
    lappend broken "chain $chain has no flop"
  }
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
result scan_chains [expr {[llength $broken] == 0 && $off_chain == 0}] \
  "$scan_chains chains of [join $chain_lengths { }] flops, $off_chain scan flops off every chain [lrange $broken 0 3]"

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] 1]
set allowed [expr {$design eq "harq_slice" ? "M6" : "M7"}]
set level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set box_layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$box_layer getRoutingLevel] > $level} {
        lappend high [$bterm getName]
      }
    }
  }
}
result routing_layers [expr {$level <= [[[ord::get_db_tech] findLayer $allowed] getRoutingLevel] && [llength $high] == 0}] \
  "signals on $signal_layers, at most M1-$allowed, [llength $high] pins above"
if {$design eq "harq_slice"} {
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result supply_pins [expr {$supply_layers eq $grid_pin_layer}] "supply pins on $supply_layers, wanted $grid_pin_layer"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures of the checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
