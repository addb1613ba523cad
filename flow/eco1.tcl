source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco1_settings.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set released [file rootname $::env(STAGE_INPUT)]

# RELEASED TIMING
foreach name $corners {
  read_spef -corner $name $released.spef
}
puts [format "released: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Every cell of the release keeps its place and master. The nets whose pins
# change are listed as the edits go, and only those are routed again.
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set touched_nets [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $inst_name/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A new cell with its pins, placed at the mean of the placed cells it meets.
proc add_cell {master name connections {near {}}} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name ($master)"
  }
  set xs {}
  set ys {}
  foreach {pin net} $connections {
    attach [$inst findITerm $pin] $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other isPlaced]} {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$near ne ""} {
    lassign $near x y
  } elseif {[llength $xs] > 0} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  } else {
    error "eco1: no place for $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco1: [$inst getName] drives nothing"
}

proc location_of {inst_name} {
  return [[find_inst $inst_name] getLocation]
}

remove_fillers
global_route -start_incremental

# RELEASED SIGNALS
set config_rst_n [pin_net u_clock_reset.u_config_reset_sync.u_bypass Y]
set ref_rst_n [pin_net u_clock_reset.u_ref_reset_sync.u_bypass Y]
set north_rst_n [pin_net u_north_reset_sync.u_bypass Y]
set south_rst_n [pin_net u_south_reset_sync.u_bypass Y]
set relock_request_n [pin_net {u_registers.relock_request_q$_SDFFE_PP0P_} QN]
set core_run_n [pin_net {u_clock_reset.core_run$_DFFE_PP_} QN]
set core_root [pin_net u_clock_reset.u_core_clock_mux.u_output Y]
set pll_lock [pin_net u_pll lock]
set scan_mode [pin_net u_clock_reset.u_core_clock_mux.u_select_inverter A]

# The trunk net that clocks a core register, through the delay buffers that the
# useful skew of the clock tree stage may have put on its clock pin, or NULL.
proc trunk_clock {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return NULL
  }
  while {[string match useful_skew_* [$clock getName]]} {
    set clock [[[[$clock getFirstOutput] getInst] findITerm A] getNet]
  }
  if {![string match clknet_*clock_trunk* [$clock getName]]} {
    return NULL
  }
  return $clock
}

# A new register takes the trunk clock, scan enable and place of a released
# core register next to it, and joins the chain just ahead of it. Behind a
# useful skew buffer it takes the buffer's input, so that it is clocked with
# the trunk and not delayed.
proc add_register {name data neighbour {master SDFHx1_ASAP7_75t_R}} {
  set flop [find_inst $neighbour]
  set clock [trunk_clock $flop]
  if {$clock eq "NULL"} {
    set clock [[$flop findITerm CLK] getNet]
  }
  set enable [[$flop findITerm SE] getNet]
  set chain [[$flop findITerm SI] getNet]
  set stored [new_net eco1_[regsub -all {[^A-Za-z0-9]+} [lindex [split $name $] 0] _]_n]
  set inst [add_cell $master $name \
    [list D $data CLK $clock SE $enable SI $chain QN $stored] [$flop getLocation]]
  attach [$flop findITerm SI] $stored
  return $stored
}

# CONTROL OF THE FORWARDED CLOCK
# Next to the relock request in the west column. The gate closes a cycle
# after the ports, and the stop goes on to the PLL controller.
set control_neighbour {u_registers.relock_request_q$_SDFFE_PP0P_}
set config_reset [new_net eco1_config_reset]
add_cell INVx1_ASAP7_75t_R eco1_config_reset_inverter [list A $config_rst_n Y $config_reset]

set hold_next [new_net eco1_relock_hold_next]
add_cell NOR2x1_ASAP7_75t_R eco1_relock_hold_gate [list A $relock_request_n B $config_reset Y $hold_next]
set hold_n [add_register {u_clock_reset.relock_hold$_SDFF_PP0_} $hold_next $control_neighbour]
set hold [new_net eco1_relock_hold]
add_cell INVx1_ASAP7_75t_R eco1_relock_hold_inverter [list A $hold_n Y $hold]

