read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set box [$pll getBBox]
set middle [expr {([$box yMin] + [$box yMax]) / 2}]
set clock_net [[$pll findITerm clk_out] getNet]

foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $pll} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMax] + 2 * $dbu}] $middle
  }
}

set net [odb::dbNet_create $block keep_out_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint [expr {[$box xMin] + 10 * $dbu}] [expr {[$box yMin] - 4 * $dbu}]
$encoder addPoint [expr {[$box xMin] + 10 * $dbu}] [expr {[$box yMax] + 4 * $dbu}]
$encoder end

set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 10} {incr index} {
  set inst [odb::dbInst_create $block $buffer clock_probe_$index]
  [$inst findITerm A] connect $clock_net
}
# The mesh's M9 strap laid across the PLL again, over its dedicated strap.
set m9 [[ord::get_db_tech] findLayer M9]
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $m9 && [$sbox xMin] > [$box xMin] && [$sbox xMax] < [$box xMax]
        && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
      set strap [list $swire [$sbox xMin] [$sbox xMax]]
    }
  }
}
lassign $strap swire x0 x1
odb::dbSBox_create $swire $m9 $x0 [expr {[$box yMin] - 20 * $dbu}] $x1 [expr {[$box yMax] + 20 * $dbu}] STRIPE

write_db $::env(DAMAGED_ODB)
