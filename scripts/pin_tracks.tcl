set pin_name $::env(PIN)
set clear_tracks $::env(CLEAR_TRACKS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# THE PIN AND ITS WIRE
set bterm [$block findBTerm $pin_name]
if {$bterm eq "NULL"} {
  fail "no pin $pin_name"
}
set boxes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 1} {
  fail "$pin_name has [llength $boxes] shapes"
}
set layer_name [lindex $boxes 0 0]
set layer [[ord::get_db_tech] findLayer $layer_name]
set pitch [$layer getPitch]
set reach [expr {$clear_tracks * $pitch}]

proc layer_shapes {net layer_name} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
      lappend shapes [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Stretches of the pin's own wire that run along the pin's tracks.
set own $boxes
foreach shape [layer_shapes [$bterm getNet] $layer_name] {
  lassign $shape layer x0 y0 x1 y1
  lassign [lindex $boxes 0] layer px0 py0 px1 py1
  if {$y0 == $py0 && $y1 == $py1} {
    lappend own $shape
  }
}

# A shape of another net is near when it overlaps a stretch along the tracks
# and its centre line lies within the cleared tracks of the pin's.
proc near {shape own reach} {
  lassign $shape layer a0 b0 a1 b1
  foreach box $own {
    lassign $box layer x0 y0 x1 y1
    if {$a1 > $x0 && $a0 < $x1 && abs(($b0 + $b1) - ($y0 + $y1)) <= 2 * $reach} {
      return 1
    }
  }
  return 0
}

set neighbours {}
foreach other [$block getBTerms] {
  if {$other eq $bterm} {
    continue
  }
  foreach bpin [$other getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lindex $shape 0] eq $layer_name && [near $shape $own $reach]} {
        lappend neighbours "pin [$other getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {$net eq [$bterm getNet]} {
    continue
  }
  foreach shape [layer_shapes $net $layer_name] {
    if {[near $shape $own $reach]} {
      lappend neighbours "wire of [$net getName]"
    }
  }
}

# VERDICT
set reach_x [tcl::mathfunc::max {*}[lmap box $own {lindex $box 3}]]
puts [format "%s on %s at y %.3f um, %d stretches to x %.3f um, %d tracks of %.3f um kept clear each side" \
  $pin_name $layer_name [expr {([lindex $boxes 0 2] + [lindex $boxes 0 4]) / 2.0 / $dbu}] [llength $own] \
  [expr {$reach_x / double($dbu)}] $clear_tracks [expr {$pitch / double($dbu)}]]
if {[llength $neighbours] > 0} {
  fail "$pin_name has neighbours on its cleared tracks: [join [lsort -unique $neighbours] {, }]"
}
puts "PASS $pin_name: its cleared tracks are empty"