# The lock, straight from the PLL, through a synchronizer whose first stage
# stays off the chains as the release's do.
set lock_first_n [new_net eco1_forward_lock_first_n]
set lock_first_next [new_net eco1_forward_lock_first_next]
add_cell AND2x2_ASAP7_75t_R eco1_forward_lock_first_reset [list A $pll_lock B $config_rst_n Y $lock_first_next]
set flop [find_inst $control_neighbour]
add_cell DFFHQNx1_ASAP7_75t_R {u_clock_reset.u_forward_lock_sync.first_stage$_SDFF_PP0_} \
  [list D $lock_first_next CLK [[$flop findITerm CLK] getNet] QN $lock_first_n] [$flop getLocation]
set lock_second_next [new_net eco1_forward_lock_second_next]
add_cell NOR2x1_ASAP7_75t_R eco1_forward_lock_second_reset [list A $lock_first_n B $config_reset Y $lock_second_next]
set lock_seen_n [add_register {u_clock_reset.u_forward_lock_sync.second_stage$_SDFF_PP0_} $lock_second_next \
  $control_neighbour]

set forward_open [new_net eco1_forward_open]
add_cell NOR3x1_ASAP7_75t_R eco1_forward_open_gate [list A $hold B $core_run_n C $lock_seen_n Y $forward_open]

set open_next [new_net eco1_forward_open_next]
add_cell AND2x2_ASAP7_75t_R eco1_forward_open_reset [list A $forward_open B $config_rst_n Y $open_next]
set open_q_n [add_register {u_clock_reset.forward_open_q$_SDFF_PP0_} $open_next $control_neighbour]
set open_q [new_net eco1_forward_open_q]
add_cell INVx1_ASAP7_75t_R eco1_forward_open_q_inverter [list A $open_q_n Y $open_q]

set enable_next [new_net eco1_forward_enable_next]
add_cell AO21x1_ASAP7_75t_R eco1_forward_enable_gate \
  [list A1 $config_rst_n A2 $open_q B $open_next Y $enable_next]
set enable_n [add_register {u_clock_reset.forward_enable$_SDFF_PP0_} $enable_next $control_neighbour]
# The gate's enable also falls with a board reset, at once.
set enable [new_net eco1_forward_enable]
add_cell NOR2x1_ASAP7_75t_R eco1_forward_enable_reset [list A $enable_n B $config_reset Y $enable]

set stopped_next [new_net eco1_forward_stopped_next]
add_cell AND3x1_ASAP7_75t_R eco1_forward_stopped_gate \
  [list A $hold B $enable_n C $config_rst_n Y $stopped_next]
set stopped_n [add_register {u_clock_reset.forward_stopped$_SDFF_PP0_} $stopped_next $control_neighbour]

# RELOCK REQUEST INTO THE REFERENCE DOMAIN
# The synchronizer now takes the stop instead of the request. Its reset gate
# and hold buffers are the release's, with the request input moved.
set stopped [new_net eco1_forward_stopped]
add_cell INVx1_ASAP7_75t_R eco1_forward_stopped_inverter [list A $stopped_n Y $stopped]

set first_stage [find_inst {u_clock_reset.u_request_sync.first_stage$_SDFF_PP0_}]
set request_gate ""
set net [[$first_stage findITerm D] getNet]
while {$request_gate eq ""} {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[regexp {^(AND2|NOR2)} $master]} {
    set request_gate $driver
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "eco1: the request synchronizer is fed by $master"
  }
}
# The request reaches the gate directly or through buffers and an inverter
# that repair may have put in between.
set moved 0
foreach pin {A B} {
  set iterm [$request_gate findITerm $pin]
  set net [$iterm getNet]
  set inverted 0
  while {$net ne $relock_request_n} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq $relock_request_n} {
    attach $iterm [expr {$inverted ? $stopped : $stopped_n}]
    incr moved
  }
}
if {$moved != 1} {
  error "eco1: [$request_gate getName] does not take the relock request"
}

