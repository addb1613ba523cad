source $::env(FLOW_DIR)/load.tcl

# SCAN FLOPS BY PLACE
# Every register of the slice is on the one clock tree, so the chains need
# no lock-up latch. The flops are split at the median x into two chains, and
# each chain runs up and down strips of the die, starting from the side
# nearer its scan_in pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set groups [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

proc port_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {[port_x $block {scan_in[0]}] > [port_x $block {scan_in[1]}]} {
  set groups [lreverse $groups]
}

# CHAINS
set strip [expr {round(10.0 * $dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set group [lindex $groups $chain]
  set first_x [lindex $group 0 1]
  set last_x [lindex $group end 1]
  set entry_x [port_x $block "scan_in\[$chain\]"]
  set from_right [expr {abs($entry_x - $last_x) < abs($entry_x - $first_x)}]

  set strips [dict create]
  foreach flop $group {
    dict lappend strips [expr {[lindex $flop 1] / $strip}] $flop
  }
  set order {}
  set upward 1
  set keys [lsort -integer [dict keys $strips]]
  if {$from_right} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $strips $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low until the chain exists.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $order] flops"
}

write_db $::env(STAGE_OUTPUT)
