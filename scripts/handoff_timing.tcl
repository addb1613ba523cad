# HAND-OFF TIMING
# A plain timing session that reads only the hand-off views of one level, one
# mode and one corner, and the kit's libraries.
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set upper [string toupper $corner]

proc require {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL missing view $path"
    exit 1
  }
  puts "view $path"
  return $path
}

# LIBRARIES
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
  read_liberty [require $views/core_pll/core_pll_$corner.lib]
  read_liberty [require $views/harq_slice/harq_slice_$corner.lib]
}

# DESIGN
read_verilog [require $views/$level/$level.v]
link_design $level
read_spef [require $views/$level/$level.$corner.rcx.spef]
read_sdc [require $views/$level/$level.$mode.sdc]

# SLACK
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
foreach side {max min} {
  set slack($side) [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
puts [format "%s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner $slack(max) $slack(min)]
