source $::env(FLOW_DIR)/load.tcl

# AREA
# Flops are counted at the size of their scan twin, which replaces them
# right after this stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# Core width W and height H satisfy W * H = area / utilization, and the top
# outline (4 slices and 3 channels plus the west column, against 2 slices plus
# spine and strips) gives W + 2m = (top_aspect * (2 (H + 2m) + spine + 2 strip)
# - west - 3 channel) / 4.
set tap_share 0.5              ;# percent of the core under taps and end caps
set core_area [expr {($cell_area + $macro_area) / (($core_utilization - $tap_share) / 100.0)}]
set a [expr {$top_aspect / 2.0}]
set b [expr {($top_aspect * (4 * $core_margin + $top_spine + 2 * $top_strip)
              - $top_west_column - 3 * $top_channel) / 4.0 - 2 * $core_margin}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a)}]
set core_width [expr {$core_area / $core_height}]

# Die sides snap to 2.16 um (rows and M4 tracks) and 0.432 um (sites and
# M5 tracks), so that pins stay on the top's tracks in both orientations.
set die_height [expr {ceil(($core_height + 2 * $core_margin) / 2.16) * 2.16}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Banks stand in two mirrored pairs at the sides and the process table pair
# in the middle, so the walkers and the allocator sit under the shorter
# process table, central to all four banks. Each pair faces its pin edges
# (the left edge in R0) across a shared channel. Banks go in bank order,
# the table SRAMs even before odd.
set banks {}
set tables {}
foreach entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {
  set inst [lindex $entry 1]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram_256x64 { lappend tables $inst }
  }
}
if {[llength $banks] != 4 || [llength $tables] != 2} {
  error "expected 4 banks and 2 process table SRAMs, found [llength $banks] and [llength $tables]"
}
set pairs [list [lrange $banks 0 1] $tables [lrange $banks 2 3]]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pair_gap [expr {($core_right - $core_left - 3 * $pair_width) / 2.0}]

set x $core_left
foreach pair $pairs {
  foreach inst $pair orientation {MY R0} {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    # M4 pins sit on the 48 nm track pitch only from an origin on that pitch
    set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
    set left [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$left + $macro_width + $macro_channel}]
  }
  set x [expr {$x - $macro_channel + $pair_gap}]

  # The pin channel keeps room for the hold buffers at the SRAM inputs. The
  # end caps that the rows get beside each macro stay outside the blockage.
  set mirrored [[lindex $pair 0] getBBox]
  set plain [[lindex $pair 1] getBBox]
  set inset [expr {$macro_halo + 0.5}]
  create_blockage -max_density $channel_density -region [list \
    [expr {[$mirrored xMax] / double($dbu) + $inset}] [expr {[$plain yMin] / double($dbu)}] \
    [expr {[$plain xMin] / double($dbu) - $inset}] [expr {[$plain yMax] / double($dbu)}]]
}

# PINS
# Every port sits on the spine edge. The clock pin takes the middle, under
# the process table pair, so the tree starts central to the registers.
set die_centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer -location [list $die_centre 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUTPUT)
