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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