# PLL RESET AFTER A BOARD RESET
# One reference cycle late, so that the gate has closed before the PLL output
# stops. The release's reset value of the PLL reset register is gated with
# its own state and the new register.
set reset_register [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] \
  {u_clock_reset.reset_q$*}] 0]
set ref_reset [new_net eco1_ref_reset]
add_cell INVx1_ASAP7_75t_R eco1_ref_reset_inverter [list A $ref_rst_n Y $ref_reset] [location_of $reset_register]
set pending_n [add_register {u_clock_reset.reset_pending$_DFF_P_} $ref_reset $reset_register]
set reset_q_n [pin_net $reset_register QN]
set reset_allowed [new_net eco1_pll_reset_allowed]
add_cell NAND3x1_ASAP7_75t_R eco1_pll_reset_allowed_gate \
  [list A $ref_reset B $pending_n C $reset_q_n Y $reset_allowed]
set reset_data [[find_inst $reset_register] findITerm D]
set reset_next [new_net eco1_pll_reset_next]
add_cell AND2x2_ASAP7_75t_R eco1_pll_reset_gate [list A [$reset_data getNet] B $reset_allowed Y $reset_next]
attach $reset_data $reset_next

# CLOCK GATE AND PIN
# The gate sits at the root of the core tree, after the clock mux. One buffer
# beside it and one beside the pin drive the wire around the PLL ring.
set gated [new_net eco1_core_clk_gated]
add_cell ICGx1_ASAP7_75t_R u_clock_reset.u_forward_gate.u_icg \
  [list CLK $core_root ENA $enable SE $scan_mode GCLK $gated] \
  [location_of u_clock_reset.u_core_clock_mux.u_output]

set pin_net [new_net core_clk]
set bterm [odb::dbBTerm_create $pin_net core_clk]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
set pin_y [expr {round($core_clk_pin_y * $dbu)}]
set pin_half_width [expr {round(0.042 * $dbu)}]
set pin_half_height [expr {round(0.012 * $dbu)}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $core_clk_pin_layer] \
  0 [expr {$pin_y - $pin_half_height}] [expr {2 * $pin_half_width}] [expr {$pin_y + $pin_half_height}]
$bpin setPlacementStatus PLACED

# The routed top may hold wires on the tracks either side of the new pin.
# Those nets are routed again, and obstructions keep the tracks empty along
# the pin's edge.
set pin_layer [[ord::get_db_tech] findLayer $core_clk_pin_layer]
set pin_pitch [$pin_layer getPitch]
set clear_reach [expr {$core_clk_clear_tracks * $pin_pitch}]
set clear_length [expr {round($core_clk_clear_length * $dbu)}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $net eq $pin_net} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $pin_layer && [$shape xMin] < $clear_length
        && abs([$shape yMin] + [$shape yMax] - 2 * $pin_y) <= 2 * $clear_reach} {
      puts "eco1: [$net getName] leaves the tracks beside core_clk"
      touch $net
      break
    }
  }
}
# Each obstruction covers the centre lines of the two tracks on its side, and
# counts as a wire of the layer's width, so that the router holds it to the
# spacing of such a wire from the pin.
set centre_reach 4
foreach {y0 y1} [list [expr {$pin_y - $clear_reach - $centre_reach}] [expr {$pin_y - $pin_pitch + $centre_reach}] \
                      [expr {$pin_y + $pin_pitch - $centre_reach}] [expr {$pin_y + $clear_reach + $centre_reach}]] {
  set obstruction [odb::dbObstruction_create $block $pin_layer 0 $y0 $clear_length $y1]
  $obstruction setEffectiveWidth [$pin_layer getWidth]
}

set driven [new_net eco1_core_clk_driven]
add_cell $core_clk_root_buffer eco1_core_clk_root_buffer [list A $gated Y $driven] \
  [location_of u_clock_reset.u_core_clock_mux.u_output]
add_cell $core_clk_pin_buffer eco1_core_clk_pin_buffer [list A $driven Y $pin_net] \
  [list [expr {round($core_clk_pin_buffer_x * $dbu)}] $pin_y]

