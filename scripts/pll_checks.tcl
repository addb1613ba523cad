source $::env(FLOW_DIR)/load.tcl
set output_dir $::env(CHECK_DIR)
file mkdir $output_dir
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc note {name detail} {
  puts [format "%-4s %-16s %s" "" $name $detail]
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
proc via_level {via} {
  return [[$via getBottomLayer] getRoutingLevel]
}

# PLL
set plls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "core_pll"} {
    lappend plls $inst
  }
}
if {[llength $plls] != 1} {
  result pll 0 "[llength $plls] instances of core_pll, expected one"
  exit 1
}
set pll [lindex $plls 0]
set pll_nets {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend pll_nets [$net getName]
  }
}

# KEEP-OUT
# The ring is the specification's 8 um, not the floorplan's setting, so that
# a narrower ring in the flow is caught here.
set ring [expr {round(8.0 * $dbu)}]
set pll_box [$pll getBBox]
set keep_out [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
  [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
set lowest_strap_level 8          ;# M8

set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [overlaps [$inst getBBox] $keep_out]} {
    lappend intruders [$inst getName]
  }
}

set signal_shapes 0
set signal_nets {}
set supply_shapes 0
set supply_layers {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply && [$net getName] in $pll_nets} {
    continue
  }
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[overlaps $shape $keep_out]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lappend boxes [via_level $via] [$via getName]
        } else {
          lappend boxes [[$shape getTechLayer] getRoutingLevel] [[$shape getTechLayer] getName]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox $keep_out]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend boxes [via_level $via] [$via getName]
      } else {
        lappend boxes [[$sbox getTechLayer] getRoutingLevel] [[$sbox getTechLayer] getName]
      }
    }
  }
  foreach {level layer} $boxes {
    if {!$supply} {
      incr signal_shapes
      if {[$net getName] ni $signal_nets} {
        lappend signal_nets [$net getName]
      }
    } elseif {$level < $lowest_strap_level} {
      incr supply_shapes
      lappend supply_layers $layer
    }
  }
}
set keep_out_size [format "%.1f x %.1f um" [um [expr {[lindex $keep_out 2] - [lindex $keep_out 0]}]] \
  [um [expr {[lindex $keep_out 3] - [lindex $keep_out 1]}]]]
result keep_out [expr {[llength $intruders] == 0 && $signal_shapes == 0 && $supply_shapes == 0}] \
  "[llength $intruders] instances, $signal_shapes shapes of [llength $signal_nets] other signal nets,\
   $supply_shapes supply shapes below M8, in the $keep_out_size around [$pll getName]"
if {[llength $intruders] > 0} {
  note "" "instances: [lrange $intruders 0 9]"
}
if {[llength $signal_nets] > 0} {
  note "" "signal nets: [lrange $signal_nets 0 9]"
}
if {$supply_shapes > 0} {
  note "" "supply layers: [lsort -unique $supply_layers]"
}

# DEDICATED STRAPS
# Inside the keep-out the supplies may hold only M9 straps and the vias from
# them to the PLL's bars. A strap that meets a bar must end inside the
# keep-out on one side, or mesh current would pass over the PLL on it.
set pll_master [$pll getMaster]
set orientation [$pll getOrient]
set bars {}
foreach mterm [$pll_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set bx0 [$geometry xMin]
      set bx1 [$geometry xMax]
      set by0 [$geometry yMin]
      set by1 [$geometry yMax]
      if {$orientation in {MY R180}} {
        lassign [list [expr {[$pll_master getWidth] - $bx1}] [expr {[$pll_master getWidth] - $bx0}]] bx0 bx1
      }
      if {$orientation in {MX R180}} {
        lassign [list [expr {[$pll_master getHeight] - $by1}] [expr {[$pll_master getHeight] - $by0}]] by0 by1
      }
      lappend bars [list [expr {[$pll_box xMin] + $bx0}] [expr {[$pll_box yMin] + $by0}] \
        [expr {[$pll_box xMin] + $bx1}] [expr {[$pll_box yMin] + $by1}]]
    }
  }
}
proc on_bar {box bars} {
  foreach bar $bars {
    if {[overlaps $box $bar]} {
      return 1
    }
  }
  return 0
}

