source $::env(FLOW_DIR)/load.tcl

# BLOCKS
set slices {}
set pll NULL
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    harq_slice {
      regexp {(\d+)$} [$inst getName] -> index
      lappend slices [list $index $inst]
    }
    core_pll {
      set pll $inst
    }
  }
}
if {[llength $slices] != 8 || $pll eq "NULL"} {
  error "expected 8 slices and the PLL, found [llength $slices] slices"
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# OUTLINE
# Columns step on 0.432 um so that the slices' M5 pins meet the top's tracks,
# and rows step on the 0.27 um row height. Each width is rounded down so that
# lane, channels and strips stay within their limits, and the spine is
# rounded up so that the PLL ring fits.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
set column_left [snap_down $west_column 0.432]
set column_step [expr {$slice_width + [snap_down $slice_channel 0.432]}]
set lower_row [snap_down $strip 0.27]
set spine_height [expr {ceil($spine / 0.27 - 1e-6) * 0.27}]
set upper_row [expr {$lower_row + $slice_height + $spine_height}]
set die_width [expr {$column_left + 3 * $column_step + $slice_width + $core_margin}]
set die_height [expr {$upper_row + $slice_height + $lower_row}]
puts [format "die %.3f x %.3f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
# Two rows of four. The lower row is mirrored about the x axis, so both rows
# turn their pin edge to the spine.
foreach inst $slices {
  set position [lsearch $slices $inst]
  set column [expr {$position % 4}]
  set x [expr {$column_left + $column * $column_step}]
  if {$position < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_row] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_row] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# PLL
# At the west end of the spine inside its ring, turned so that its pin edge
# faces the lane. Its M4 pins stay on track from an origin on the 48 nm pitch.
set pll_master [$pll getMaster]
set pll_size [expr {[$pll_master getWidth] / double($dbu)}]
set pin_edges {}
foreach mterm [$pll_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    lappend pin_edges west
  } elseif {[$box xMax] == [$pll_master getWidth]} {
    lappend pin_edges east
  } elseif {[$box yMin] == 0} {
    lappend pin_edges south
  } else {
    lappend pin_edges north
  }
}
set pin_edges [lsort -unique $pin_edges]
if {[llength $pin_edges] != 1} {
  error "PLL pins lie on more than one edge: $pin_edges"
}
set pll_orientation [expr {$pin_edges eq "west" ? "MY" : "R0"}]
set pin_edge [expr {$pin_edges eq "west" ? "east" : $pin_edges}]
set ring_left 0.0
set ring_bottom [expr {$lower_row + $slice_height + ($spine_height - $pll_size - 2 * $pll_ring) / 2.0}]
set pll_x [expr {$ring_left + $pll_ring}]
set pll_y [expr {ceil(($ring_bottom + $pll_ring) / 0.048) * 0.048}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation $pll_orientation -exact
$pll setPlacementStatus FIRM

# PLL RING
# Nothing is placed in the 8 um ring, and nothing is routed there on M1 to
# M7 except in a gap facing the pins, which only the PLL's own nets enter.
set box [$pll getBBox]
set x0 [expr {[$box xMin] / double($dbu)}]
set y0 [expr {[$box yMin] / double($dbu)}]
set x1 [expr {[$box xMax] / double($dbu)}]
set y1 [expr {[$box yMax] / double($dbu)}]
create_blockage -region [list [expr {$x0 - $pll_ring}] [expr {$y0 - $pll_ring}] \
  [expr {$x1 + $pll_ring}] [expr {$y1 + $pll_ring}]]

# Rows through the ring are cut back to its east edge, so that neither taps
# nor rails land in it.
set ring_x0 [expr {round(($x0 - $pll_ring) * $dbu)}]
set ring_x1 [expr {round(($x1 + $pll_ring) * $dbu)}]
set ring_y0 [expr {round(($y0 - $pll_ring) * $dbu)}]
set ring_y1 [expr {round(($y1 + $pll_ring) * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $ring_y0 || [$row_box yMin] >= $ring_y1 || [$row_box xMin] >= $ring_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set first_site [expr {($ring_x1 - [$row_box xMin] + $site_width - 1) / $site_width}]
  set sites [expr {[$row getSiteCount] - $first_site}]
  set name [$row getName]
  set orientation [$row getOrient]
  set origin_x [expr {[$row_box xMin] + $first_site * $site_width}]
  set origin_y [$row_box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites $site_width
}

set pin_low 1e9
set pin_high -1e9
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  if {$pin_edge in {east west}} {
    set pin_low [expr {min($pin_low, [$pin_box yMin] / double($dbu) - 1.0)}]
    set pin_high [expr {max($pin_high, [$pin_box yMax] / double($dbu) + 1.0)}]
  } else {
    set pin_low [expr {min($pin_low, [$pin_box xMin] / double($dbu) - 1.0)}]
    set pin_high [expr {max($pin_high, [$pin_box xMax] / double($dbu) + 1.0)}]
  }
}
set ring_boxes [list \
  [list [expr {$x0 - $pll_ring}] [expr {$y0 - $pll_ring}] $x0 [expr {$y1 + $pll_ring}]] \
  [list $x1 [expr {$y0 - $pll_ring}] [expr {$x1 + $pll_ring}] [expr {$y1 + $pll_ring}]] \
  [list $x0 [expr {$y0 - $pll_ring}] $x1 $y0] \
  [list $x0 $y1 $x1 [expr {$y1 + $pll_ring}]]]
set sides {west east south north}
# The gap is open on the pins' own layer alone. Open on every layer, it let a
# vertical wire of a lane net run through the ring.
set pll_pin_layers {}
foreach mterm [$pll_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend pll_pin_layers [[$geometry getTechLayer] getName]
    }
  }
}
set pll_pin_layers [lsort -unique $pll_pin_layers]
foreach ring_box $ring_boxes side $sides {
  lassign $ring_box bx0 by0 bx1 by1
  set pieces [list $ring_box]
  if {$side eq $pin_edge} {
    if {$side in {east west}} {
      set pieces [list [list $bx0 $by0 $bx1 $pin_low] [list $bx0 $pin_high $bx1 $by1]]
    } else {
      set pieces [list [list $bx0 $by0 $pin_low $by1] [list $pin_high $by0 $bx1 $by1]]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {$layer in $pll_pin_layers ? $pieces : [list $ring_box]}]
    foreach piece $boxes {
      lassign $piece px0 py0 px1 py1
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($px0 * $dbu)}] [expr {round($py0 * $dbu)}] \
        [expr {round($px1 * $dbu)}] [expr {round($py1 * $dbu)}]
    }
  }
}

