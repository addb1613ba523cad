set_thread_count $::env(CHECK_THREADS)
set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set output $::env(OUTPUT_DIR)/$level.$mode.$corner
set started [clock seconds]
file delete $output.rpt $output.figures

proc require {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL missing input $path"
    exit 1
  }
  puts "input $path, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]"
  return $path
}

# LIBRARIES
# The kit's cells and SRAMs at one corner, and the PLL. Only the top alone
# reads the slice's timing view: the flat design times the slice's own cells.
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
if {$level ne "harq_slice"} {
  read_liberty [require pll/core_pll_$corner.lib]
}
if {$level eq "harq_top"} {
  read_liberty [require $layout/harq_slice/harq_slice_$corner.lib]
}

# NETLISTS AND PARASITICS
# The flat design keeps its hierarchy, so that each slice copy takes the
# slice's own parasitics under its instance name. The wires are the flow's
# extraction, or, where SPEF_DIR names the sign-off command's output, the
# sign-off's own, which reads the same layout with less capacitance and
# more resistance per net, and the top's worst paths slower.
proc spef_of {level} {
  global layout corner
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    return [require $::env(SPEF_DIR)/$level/parasitics/[string toupper $corner].spef]
  }
  return [require $layout/$level/final.spef]
}
if {$level eq "flat"} {
  read_verilog [require $layout/harq_slice/final.v]
  read_verilog [require $layout/harq_top/final.v]
  link_design -hier harq_top
  read_spef [spef_of harq_top]
  set slice_spef [spef_of harq_slice]
  set slices [lmap slice [get_cells -filter "ref_name == harq_slice" *] {get_full_name $slice}]
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  puts "slice copies: $slices"
  if {[llength $slices] != 8} {
    puts "FAIL expected eight slice copies"
    exit 1
  }
} else {
  read_verilog [require $layout/$level/final.v]
  link_design $level
  read_spef [spef_of $level]
}

# Every driver with a load must have its wire from the SPEF. A netlist and a
# SPEF of different runs leave many without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  # A driver is a cell's output pin or a top input port. A port that drives
  # no pin has no wire to annotate: the sign-off's extraction leaves such
  # nets out, the flow's writes them with the port alone.
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
    set own 1
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] == 0} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    set own 0
  }
  if {[llength $net] == 0} {
    if {$own} {
      lappend bare $name
    }
  } elseif {[llength [get_pins -of_objects $net]] > $own} {
    lappend bare $name
  }
}
puts "drivers with loads but no parasitics: [llength $bare]"
if {[llength $bare] > 0} {
  puts "FAIL unannotated nets, first: [lrange $bare 0 4]"
  exit 1
}

# CONSTRAINTS
# The design of the level names the constraints: the top's for the flat run.
set design [expr {$level eq "flat" ? "harq_top" : $level}]
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the top's own registers,
# as when the top is timed with the slice's views. The slices' registers are
# kept out of that mean while the constraints are read, because their own
# mean arrival differs and would move every port budget of the top.
if {$level eq "flat"} {
  rename all_registers all_registers_flat
  proc all_registers {args} {
    set pins {}
    foreach object [all_registers_flat {*}$args] {
      if {[lindex [split [get_full_name $object] /] 0] ni $::slices} {
        lappend pins $object
      }
    }
    return $pins
  }
}
read_sdc [require $::env(CONSTRAINTS_DIR)/$design.$mode.sdc]
if {$level eq "flat"} {
  rename all_registers {}
  rename all_registers_flat all_registers
}
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only. The slice's constraints give them twice
# the cells' derate, and the top's, which the flat run reads, do not.
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc [require $::env(EXTRA_SDC)]
}

# SLACK
set figures [dict create \
  setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
  hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]]
report_tns -digits 1 >> $output.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {capacitance slew fanout} -digits 1 >> $output.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {capacitance slew fanout} -digits 1 >> $output.rpt

# SLICE BOUNDARY
# Paths into a slice pass one of its input pins, paths out of it one of its
# outputs.
proc worst_paths {side pins count} {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count $count -sort_by_slack]
  return [lrange [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
  }]] 0 [expr {$count - 1}]]
}
if {$level eq "flat"} {
  set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
  set into [get_pins -filter "direction == input" $boundary]
  set out_of [get_pins -filter "direction == output" $boundary]
  puts "slice pins: [llength $into] inputs, [llength $out_of] outputs"
  foreach {side check} {max setup min hold} {
    foreach {direction pins} [list into $into out_of $out_of] {
      set worst [worst_paths $side $pins 5]
      dict set figures ${check}_${direction} [lindex $worst 0 0]
      foreach path $worst {
        puts [format "crossing %-5s %-6s %8.1f ps  %s -> %s" $check $direction {*}$path]
      }
      report_checks -path_delay $side -through $pins -group_path_count 3 -sort_by_slack \
        -fields {capacitance slew fanout} -digits 1 >> $output.rpt
    }
  }
}

# FIGURES
proc ps {value} {
  if {$value eq ""} {
    return [format %10s none]
  }
  return [format %10.1f $value]
}
set elapsed [expr {[clock seconds] - $started}]
dict set figures seconds $elapsed
set file [open $output.figures w]
puts $file $figures
close $file
puts [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d s" \
  $level $mode $corner [dict get $figures setup_wns] [dict get $figures setup_tns] \
  [dict get $figures hold_wns] [dict get $figures hold_tns] $elapsed]

# COMPARISON
# Each level alone, from its own run beside this one, if it is there.
if {$level eq "flat"} {
  set table [list [format "%-22s %10s %10s %10s %10s" "$mode $corner" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
  foreach {name source} [list "flat" $output.figures "slice alone" $::env(OUTPUT_DIR)/harq_slice.$mode.$corner.figures \
      "top alone" $::env(OUTPUT_DIR)/harq_top.$mode.$corner.figures] {
    if {![file exists $source]} {
      lappend table [format "%-22s %10s" $name "not run"]
      continue
    }
    set file [open $source]
    set values [read $file]
    close $file
    lappend table [format "%-22s %s %s %s %s" $name [ps [dict get $values setup_wns]] \
      [ps [dict get $values setup_tns]] [ps [dict get $values hold_wns]] [ps [dict get $values hold_tns]]]
  }
  foreach direction {into out_of} {
    lappend table [format "%-22s %s %10s %s" "flat, [string map {_ " "} $direction] slices" \
      [ps [dict get $figures setup_$direction]] "" [ps [dict get $figures hold_$direction]]]
  }
  set file [open $::env(OUTPUT_DIR)/$mode.$corner.summary w]
  puts $file [join $table \n]
  close $file
  puts [join $table \n]

  set passed [expr {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0}]
  puts "[expr {$passed ? "PASS" : "FAIL"}] flat timing $mode $corner"
  if {!$passed} {
    exit 1
  }
}
