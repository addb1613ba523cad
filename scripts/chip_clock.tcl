fconfigure stdout -buffering line
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set corner [string tolower $::env(CORNER)]
set output $::env(OUTPUT_DIR)
set started [clock seconds]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "missing view $path"
  }
  puts "view $path"
  return $path
}

# Arrival of the clock's rising edge from its source, midway between early and
# late, as the sign-off takes the mean register arrival.
proc arrival {object} {
  with_output_to_variable text [list report_arrival -digits 3 $object]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock edge at [get_full_name $object]: $text"
  }
  return [expr {($early + $late) / 2}]
}

# LIBRARIES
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
read_liberty [require $views/core_pll/core_pll_$corner.lib]
read_liberty [require $views/harq_slice/harq_slice_$corner.lib]

# BLOCK PORTS
# The netlist declares them ahead of its first wire.
set netlist [require $views/harq_top/harq_top.v]
set ports {}
set file [open $netlist]
while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  if {![regexp {^\s*(input|output|inout)\s} $line]} {
    continue
  }
  if {![regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;\s*$} $line -> direction range name]} {
    fail "unread port declaration: [string trim $line]"
  }
  dict set ports $name [string trim "$direction $range"]
}
close $file
if {![dict exists $ports core_clk] || [lindex [dict get $ports core_clk] 0] ne "output"} {
  fail "no output core_clk in $netlist"
}

# WRAPPER
# The block keeps its ports, so that their drivers and loads stay those of the
# sign-off. core_clk runs through the chain to a launch and a capture register
# for each interface, whose clock pins the port budgets count from.
set sizing [expr {$::env(CHAIN) eq "size"}]
set length [expr {$sizing ? 0 : $::env(CHAIN)}]
if {![string is integer -strict $length] || $length < 0} {
  fail "chain '$::env(CHAIN)' is no count of buffers"
}
set buffer $::env(CHAIN_BUFFER)
set interfaces {event ingress egress free}
set wrapper $output/harq_chip.$corner.v
set file [open $wrapper w]
puts $file "module harq_chip ([join [dict keys $ports] {, }]);"
dict for {name declaration} $ports {
  puts $file "  $declaration $name;"
}
puts $file "  harq_top u_block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
set net core_clk
for {set stage 1} {$stage <= $length} {incr stage} {
  puts $file "  $buffer chip_clock_buffer_$stage (.A($net), .Y(chip_clock_$stage));"
  set net chip_clock_$stage
}
foreach interface $interfaces {
  foreach role {launch capture} {
    puts $file "  $::env(CHAIN_REGISTER) chip_${interface}_$role (.CLK($net));"
  }
}
puts $file "endmodule"
close $file
puts "wrote $wrapper"

