# HAND-OFF CONSTRAINTS
# The project's constraints source the sign-off's SDC helper and count the port
# budgets from the mean clock arrival of this layout. Here they are read once
# with the three corners and the sign-off's extraction loaded, and each SDC
# command is written again with its variables, collections and reference pins
# resolved, so that a plain timing session reads the result with nothing else.
set platform $::env(PLATFORM_DIR)
set corners {ss tt ff}

# LIBRARIES
define_corners {*}$corners
foreach name $corners {
  set upper [string toupper $name]
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${upper}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${upper}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${upper}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
  foreach library $::env(BLOCK_LIBS) {
    if {[string match *_${name}.lib $library]} {
      lappend libraries $library
    }
  }
  foreach library $libraries {
    read_liberty -corner $name $library
  }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
foreach name $corners {
  read_spef -corner $name [string map [list CORNER $name] $::env(SPEF)]
}
set ::clock_tree_built 1

# WRITER
namespace eval handoff {
  variable out [open $::env(OUTPUT_SDC) w]
  variable references {}

  # An argument as SDC text: object collections become get_* calls by name.
  proc text {word} {
    set kinds {Port ports Pin pins Clock clocks Instance cells Net nets LibertyCell lib_cells}
    set kind ""
    set names {}
    foreach item $word {
      if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type] || ![dict exists $kinds $type]} {
        set kind ""
        break
      }
      if {$kind ne "" && $kind ne $type} {
        set kind ""
        break
      }
      set kind $type
      if {$type eq "LibertyCell"} {
        lappend names */[$item name]
      } elseif {$type eq "Clock"} {
        lappend names [get_name $item]
      } else {
        lappend names [get_full_name $item]
      }
    }
    if {$kind ne "" && [llength $names] > 0} {
      set names [lsort -unique $names]
      if {[llength $names] > 1} {
        set names "{$names}"
      }
      return "\[get_[dict get $kinds $kind] $names\]"
    }
    if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $word]} {
      return $word
    }
    return [list $word]
  }

  # Each wrapped command is written as called, then run.
  proc command {name args} {
    variable out
    variable references
    set words [list $name]
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word eq "-reference_pin"} {
        set pin [lindex $args [incr i]]
        set label [get_full_name $pin]
        if {$label ni $references} {
          lappend references $label
          puts $out "# [lindex $args [expr {[lsearch -exact $args -clock] + 1}]] counts from $label"
        }
        lappend words -reference_pin [text $pin]
        continue
      }
      lappend words [text $word]
    }
    puts $out [join $words " "]
    uplevel 1 [list ::handoff::real_$name {*}$args]
  }
}

foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
              set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
              set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
              set_multicycle_path set_disable_timing set_max_transition set_max_fanout set_max_capacitance} {
  if {[info commands ::$name] eq ""} {
    continue
  }
  rename ::$name ::handoff::real_$name
  interp alias {} ::$name {} ::handoff::command $name
}

# CONSTRAINTS
# Comments are kept, the helper and the variables are resolved, and every SDC
# command is written once for each call.
set output $::handoff::out
puts $output "# Stand-alone constraints of $::env(DESIGN) in $::env(MODE), written from the project's constraints"
puts $output "# for the routed layout. Times are in ps and capacitances in fF, the units of the kit's libraries."
puts $output "# Port budgets count from the clock arrival at a named register clock pin, the one nearest the"
puts $output "# mean arrival of the clock's registers over the SS, TT and FF corners of the sign-off's extraction."
puts $output "set_units -time ps -capacitance fF"
puts $output ""
set source [open $::env(SDC)]
set chunk ""
foreach line [split [read $source] \n] {
  append chunk $line \n
  if {![info complete $chunk]} {
    continue
  }
  set trimmed [string trim $chunk]
  set chunk ""
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    puts $output [string trimright $trimmed]
    continue
  }
  if {[regexp {^source\s} $trimmed]} {
    uplevel #0 $trimmed
    continue
  }
  uplevel #0 $trimmed
}
close $source

# The routed clock trees are timed as built.
puts $output ""
puts $output "# CLOCK TREES"
puts $output "set_propagated_clock \[all_clocks\]"
close $output
puts "wrote $::env(OUTPUT_SDC)"