# LANE
# The clock muxes and the divider stand in the lane beside the PLL's clock
# output, from where the core tree starts along the spine.
set clock_out [[$pll findITerm clk_out] getBBox]
set lane_left [expr {$ring_x1 + round(0.5 * $dbu)}]
set lane_right [expr {round($column_left * $dbu) - round(0.5 * $dbu)}]
set lane_y [expr {([$clock_out yMin] + [$clock_out yMax]) / 2}]
set rows_here {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $lane_left && [$row_box xMax] >= $lane_right} {
    lappend rows_here [list [expr {abs([$row_box yMin] - $lane_y)}] $row]
  }
}
set rows_here [lmap entry [lsort -integer -index 0 $rows_here] {lindex $entry 1}]
set lane_cells {}
foreach inst [$block getInsts] {
  foreach pattern $lane_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend lane_cells [list [$inst getName] $inst]
    }
  }
}
set row_index 0
set x $lane_left
foreach entry [lsort -dictionary -index 0 $lane_cells] {
  set inst [lindex $entry 1]
  set width [[$inst getMaster] getWidth]
  set row [lindex $rows_here $row_index]
  set site_width [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
  if {$x + $width > $lane_right} {
    incr row_index
    set row [lindex $rows_here $row_index]
    set x [expr {$row_x + (($lane_left - $row_x + $site_width - 1) / $site_width) * $site_width}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $site_width}]
}
puts "lane cells: [llength $lane_cells]"

# PINS
# Events and ingress enter at the north edge over the middle channel of the
# upper row, egress and free-return leave at the south edge under that of
# the lower row. The AXI port takes the west edge above the PLL ring, the
# clocks, resets and test ports the west edge below it.
set middle [expr {$column_left + 2 * $slice_width + 1.5 * [snap_down $slice_channel 0.432]}]
set north_ports [get_ports {event_* ingress_*}]
set south_ports [get_ports {egress_* free_*}]
set reach [expr {max(30.0, 0.1 * [llength $north_ports] + 0.1 * [llength $south_ports])}]
set_io_pin_constraint -pin_names $north_ports \
  -region top:[expr {$middle - $reach}]-[expr {$middle + $reach}]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$middle - $reach}]-[expr {$middle + $reach}]
set ring_top [expr {$y1 + $pll_ring}]
set ring_foot [expr {$y0 - $pll_ring}]
set_io_pin_constraint -pin_names [get_ports s_axi_*] -region left:[expr {$ring_top + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [get_ports {ref_clk axi_clk rst_n axi_rst_n scan_*}] \
  -region left:2-[expr {$ring_foot - 2}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUTPUT)
