lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 3

# LIBRARIES
# Every threshold flavour is read at the slow corner, so synthesis mixes them by timing.
# The kit libraries come first because the first file sets the units (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS AND BLACK BOXES
switch $top {
  harq_slice {
    set_reset_inputs rst_n
    foreach ram {fakeram_256x128 fakeram_256x64} {
      read_liberty $library_dir/$ram.lib
      read_lef $platform/lef/$ram.lef
    }
  }
  harq_top {
    set_reset_inputs {rst_n axi_rst_n}
    read_liberty pll/core_pll_ss.lib
    read_lef pll/core_pll.lef
    read_rtl -blackbox harq_slice
  }
  default {
    error "no synthesis settings for $top"
  }
}

# CELLS
# Only the rising-edge flop with a scan twin is left (DFFHQN, swapped for SDFH by the layout
# flow). DFFHQx4 has no twin. Scan flops, clock gates, latches and the asynchronous flop of
# the reset synchronizer come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# SLVT leaks about ten times as much as RVT. Pricing its leakage high keeps it to the
# paths that need its speed.
set_layout_estimate -figures {leak_price 0.5}

# REGISTERS
# Registers keep their names and stored polarity, and none is merged or dropped as constant,
# so that the register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

# THRESHOLD MIX
set counts {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out_dir/threshold_mix.txt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "all %7d" $total]
close $report
