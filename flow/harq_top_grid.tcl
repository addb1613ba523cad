source $::env(FLOW_DIR)/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M8 and M9 cover the die, dense since no signal uses them. The top's own
# rows reach them through M5 straps that stand in every channel, strip and
# lane. The V6 to V8 cuts need a wider pitch than the kit's via rules give,
# else their spacing rules fail. The stack from M5 to M8 passes M6 across
# its direction, where the metal may be at most 640 nm tall, so its vias
# keep to a few rows of cuts each.
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid mesh -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid mesh -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -pitch 5.4 -offset 0.5
add_pdn_connect -grid mesh -layers {M1 M2}
add_pdn_connect -grid mesh -layers {M2 M5}
add_pdn_connect -grid mesh -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# SLICES
# M7 is used only here, to take the slices' M6 supply pins up to the mesh.
# The core grid stops a halo short of the slices, since M5 straps ending at
# their edge leave no end-of-line room beside the slices' M5 pins.
define_pdn_grid -name slices -macro -cells harq_slice -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# PLL
# The mesh's M9 straps run on over the PLL and meet its M8 supply pins.
define_pdn_grid -name pll -macro -cells core_pll -voltage_domains CORE -halo 0
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# PLL KEEP-OUT
# pdngen draws the M5 straps and their vias through the PLL and its ring,
# where only M8 and M9 may pass. They are cut back to the ring's edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "core_pll"} {
    set pll $inst
  }
}
set ring [expr {round($pll_ring * $dbu)}]
set pll_box [$pll getBBox]
set keep_out [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
  [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
lassign $keep_out kx0 ky0 kx1 ky1
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $kx0 || [$sbox xMin] >= $kx1 || [$sbox yMax] <= $ky0 || [$sbox yMin] >= $ky1} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getRoutingLevel] < 8} {
          odb::dbSBox_destroy $sbox
          incr cut
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getRoutingLevel] >= 8} {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr cut
      lassign $box x0 y0 x1 y1
      if {[$layer getDirection] eq "VERTICAL"} {
        set pieces [list [list $x0 $y0 $x1 [expr {min($y1, $ky0)}]] [list $x0 [expr {max($y0, $ky1)}] $x1 $y1]]
      } else {
        set pieces [list [list $x0 $y0 [expr {min($x1, $kx0)}] $y1] [list [expr {max($x0, $kx1)}] $y0 $x1 $y1]]
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
    }
  }
}
puts "supply shapes cut back from the PLL keep-out: $cut"

# PLL STRAPS
# The M9 straps over the PLL feed its supply bars and nothing else. Inside the
# PLL and its ring the mesh's M8 stripes and every M8 to M9 via off the bars go,
# and each strap over the PLL is split at the PLL's middle. Its southern half
# then taps the mesh at the ring's south edge and its northern half at the
# north edge, so no mesh current passes over the PLL.
set pll_master [$pll getMaster]
set pll_width [$pll_master getWidth]
set pll_height [$pll_master getHeight]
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
        lassign [list [expr {$pll_width - $bx1}] [expr {$pll_width - $bx0}]] bx0 bx1
      }
      if {$orientation in {MX R180}} {
        lassign [list [expr {$pll_height - $by1}] [expr {$pll_height - $by0}]] by0 by1
      }
      lappend bars [list [expr {[$pll_box xMin] + $bx0}] [expr {[$pll_box yMin] + $by0}] \
        [expr {[$pll_box xMin] + $bx1}] [expr {[$pll_box yMin] + $by1}]]
    }
  }
}
puts "PLL supply bars: [llength $bars]"

proc overlaps_bar {bars x0 y0 x1 y1} {
  foreach bar $bars {
    lassign $bar bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}

set middle [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
set half_gap [expr {round(1.0 * $dbu)}]
set mesh_cut 0
set split 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $kx0 || [$sbox xMin] >= $kx1 || [$sbox yMax] <= $ky0 || [$sbox yMin] >= $ky1} {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      lassign $box x0 y0 x1 y1
      if {[$sbox isVia]} {
        if {![overlaps_bar $bars $x0 $y0 $x1 $y1]} {
          odb::dbSBox_destroy $sbox
          incr mesh_cut
        }
        continue
      }
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      if {[$layer getRoutingLevel] == 8} {
        odb::dbSBox_destroy $sbox
        incr mesh_cut
        foreach piece [list [list $x0 [expr {min($x1, $kx0)}]] [list [expr {max($x0, $kx1)}] $x1]] {
          lassign $piece px0 px1
          if {$px1 > $px0} {
            odb::dbSBox_create $swire $layer $px0 $y0 $px1 $y1 $shape
          }
        }
      } elseif {[$layer getRoutingLevel] == 9 && $y0 < $middle && $y1 > $middle
                && [overlaps_bar $bars $x0 [$pll_box yMin] $x1 [$pll_box yMax]]} {
        odb::dbSBox_destroy $sbox
        incr split
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 [expr {$middle - $half_gap}] $shape
        odb::dbSBox_create $swire $layer $x0 [expr {$middle + $half_gap}] $x1 $y1 $shape
      }
    }
  }
}
puts "mesh shapes cut back from the PLL straps: $mesh_cut, straps split over the PLL: $split"

# The M9 straps are also the top's supply pins, split the same way.
set split_pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set touched 0
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x0 y0 x1 y1
        if {[$layer getRoutingLevel] == 9 && $y0 < $middle && $y1 > $middle
            && [overlaps_bar $bars $x0 [$pll_box yMin] $x1 [$pll_box yMax]]} {
          lappend boxes [list $layer $x0 $y0 $x1 [expr {$middle - $half_gap}]]
          lappend boxes [list $layer $x0 [expr {$middle + $half_gap}] $x1 $y1]
          set touched 1
        } else {
          lappend boxes [list $layer $x0 $y0 $x1 $y1]
        }
      }
      if {$touched} {
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        $new_pin setPlacementStatus $status
        foreach pin_box $boxes {
          lassign $pin_box layer x0 y0 x1 y1
          odb::dbBox_create $new_pin $layer $x0 $y0 $x1 $y1
        }
        incr split_pins
      }
    }
  }
}
puts "supply pins split over the PLL: $split_pins"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
