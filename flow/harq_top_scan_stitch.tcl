source $::env(FLOW_DIR)/load.tcl

# CLOCK TREES
# A register's tree is named by the cell at its root: the clock mux of its
# domain, or the port. Buffers, inverters and clock gates are passed through.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return unclocked
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unclocked
}

# SCAN FLOPS BY PLACE
# Chains 0 to 7 end in the upper slices and 8 to 15 in the lower ones, two
# to a slice. Each row's registers are cut into eight equal shares from west
# to east, so a share lies near its slice. Within a share the registers are
# grouped by tree, ref and AXI before core, and each group runs up and down
# strips from west to east.
set spine_middle [expr {[[$block getDieArea] yMax] / 2}]
set rows {{} {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$inst findITerm CLK]]
  set rank [expr {[string match $core_clock_root $root] ? 1 : 0}]
  set row [expr {$y >= $spine_middle ? 0 : 1}]
  lset rows $row [concat [lindex $rows $row] [list [list $inst $x $y $root $rank]]]
}

set shares {}
foreach row $rows {
  set row [lsort -integer -index 1 $row]
  set count [llength $row]
  for {set share 0} {$share < 8} {incr share} {
    set first [expr {$share * $count / 8}]
    set last [expr {($share + 1) * $count / 8 - 1}]
    lappend shares [lrange $row $first $last]
  }
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set strip [expr {round(10.0 * $dbu)}]
set latches 0
proc add_lockup {block master name net clock location {out ""}} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  if {$out eq ""} {
    set out [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm Q] connect $out
  return $out
}

# CHAINS
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [lindex $shares $chain]
  set order {}
  foreach group [lsort -unique [lmap flop $share {list [lindex $flop 4] [lindex $flop 3]}]] {
    set strips [dict create]
    foreach flop $share {
      if {[list [lindex $flop 4] [lindex $flop 3]] eq $group} {
        dict lappend strips [expr {[lindex $flop 1] / $strip}] $flop
      }
    }
    set upward 1
    foreach key [lsort -integer [dict keys $strips]] {
      set column [lsort -integer -index 2 [dict get $strips $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      lappend order {*}$column
      set upward [expr {!$upward}]
    }
  }

  # The slice's own chain comes first, straight from the port as in the RTL,
  # and the top's share follows it out to the port.
  set slice [$block findInst "u_slice[expr {$chain / 2}]"]
  set slice_out [$slice findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set port_net [$slice_out getNet]
  $slice_out disconnect
  set net [odb::dbNet_create $block "scan_chain${chain}_[$slice getName]"]
  $slice_out connect $net

  # A latch always follows the slice, whose flops sit behind its own tree.
  set previous_root [$slice getName]
  set previous [list $slice {*}[$slice getLocation]]
  foreach flop $order {
    lassign $flop inst x y root
    if {$root ne $previous_root} {
      if {[lindex $previous 0] eq $slice} {
        set clock [[$slice findITerm clk] getNet]
      } else {
        set clock [[[lindex $previous 0] findITerm CLK] getNet]
      }
      set net [add_lockup $block $latch_master "scan_lockup_$latches" $net $clock [list $x $y]]
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    set previous_root $root
    set previous $flop
  }

  # The last top flop drives the port through a buffer. A latch there would
  # launch on the falling edge and leave half a period for the way west.
  if {[lindex $previous 0] eq $slice} {
    $slice_out disconnect
    $slice_out connect $port_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[lrange $previous 1 2]
    $buffer setPlacementStatus PLACED
  }
  puts "scan chain $chain: [$slice getName], then [llength $order] top flops"
}
puts "lock-up latches: $latches"

write_db $::env(STAGE_OUTPUT)
