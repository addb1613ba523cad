set_thread_count $::env(CHECK_THREADS)
set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set started [clock seconds]
set report [open $::env(OUTPUT_DIR)/$level.$mode.$corner.rpt w]
set failures 0

proc require {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL missing input $path"
    exit 1
  }
  puts "input $path, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]"
  return $path
}
proc line {text} {
  puts $text
  puts $::report $text
}

# LIBRARIES
# The slice stands at the top as a block with its own timing view.
set upper [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${upper}_nldm_211120.lib.gz INVBUF_${vt}_${upper}_nldm_220122.lib.gz \
      OA_${vt}_${upper}_nldm_211120.lib.gz SIMPLE_${vt}_${upper}_nldm_211120.lib.gz \
      SEQ_${vt}_${upper}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "harq_top"} {
  read_liberty [require pll/core_pll_$corner.lib]
  read_liberty [require $layout/harq_slice/harq_slice_$corner.lib]
}

# DATABASE AND PARASITICS
read_db [require $layout/$level/final.odb]
read_spef [require $layout/$level/final.spef]

# Every driver with a load must have its wire from the SPEF. A database and a
# SPEF of different runs leave many without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach text [split $annotation \n] {
  if {![regexp {^ (\S+)$} $text -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -of_objects $net]] > 1} {
    lappend bare $name
  }
}
puts "drivers with loads but no parasitics: [llength $bare]"
if {[llength $bare] > 0} {
  puts "FAIL unannotated nets, first: [lrange $bare 0 4]"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [require $::env(CONSTRAINTS_DIR)/$level.$mode.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc [require $::env(EXTRA_SDC)]
}
set_propagated_clock [all_clocks]

# ARRIVALS
# The insertion delay of a pin is the arrival of its clock's rising edge,
# midway between early and late. Where the tree inverts the clock, that edge
# arrives as a fall.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  if {$rise_early ne "---"} {
    return [list $rise_early $rise_late]
  }
  if {$fall_early ne "---"} {
    return [list $fall_early $fall_late]
  }
  return {}
}

# Clock gates and dividers pass the clock on and are no sinks.
proc passes_clock {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

# Count, earliest early and latest late arrival, mean and spread of the
# midpoints and, given the mean of the clock's registers, the largest distance
# of a midpoint from it.
proc summary {label times {reference ""}} {
  set mid [lmap pair $times {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
  set earliest [tcl::mathfunc::min {*}[lmap pair $times {lindex $pair 0}]]
  set latest [tcl::mathfunc::max {*}[lmap pair $times {lindex $pair 1}]]
  set mean [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}]
  set spread [expr {[tcl::mathfunc::max {*}$mid] - [tcl::mathfunc::min {*}$mid]}]
  set text [format "  %-34s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $times] $earliest $latest $mean $spread]
  if {$reference ne ""} {
    append text [format " %9.1f" [tcl::mathfunc::max {*}[lmap time $mid {expr {abs($time - $reference)}}]]]
  }
  line $text
  return $mean
}

# INSERTION DELAY
line "$level $mode $corner: clock insertion delay in ps"
line [format "  %-34s %6s %9s %9s %9s %9s" "sinks" "count" "min" "max" "mean" "spread"]
set latency [dict create]
set mean [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  line "clock $name"
  set registers {}
  set macros [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[passes_clock $inst]} {
      continue
    }
    set times [arrival $pin $name]
    if {$times eq ""} {
      continue
    }
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
      dict lappend macros [$master getName] $times
    } else {
      lappend registers $times
      dict set latency [get_full_name $pin] [list $name {*}$times]
    }
  }
  if {[llength $registers] > 0} {
    dict set mean $name [summary registers $registers]
  }
  dict for {master times} $macros {
    summary "$master clock pins" $times
  }

  # A forwarded clock ends at its output port, which is its only sink.
  set ports [get_ports -quiet [lmap source [get_property $clock sources] {get_full_name $source}]]
  set forwarded [get_ports -quiet -filter "direction == output" $ports]
  foreach port $forwarded {
    set times [arrival $port $name]
    if {$times ne ""} {
      summary "port [get_full_name $port]" [list $times]
    }
  }
  if {[llength $registers] == 0 && [dict size $macros] == 0 && [llength $forwarded] == 0} {
    line "  FAIL no sinks"
    incr failures
  }
}

# FORWARDED CLOCK PINS
# Slew at each forwarded clock's pin with the port load, and its high and low
# times from the late rise and the early fall, and the other way round. The
# slew is held to its limit at the typical corner.
line ""
line "$level $mode $corner: forwarded clock pins in ps"
line [format "  %-34s %9s %9s %9s" "pin, clock" "slew" "high" "low"]
set slew_limit $::env(FORWARDED_SLEW_LIMIT_PS)
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [get_ports -quiet -filter "direction == output" \
      [lmap source [get_property $clock sources] {get_full_name $source}]] {
    with_output_to_variable text {report_arrival -digits 3 $port}
    set rise "\\($name \\^\\) r (\\S+):(\\S+) f"
    set fall "\\($name v\\) r \\S+:\\S+ f (\\S+):(\\S+)"
    if {![regexp -line $rise $text -> rise_early rise_late] || ![regexp -line $fall $text -> fall_early fall_late]} {
      line "  FAIL no edges at [get_full_name $port] for $name"
      incr failures
      continue
    }
    set period [get_property $clock period]
    set high [expr {$fall_early - $rise_late}]
    set low [expr {$period - ($fall_late - $rise_early)}]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    line [format "  %-34s %9.1f %9.1f %9.1f" "[get_full_name $port], $name" $slew $high $low]
    if {$corner eq "tt" && $slew > $slew_limit} {
      line "  FAIL slew at [get_full_name $port] above $slew_limit ps"
      incr failures
    }
  }
}

# PORT REGISTERS
# Registers whose D an input port drives, or whose output reaches an output
# port, grouped by interface, which is the port name without its last word
# (event_ack_valid and event_ack_id belong to event_ack).
line ""
line "$level $mode $corner: port registers in ps"
line [format "  %-34s %6s %9s %9s %9s %9s %9s" "interface, clock" "count" "min" "max" "mean" "spread" "offset"]
set clock_ports [lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]
set interfaces [dict create]
foreach port [get_ports -filter "direction == input || direction == output" *] {
  if {[get_full_name $port] in [concat {*}$clock_ports]} {
    continue
  }
  set name [regsub {\[\d+\]$} [get_full_name $port] ""]
  dict lappend interfaces [regsub {_[^_]+$} $name ""] $port
}
foreach interface [lsort [dict keys $interfaces]] {
  set ports [dict get $interfaces $interface]
  set clock_pins {}
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
      if {[get_property $pin is_port] || [get_property [get_property $pin liberty_port] name] ne "D"} {
        continue
      }
      lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    }
  }
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs enabled] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  set by_clock [dict create]
  foreach pin [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]] {
    if {[dict exists $latency $pin]} {
      lassign [dict get $latency $pin] clock early late
      dict lappend by_clock $clock [list $early $late]
    }
  }
  if {[dict size $by_clock] == 0} {
    line [format "  %-34s %6d" $interface 0]
    continue
  }
  dict for {clock times} $by_clock {
    summary "$interface, $clock" $times [dict get $mean $clock]
  }
}

close $report
puts "$level $mode $corner: [expr {[clock seconds] - $started}] s"
if {$failures > 0} {
  exit 1
}
