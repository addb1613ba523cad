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
write_db $::env(DAMAGED_ODB)