set mesh_shapes 0
set bar_vias 0
set straps 0
set passing_straps 0
lassign $keep_out kx0 ky0 kx1 ky1
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  set wires {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox $keep_out]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[via_level $via] == $lowest_strap_level && [on_bar $sbox $bars]} {
          incr bar_vias
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } else {
          incr mesh_shapes
        }
      } elseif {[[$sbox getTechLayer] getRoutingLevel] == $lowest_strap_level + 1} {
        lappend wires $sbox
      } else {
        incr mesh_shapes
      }
    }
  }
  foreach sbox $wires {
    set feeds_bar 0
    foreach via $vias {
      if {[overlaps $sbox $via]} {
        set feeds_bar 1
      }
    }
    if {$feeds_bar} {
      incr straps
      if {[$sbox yMin] < $ky0 && [$sbox yMax] > $ky1} {
        incr passing_straps
      }
    }
  }
}
result straps [expr {$straps > 0 && $mesh_shapes == 0 && $passing_straps == 0}] \
  "$straps M9 straps on [llength $bars] supply bars through $bar_vias vias, $passing_straps passing across\
   the keep-out, $mesh_shapes other supply shapes in it"

# CLOCK OUTPUT LOAD
# The PLL's Liberty gives clk_out no drive arc, so the slew at the pin is the
# clock's own and only the wire adds to it at the loads.
set max_load 20.0                  ;# fF
set max_slew 30.0                  ;# ps
set spef $::env(SPEF)
foreach name $corners {
  read_spef -corner $name $spef
}
set clock_pin [get_pins [$pll getName]/clk_out]
set clock_net [get_nets -of_objects $clock_pin]
foreach name {ss ff} {
  if {[catch {
    set scene [sta::find_corner $name]
    set load [expr {[$clock_net capacitance $scene max] * 1e15}]
    set pins [expr {[$clock_net pin_capacitance $scene max] * 1e15}]
    set wire [expr {[$clock_net wire_capacitance $scene max] * 1e15}]
    set slews {}
    foreach pin [get_pins -of_objects $clock_net] {
      utl::teeStringBegin
      set failed [catch {report_slews -corner $name -digits 2 $pin} message]
      set text [utl::teeStringEnd]
      if {$failed} {
        error $message
      }
      set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
      if {[llength $values] == 0} {
        error "no slew at [get_full_name $pin]"
      }
      lappend slews [tcl::mathfunc::max {*}$values]
    }
    set slew [tcl::mathfunc::max {*}$slews]
    result "clk_out $name" [expr {$load <= $max_load && $slew <= $max_slew}] \
      [format "%.2f fF (pins %.2f, wire %.2f), at most %.0f fF; slew %.2f ps, at most %.0f ps, over %d pins of %s" \
        $load $pins $wire $max_load $slew $max_slew [llength $slews] [get_full_name $clock_net]]
  } message]} {
    result "clk_out $name" 0 "not measured: $message"
  }
}

# SUPPLY DROP
# Every SRAM and the PLL draw the specification's figures, the slices' own
# cells what the slice's workload gave them, and the top's cells their
# estimate at TT without activity from a workload.
set supply 0.7                     ;# V
set max_drop [expr {0.02 * $supply}]
set sram_power {fakeram_256x128 5.0e-3 fakeram_256x64 3.0e-3}
set pll_power [expr {$::env(PLL_POWER_MW) * 1e-3}]
set power_corner tt

proc slice_power {file sram_power} {
  set stream [open $file]
  set header [split [gets $stream] "\t"]
  if {[lrange $header 0 1] ne {instance cell} || [lindex $header end] ne "total_w"} {
    close $stream
    error "$file holds no instance powers"
  }
  set cells 0.0
  set srams 0.0
  set count 0
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    set master [lindex $fields 1]
    if {[dict exists $sram_power $master]} {
      set srams [expr {$srams + [dict get $sram_power $master]}]
      incr count
    } else {
      set cells [expr {$cells + [lindex $fields end]}]
    }
  }
  close $stream
  return [list $cells $srams $count]
}

set powered 0
if {[catch {
  lassign [slice_power $::env(SLICE_POWER) $sram_power] slice_cells slice_srams slice_sram_count
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "harq_slice"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_cells + $slice_srams}] -corner $power_corner
      incr slices
    }
  }
  set_pdnsim_inst_power -inst [$pll getName] -power $pll_power -corner $power_corner
  if {$slices == 0 || $slice_sram_count == 0} {
    error "no slice, or no SRAM in the slice's power table"
  }
  note power [format "%d slices at %.1f mW (%d SRAMs %.1f mW, cells %.1f mW), PLL %.1f mW" \
    $slices [expr {1e3 * ($slice_cells + $slice_srams)}] $slice_sram_count [expr {1e3 * $slice_srams}] \
    [expr {1e3 * $slice_cells}] [expr {1e3 * $pll_power}]]
  set powered 1
} message]} {
  result power 0 "not measured: $message"
}

