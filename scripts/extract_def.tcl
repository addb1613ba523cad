# EXTRACTION PROBE
# Takes a routed level over either from its DEF and the kit's abstracts, as the
# sign-off command does (DEF), or from the layout flow's database (ODB), prints
# the resistance that each cut layer carries, gives the cut layers the
# resistance that the kit's RC settings give their vias, and extracts with the
# kit's rules into OUTPUT_SPEF.
set platform $::env(PLATFORM_DIR)
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
                 [glob $platform/lef/fakeram_*.lef] $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "as read: [$layer getName] [$layer getResistance] ohm"
  }
}
set rc_settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $rc_settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via value]} {
    # The RC settings give kOhm, the timing libraries' unit.
    [$tech findLayer $via] setResistance [expr {$value * 1000.0}]
    puts "set: $via [expr {$value * 1000.0}] ohm"
    incr vias
  }
}
close $rc_settings
if {$vias == 0} {
  error "no via resistance in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