# DESIGN
read_verilog $netlist
read_verilog $wrapper
link_design harq_chip
if {[llength [get_pins u_block/*]] != [llength [get_ports *]]} {
  fail "the wrapper leaves ports of harq_top open"
}
read_spef -path u_block [require $views/harq_top/harq_top.$corner.rcx.spef]

# BLOCK CONSTRAINTS
# The hand-off constraints less the delays of the data ports, which count from
# the chip's registers here. Those name the block's reference pin.
set data_ports {\m(event|ingress|egress|free)_}
set references {}
set kept $output/harq_top.$corner.sdc
set source [open [require $views/harq_top/harq_top.func.sdc]]
set target [open $kept w]
foreach line [split [read $source] \n] {
  if {[regexp {^set_(input|output)_delay\s} $line] && [regexp $data_ports $line]} {
    if {![regexp {\-clock clk_core -reference_pin \[get_pins (\{[^\}]*\}|[^\] ]+)\]} $line -> pin]} {
      fail "data port delay without a reference pin: [string range $line 0 100]"
    }
    lappend references [lindex $pin 0]
    continue
  }
  puts $target $line
}
close $source
close $target
set references [lsort -unique $references]
if {[llength $references] != 1} {
  fail "the data ports name [llength $references] reference pins"
}
set reference [get_pins u_block/[lindex $references 0]]
current_instance u_block
read_sdc $kept
current_instance

# Sign-off uncertainty
lassign $::env(UNCERTAINTY) hold_uncertainty setup_uncertainty
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]

# ARRIVALS
set chain_pin [get_pins chip_event_launch/CLK]
set pin_arrival [arrival [get_ports core_clk]]
set reference_arrival [arrival $reference]
set chain_arrival [arrival $chain_pin]

# CHAIN SIZING
# Buffers are added one at a time until the chain reaches the reference, and
# the count nearer to it is kept. The reference is measured again at each
# step, because the chain's load reaches back into the block's tree.
if {$sizing} {
  set registers [get_pins chip_*/CLK]
  set offsets [list [expr {$chain_arrival - $reference_arrival}]]
  while {[lindex $offsets end] < 0 && $length < 200} {
    incr length
    make_instance chip_clock_buffer_$length $buffer
    make_net chip_clock_$length
    connect_pin $net chip_clock_buffer_$length/A
    connect_pin chip_clock_$length chip_clock_buffer_$length/Y
    foreach register $registers {
      disconnect_pin $net $register
      connect_pin chip_clock_$length $register
    }
    set net chip_clock_$length
    lappend offsets [expr {[arrival $chain_pin] - [arrival $reference]}]
    puts [format "chain of %d: offset %+.1f ps" $length [lindex $offsets end]]
  }
  if {[lindex $offsets end] < 0} {
    fail "200 buffers do not reach the reference"
  }
  if {$length > 0 && abs([lindex $offsets end-1]) < abs([lindex $offsets end])} {
    incr length -1
  }
  set file [open $output/chain w]
  puts $file $length
  close $file
  puts [format "sized at %s: %d x %s, offset %+.1f ps" $corner $length $buffer [lindex $offsets $length]]
  exit 0
}

# PORT BUDGETS
# In ps: input min and max, output min and max.
set budgets $::env(BUDGETS)
foreach interface $interfaces {
  if {![dict exists $budgets $interface] || [llength [dict get $budgets $interface]] != 4} {
    fail "no budget for the $interface ports"
  }
  lassign [dict get $budgets $interface] input_min input_max output_min output_max
  set launch [get_pins chip_${interface}_launch/CLK]
  set capture [get_pins chip_${interface}_capture/CLK]
  set inputs [get_ports -filter "direction == input" ${interface}_*]
  set outputs [get_ports -filter "direction == output" ${interface}_*]
  set_input_delay -clock clk_core -reference_pin $launch -max $input_max $inputs
  set_input_delay -clock clk_core -reference_pin $launch -min $input_min $inputs
  set_output_delay -clock clk_core -reference_pin $capture -max $output_max $outputs
  set_output_delay -clock clk_core -reference_pin $capture -min $output_min $outputs
}

# SLACK
# The worst path of each interface and direction, from its inputs or to its
# outputs. An interface without a timed path fails.
proc worst_path {side direction objects} {
  set paths [find_timing_paths -$direction $objects -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $side path $direction [get_full_name [lindex $objects 0]]"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set worst [dict create max {inf {}} min {inf {}}]
set lines {}
foreach interface $interfaces {
  foreach {direction objects} [list from [get_ports -filter "direction == input" ${interface}_*] \
      to [get_ports -filter "direction == output" ${interface}_*]] {
    set row [format "%-8s %-5s" $interface [expr {$direction eq "from" ? "in" : "out"}]]
    foreach side {max min} {
      lassign [worst_path $side $direction $objects] slack endpoint
      append row [format " %8.1f ps  %-44s" $slack $endpoint]
      if {$slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack $endpoint]
      }
    }
    lappend lines $row
    report_checks -$direction $objects -path_delay min_max -format full_clock_expanded -digits 1 >> $output/$corner.rpt
  }
}
puts [format "%-14s %8s     %-44s %8s     %s" interface setup endpoint hold endpoint]
puts [join $lines \n]

# VERDICT
lassign [dict get $worst max] setup_slack setup_endpoint
lassign [dict get $worst min] hold_slack hold_endpoint
set offset [expr {$chain_arrival - $reference_arrival}]
set table [list \
  [format "%s, chain of %d x %s" [string toupper $corner] $length $buffer] \
  [format "  core_clk pin   %7.1f ps" $pin_arrival] \
  [format "  reference      %7.1f ps  %s" $reference_arrival [get_full_name $reference]] \
  [format "  chain          %7.1f ps" $chain_arrival] \
  [format "  offset         %+7.1f ps  window +-%s ps" $offset $::env(WINDOW_PS)] \
  [format "  worst setup    %7.1f ps  %s" $setup_slack $setup_endpoint] \
  [format "  worst hold     %7.1f ps  %s" $hold_slack $hold_endpoint]]
set failures {}
if {abs($offset) > $::env(WINDOW_PS)} {
  lappend failures "chain outside the window"
}
if {$setup_slack < 0 || $hold_slack < 0} {
  lappend failures "negative slack"
}
lappend table [expr {[llength $failures] ? "FAIL chip clock $corner: [join $failures {, }]" : "PASS chip clock $corner"}]
lappend table [format "  run time       %7d s" [expr {[clock seconds] - $started}]]
set file [open $output/$corner.table w]
puts $file [join $table \n]
close $file
puts [join $table \n]
exit [expr {[llength $failures] > 0}]
