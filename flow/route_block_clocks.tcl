# BLOCK CLOCK PINS
# On global routes each block's clock pin is brought to the mean arrival at
# the top's registers less the insertion delay in the block's timing view.
# The tree builder balances against that delay on placement estimates, which
# routing misses by up to 150 ps. A late pin moves up its branch, and an early
# one gets buffers ahead of it, in rounds, since their delay depends on their
# wires.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene [lindex $::corners 0] -digits 1 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}
proc update_routes {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

set arrivals {}
foreach pin [all_registers -rise_clock $block_clock -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    set arrival [rise_arrival $pin $block_clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

foreach master $balanced_blocks {
  set insertion ""
  foreach library $::env(BLOCK_LIBS) {
    if {[string match *${master}_[lindex $corners 0].lib $library]} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $text -> values
      set values [split $values ,]
      set insertion [lindex $values [expr {[llength $values] / 2}]]
    }
  }
  set aim [expr {$top_mean - $insertion}]
  puts [format "top registers at %.1f ps, %s insertion %.1f ps, its clock pins aimed at %.1f ps" \
    $top_mean $master $insertion $aim]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend blocks $inst
    }
  }

  # Late pins move up
  foreach inst $blocks {
    set pin [$inst findITerm $block_clock_pin]
    set old [$pin getNet]
    set net $old
    set best $old
    set best_gap [expr {abs([rise_arrival [get_pins [$inst getName]/$block_clock_pin] $block_clock] - $aim)}]
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set gap [expr {abs([rise_arrival [get_pins [$driver getName]/A] $block_clock] - $aim)}]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best ne $old} {
      $pin disconnect
      $pin connect $best
      if {[llength [$old getITerms]] == 1} {
        set leaf [[$old getFirstOutput] getInst]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
      }
    }
  }
  update_routes

  # Early pins wait
  set added [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    foreach inst $blocks {
      set name [$inst getName]
      set arrival [rise_arrival [get_pins $name/$block_clock_pin] $block_clock]
      set stages [expr {int(($aim - $arrival) / $clock_delay_step)}]
      set pin_box [[$inst findITerm $block_clock_pin] getBBox]
      set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
      for {set count 0} {$count < $stages} {incr count} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $name/$block_clock_pin] \
          -location $location -buffer_name clock_delay_$name -net_name clock_delay_$name
        dict incr added $name
        incr inserted
      }
    }
    if {$inserted == 0} {
      break
    }
    update_routes
  }
  foreach inst $blocks {
    set name [$inst getName]
    puts [format "%s/%s at %.1f ps, %d delay buffers" $name $block_clock_pin \
      [rise_arrival [get_pins $name/$block_clock_pin] $block_clock] \
      [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]]
  }
}