# M8 and M9 carry no resistance in the platform's settings. These are the
# values that sign-off takes, 0.4 ohm a square on their narrowest wire.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The sources are the sign-off configuration's feed points. Each one feeds
# the width of the strap that it stands on.
set source_width 1.6               ;# um
proc read_sources {file net} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "sources.$net =" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    error "$file gives no sources for $net"
  }
  set points {}
  foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} \
                               [string range $text $start $end]] {
    lappend points $layer $x $y
  }
  return $points
}

# Returns the drop at the instance's pins, the worst over the grid and the
# power drawn.
proc solve {net volts corner sources voltages instance} {
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net -corner $corner -vsrc $sources -voltage_file $voltages} message]
  set report [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {![regexp {Worstcase IR drop:\s*(\S+)} $report -> grid_drop]
      || ![regexp {Total power\s*:\s*(\S+)} $report -> total_power]} {
    error "no worst drop or total power in the report of the solver"
  }
  set pins {}
  set stream [open $voltages]
  while {[gets $stream line] >= 0} {
    if {[string match "$instance,*" $line]} {
      lappend pins [lindex [split $line ,] end]
    }
  }
  close $stream
  if {[llength $pins] == 0} {
    error "no voltage at the pins of $instance"
  }
  set low [tcl::mathfunc::min {*}$pins]
  set high [tcl::mathfunc::max {*}$pins]
  return [list [expr {max(abs($volts - $low), abs($high - $volts))}] [expr {abs($grid_drop)}] $total_power]
}

foreach {net volts} [list VDD $supply VSS 0.0] {
  if {[catch {
    if {!$powered} {
      error "the instance powers are not set"
    }
    set top_level 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set top_level [expr {max($top_level, [[$sbox getTechLayer] getRoutingLevel])}]
        }
      }
    }
    set top_layer [[[ord::get_db_tech] findRoutingLayer $top_level] getName]
    set sources [read_sources $::env(POWER_SOURCES) $net]
    if {[llength $sources] == 0} {
      error "no sources for $net"
    }
    set vsrc $output_dir/$net.vsrc
    set stream [open $vsrc w]
    foreach {layer x y} $sources {
      if {$layer ne $top_layer} {
        close $stream
        error "a source on $layer, where the grid of $net ends on $top_layer"
      }
      puts $stream "$x, $y, $source_width, $volts"
    }
    close $stream
    set_pdnsim_net_voltage -net $net -voltage $volts -corner $power_corner

    lassign [solve $net $volts $power_corner $vsrc $output_dir/$net.voltage.csv [$pll getName]] pin_drop grid_drop total_power
    result "drop $net" [expr {$pin_drop <= $max_drop}] \
      [format "%.2f mV (%.2f%%) at the PLL pins, at most %.1f mV (2%%); worst over the grid %.2f mV (%.2f%%);\
        %.0f mW from %d sources" [expr {1e3 * $pin_drop}] [expr {100 * $pin_drop / $supply}] [expr {1e3 * $max_drop}] \
        [expr {1e3 * $grid_drop}] [expr {100 * $grid_drop / $supply}] [expr {1e3 * $total_power}] \
        [expr {[llength $sources] / 3}]]

    # With the PLL drawing nothing, its pins read the mesh at the tap. The
    # rest of the pin drop is that of its own current, mostly in its straps.
    set_pdnsim_inst_power -inst [$pll getName] -power 0.0 -corner $power_corner
    lassign [solve $net $volts $power_corner $vsrc $output_dir/$net.idle.csv [$pll getName]] tap_drop
    set_pdnsim_inst_power -inst [$pll getName] -power $pll_power -corner $power_corner
    set own_drop [expr {$pin_drop - $tap_drop}]
    note budget [format "mesh at the tap %.2f mV (%.2f%%, budget 1.5%%), PLL current %.2f mV (%.2f%%, budget 0.5%%)" \
      [expr {1e3 * $tap_drop}] [expr {100 * $tap_drop / $supply}] [expr {1e3 * $own_drop}] [expr {100 * $own_drop / $supply}]]
  } message]} {
    result "drop $net" 0 "not measured: $message"
  }
}

if {$failures > 0} {
  puts "PLL checks: $failures failed"
  exit 1
}
puts "PLL checks: all passed"
