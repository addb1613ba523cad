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
set strip [expr {round(10.0 * $dbu)}]
set latches 0
proc add_lockup {block master name net clock location} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_q]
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

  # The slice's own chain takes the port's place behind the top's share.
  set slice [$block findInst "u_slice[expr {$chain / 2}]"]
  set slice_pin [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  $slice_pin disconnect

  set previous_root ""
  set previous {}
  foreach flop $order {
    lassign $flop inst x y root
    if {$previous_root ne "" && $root ne $previous_root} {
      set clock [[[lindex $previous 0] findITerm CLK] getNet]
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
  if {[llength $previous] > 0} {
    set clock [[[lindex $previous 0] findITerm CLK] getNet]
    set location [lrange $previous 1 2]
    set net [add_lockup $block $latch_master "scan_lockup_$latches" $net $clock $location]
    incr latches
  }
  $slice_pin connect $net
  puts "scan chain $chain: [llength $order] top flops, then [$slice getName]"
}
puts "lock-up latches: $latches"

write_db $::env(STAGE_OUTPUT)
