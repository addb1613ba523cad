source $::env(FLOW_DIR)/load.tcl

# TAPS
# Rows are cut around the macros and blockages first. The kit needs a tap
# within 25 um along each row, and tapcell leaves row pieces under 14 um
# beside a macro without one, so those get a tap at their middle by hand.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
puts "taps added by hand in short rows: $added"

write_db $::env(STAGE_OUTPUT)
