set_thread_count $::env(LAYOUT_THREADS)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# One corner a session, SS unless CORNER names another. CORNERS names several
# for the repair stages, which must see setup at SS and hold at FF together.
# A block's views are picked by the corner at the end of their file names.
if {[info exists ::env(CORNERS)]} {
  set corners [string tolower $::env(CORNERS)]
} elseif {[info exists ::env(CORNER)]} {
  set corners [string tolower $::env(CORNER)]
} else {
  set corners ss
}
set corner [string toupper [lindex $corners 0]]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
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
    if {[llength $corners] > 1} {
      read_liberty -corner $name $library
    } else {
      read_liberty $library
    }
  }
}

source $::env(FLOW_DIR)/$::env(DESIGN)_settings.tcl

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
}

# CONSTRAINTS
# Behind the clock tree the port budgets count from the tree's mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# The layout leaves the scan enable free, so that repair also sees the shift
# paths, which need hold buffers between neighbouring flops. Where the
# constraints give it no delay, it gets one here, so that its paths stay timed.
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
foreach {clock delay} $free_port_delay {
  set_input_delay {*}[at_mean_arrival $clock] $delay [get_ports $free_ports]
}

# Only the hold of the chains matters here, since they shift at 100 MHz.
set scan_pins [get_pins -quiet */SI]
if {[llength $scan_pins] > 0} {
  set_false_path -setup -to $scan_pins
}

# Options of the tool's own
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}

# Hold repair alone may use the delay cells, where one of them replaces
# several small buffers on the short scan paths. Other repairs would take them
# for buffers.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