# PORTS OPEN WHILE THE FORWARDED CLOCK RUNS
# One register in each port strip, next to the handshake pins.
proc strip_register {side reset neighbour} {
  set next [new_net eco1_${side}_open_next]
  add_cell AND2x2_ASAP7_75t_R eco1_${side}_open_reset [list A $::forward_open B $reset Y $next] \
    [location_of $neighbour]
  set open_n [add_register "${side}_open\$_DFF_P_" $next $neighbour $::open_register_cell]
  set open [new_net eco1_${side}_open]
  add_cell $::open_inverter_cell eco1_${side}_open_inverter [list A $open_n Y $open] [location_of $neighbour]
  return [list $open $open_n]
}

# The input gates take their own copies of the open level, so that the wire to
# them does not load the output gates' net.
proc inner_copies {side open} {
  set inner_n [new_net eco1_${side}_inner_open_n]
  add_cell INVx2_ASAP7_75t_R eco1_${side}_inner_open_n_inverter [list A $open Y $inner_n]
  set inner [new_net eco1_${side}_inner_open]
  add_cell INVx2_ASAP7_75t_R eco1_${side}_inner_open_inverter [list A $inner_n Y $inner]
  return [list $inner $inner_n]
}

# The nearest released core register to a port, by its clock root.
proc core_register_near {port} {
  set box [[$::block findBTerm $port] getBBox]
  set px [$box xMin]
  set py [$box yMin]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[trunk_clock $inst] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [$best getName]
}

set north_neighbour [core_register_near event_ack_ready]
set south_neighbour [core_register_near egress_valid]
puts "eco1: strip registers beside $north_neighbour and $south_neighbour"
lassign [strip_register north $north_rst_n $north_neighbour] north_open north_open_n
lassign [strip_register south $south_rst_n $south_neighbour] south_open south_open_n
lassign [inner_copies north $north_open] north_inner north_inner_n
lassign [inner_copies south $south_open] south_inner south_inner_n

# A handshake output is gated at the last gate ahead of its port buffers. Where
# that gate is an AND or a NOR, its input with the most slack is gated, else the
# buffer's input.
proc gate_output {port open open_n} {
  global port_gate_cell port_gate_inverted_cell
  set buffer [[[[$::block findBTerm $port] getNet] getFirstOutput] getInst]
  set driver $buffer
  while {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(AND|NOR)[234]x} $master kind]} {
    set gated_pin ""
    set best_slack 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slack [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$gated_pin eq "" || $slack > $best_slack} {
        set gated_pin $iterm
        set best_slack $slack
      }
    }
    set place [$driver getLocation]
  } else {
    set kind BUF
    set gated_pin [$buffer findITerm A]
    set place [$buffer getLocation]
  }
  if {[string match NOR* $kind]} {
    set cell $port_gate_inverted_cell
    set enable $open_n
  } else {
    set cell $port_gate_cell
    set enable $open
  }
  set gated [new_net eco1_${port}_open]
  add_cell $cell eco1_${port}_gate [list A [$gated_pin getNet] B $enable Y $gated] $place
  attach $gated_pin $gated
  puts "eco1: $port gated at [[$gated_pin getInst] getName]/[[$gated_pin getMTerm] getName] ($master)"
}

# A handshake input is gated at each gate that it reaches through its buffers
# and inverters, so that the logic sees exactly what the chip sees. Where that gate is an AND, or an OR behind an inverter, its other
# input is gated instead, which keeps the port's own path as it was.
proc gate_input {port open open_n} {
  global port_gate_cell port_gate_inverted_cell
  set nets [list [list [[$::block findBTerm $port] getNet] 0]]
  set uses {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets next]
    lassign $next net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [output_net $inst] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [output_net $inst] [expr {!$inverted}]]
      } else {
        lappend uses [list $iterm $inverted]
      }
    }
  }
  set count 0
  foreach use $uses {
    lassign $use iterm inverted
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inverted} {
      set cell $port_gate_inverted_cell
      set enable $open_n
      set other_gated [regexp {^OR[234]x} $master]
    } else {
      set cell $port_gate_cell
      set enable $open
      set other_gated [regexp {^AND[234]x} $master]
    }
    set gated_pin $iterm
    if {$other_gated} {
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && $other ne $iterm} {
          set gated_pin $other
          break
        }
      }
    }
    set name eco1_${port}_gate[incr count]
    set gated [new_net ${name}_open]
    add_cell $cell $name [list A [$gated_pin getNet] B $enable Y $gated] [$inst getLocation]
    attach $gated_pin $gated
    puts "eco1: $port gated at [$inst getName]/[[$gated_pin getMTerm] getName] ($master)"
  }
}

foreach port {event_ack_ready event_nack_ready event_timeout_ready ingress_ready} {
  gate_output $port $north_open $north_open_n
}
foreach port {event_ack_valid event_nack_valid event_timeout_valid ingress_valid} {
  gate_input $port $north_inner $north_inner_n
}
foreach port {egress_valid free_valid} {
  gate_output $port $south_open $south_open_n
}
foreach port {egress_ready free_ready} {
  gate_input $port $south_inner $south_inner_n
}

# Each open register with its reset gate and inverters moves to the middle of
# its output gates, whose paths to the pins are the short ones. The input
# gates lie further in, on paths with a whole cycle.
foreach {side ports} {north {event_ack_ready event_nack_ready event_timeout_ready ingress_ready}
                      south {egress_valid free_valid}} {
  set xs {}
  set ys {}
  foreach port $ports {
    lassign [[$block findInst eco1_${port}_gate] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  foreach name [list "${side}_open\$_DFF_P_" eco1_${side}_open_reset eco1_${side}_open_inverter \
      eco1_${side}_inner_open_n_inverter] {
    [$block findInst $name] setLocation $x $y
  }
}

# A moved register further than own_leaf_distance from its leaf buffer takes
# a buffer of its own on that leaf, half way between the leaf's buffer and the
# register, so that no clock wire is as long as the whole way. The level above
# the leaf is left alone, since its non-default rule would route it again
# wide among the routed nets.
foreach side {north south} {
  set flop [$block findInst "${side}_open\$_DFF_P_"]
  set leaf [[$flop findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  lassign [$flop getLocation] x y
  lassign [$leaf_driver getLocation] lx ly
  set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
  if {$distance <= $own_leaf_distance} {
    puts [format "eco1: ${side}_open %.1f um from its leaf buffer" $distance]
    continue
  }
  set own [new_net eco1_${side}_open_clock]
  attach [$flop findITerm CLK] $own
  add_cell $own_leaf_buffer eco1_${side}_open_clock_buffer [list A $leaf Y $own] \
    [list [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]]
  puts [format "eco1: ${side}_open %.1f um from its leaf buffer, clocked through a buffer of its own on %s" \
    $distance [$leaf getName]]
}

# CONSTRAINTS OF THE ECO
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# LEGAL PLACES FOR THE NEW CELLS
proc released {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::released_cells $name]
    && [dict get $::released_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [released $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_new
global_connect

# REPAIR
# Slew and capacitance of the new wires, on estimates for the new nets and the
# released extraction for the rest, then the hold that the chip's window takes
# from the ports. Only new cells move.
estimate_parasitics -placement
foreach name $corners {
  read_spef -corner $name $released.spef
}
set cells_before [llength [$block getInsts]]
# The new buffers are of the fastest flavour, as the port gates are.
set slower_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
set_dont_use $slower_buffers
repair_design
unset_dont_use $slower_buffers
puts "eco1: repair_design added [expr {[llength [$block getInsts]] - $cells_before}] cells"
set hold_before [sta::worst_slack -min]
puts [format "edited: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] $hold_before]
if {$hold_before < $eco_hold_margin} {
  repair_hold $eco_hold_margin
}
legalize_new

# ROUTING
foreach inst [$block getInsts] {
  if {[released $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net isValid]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco1: [dict size $touched_nets] nets routed again"
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $::env(STAGE_OUTPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
foreach name $corners {
  read_spef -corner $name [file rootname $::env(STAGE_OUTPUT)].spef
}
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/eco1_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/eco1_hold.rpt
puts [format "eco1: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
