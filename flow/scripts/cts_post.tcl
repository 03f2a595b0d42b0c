# =============================================================================
# cts_post.tcl
# Clock groups, port budgets and repair after the tree
# =============================================================================

set block [ord::get_db_block]

proc ::physalis_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { return [$iterm getNet] }
  }
  return NULL
}

proc ::physalis_is_buffer { inst } {
  regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]
}

# Moves a group of clock sinks onto one new leaf buffer at their centroid.
# The buffer takes the place of the leaf that drove most of them, below the
# same parent net, so the group keeps the tree's insertion delay.
proc ::physalis_group_sinks { name sinks } {
  set block [ord::get_db_block]
  set counts [dict create]
  set x 0
  set y 0
  foreach iterm $sinks {
    dict incr counts [[$iterm getNet] getName]
    set box [[$iterm getInst] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $x / [llength $sinks] }]
  set y [expr { $y / [llength $sinks] }]

  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf [$block findNet $leaf_name]
  set driver [$leaf getFirstOutput]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if { $driver ne "NULL" && [physalis_is_buffer [$driver getInst]] } {
    set parent [physalis_input_net [$driver getInst]]
    set master [[$driver getInst] getMaster]
  } else {
    set parent $leaf
  }

  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } { $iterm connect $parent }
    if { [$iterm isOutputSignal] } { $iterm connect $net }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }

  # Leaf buffers left without loads
  set removed 0
  foreach leaf_name [dict keys $counts] {
    set leaf [$block findNet $leaf_name]
    while { $leaf ne "NULL" && [llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0 } {
      set driver [$leaf getFirstOutput]
      if { $driver eq "NULL" || ![physalis_is_buffer [$driver getInst]] } { break }
      set inst [$driver getInst]
      set above [physalis_input_net $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $leaf
      incr removed
      set leaf $above
      if { [llength [$leaf getITerms]] > 1 } { break }
    }
  }
  utl::info FLW 941 "Clock group $name: [llength $sinks] sinks on [$buffer getName] under [$parent getName], $removed emptied buffers removed."
}

# Clock pin of every instance whose name matches
proc ::physalis_clock_pins { pattern } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      set iterm [$inst findITerm CLK]
      if { $iterm ne "NULL" } { lappend pins $iterm }
    }
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Lane clock groups (partition)
# -----------------------------------------------------------------------------

# The eleven receive capture flops share one leaf buffer beside the receive
# pins, and so do the transmit launch flops and the forwarded clock's matched
# buffer beside the transmit pins.
set capture [physalis_clock_pins {^u_rx\.u_elastic_buffer\.capture_(code|valid)}]
if { [llength $capture] > 0 } {
  if { [llength $capture] != 11 } {
    utl::error FLW 942 "Found [llength $capture] receive capture flops, expected 11."
  }
  physalis_group_sinks rx_capture $capture
}

set launch [physalis_clock_pins {^u_tx\.tx_(data|valid|idle|rate)\S*\$_[A-Z0-9_]+$}]
if { [llength $launch] > 0 } {
  if { [llength $launch] != 14 } {
    utl::error FLW 943 "Found [llength $launch] transmit launch flops, expected 14."
  }
  set match [$block findInst u_tx.u_clock_forward_tx.u_match]
  if { $match eq "NULL" } {
    utl::error FLW 944 "The forwarded clock's matched buffer is missing."
  }
  lappend launch [$match findITerm A]
  physalis_group_sinks tx_launch $launch

  $match setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Port budgets with the built tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the port registers,
# which the SDC takes from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The flow times both corners in one session, where a forwarded clock's
# latency mixes them (slow data against a fast edge). The lane outputs then
# seem to miss by about 200 ps and repair chases them. From here on the flow
# leaves them untimed, and sign-off and the lane report time them one
# corner at a time.
set_false_path -to [get_ports -quiet {tx_data* tx_valid* tx_idle* tx_rate*}]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Setup repair by sizing only. With buffering moves it stopped in
# insert_buffer (RSZ-3009) on a net of the elastic buffer.
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,vt_swap"
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Forwarded clock match (partition)
# -----------------------------------------------------------------------------

# Each lane output leaves through its launch flop, the inverter behind QN
# and an output buffer. These are set to fixed LVT sizes, and the forwarded
# clock leaves through delay buffers and the matched buffer, sized as the
# output buffer. Delay buffers are added while that brings the outputs
# closer to the middle of their window at the worse of SS and FF. The window
# runs from 40 ps before to 40 ps after the edge, less 8 ps of hold and
# 25 ps of setup uncertainty, so its middle is 8.5 ps ahead of the edge.
# Arrivals are read for each corner alone, since the forwarded clock's own
# latency mixes them.
proc ::physalis_arrival { scene pin } {
  # The body is evaluated at the global level, so the arguments go in by value
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  set latest {}
  foreach line [split $text \n] {
    if { [regexp {^\(core_clk \^\) r [-0-9.]+:([-0-9.]+) f ([-0-9.]+|---):([-0-9.]+|---)} $line -> rise fall_min fall] } {
      lappend latest $rise
      if { $fall ne "---" } { lappend latest $fall }
    }
  }
  if { [llength $latest] == 0 } {
    utl::error FLW 949 "No core_clk arrival at [get_full_name $pin] in $scene:\n$text"
  }
  return [tcl::mathfunc::max {*}$latest]
}

proc ::physalis_match_error { match ports } {
  set worst 0
  foreach scene {slow fast} {
    set clock [physalis_arrival $scene [get_pins [$match getName]/Y]]
    foreach port $ports {
      set error [expr { [physalis_arrival $scene $port] - $clock + 8.5 }]
      if { abs($error) > abs($worst) } { set worst $error }
    }
  }
  return $worst
}

if { [llength $launch] > 0 } {
  set ports [get_ports {tx_data* tx_valid tx_idle tx_rate*}]
  # Each lane output back from its pin: output buffer, inverter, launch flop
  foreach port $ports {
    set buffer [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
    set inverter [[[[$buffer getInst] findITerm A] getNet] getFirstOutput]
    set flop [[[[$inverter getInst] findITerm A] getNet] getFirstOutput]
    if { ![string match BUF* [[[$buffer getInst] getMaster] getName]]
         || ![string match INV* [[[$inverter getInst] getMaster] getName]]
         || ![string match SDFH* [[[$flop getInst] getMaster] getName]] } {
      utl::error FLW 951 "[get_full_name $port] is not driven by a launch flop, an inverter and a buffer."
    }
    [$flop getInst] swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
    foreach { iterm master } [list $inverter INVx3_ASAP7_75t_L $buffer BUFx6f_ASAP7_75t_L] {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $master]
      [$iterm getInst] setDoNotTouch 1
    }
  }
  $match setDoNotTouch 0
  $match swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  estimate_parasitics -placement

  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set error [physalis_match_error $match $ports]
  utl::info FLW 950 [format "Forwarded clock: outputs %.1f ps from the middle of the window." $error]
  for { set index 1 } { $index <= 8 && $error > 0 } { incr index } {
    set input [$match findITerm A]
    set net [$input getNet]
    set delay [odb::dbInst_create $block $delay_master u_tx.u_clock_forward_tx.match_delay_$index]
    set delayed [odb::dbNet_create $block u_tx.u_clock_forward_tx.match_$index]
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $input connect $delayed
    set location [$match getLocation]
    $delay setLocation [lindex $location 0] [lindex $location 1]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [physalis_match_error $match $ports]
    utl::info FLW 950 [format "Forwarded clock: delay buffer %d, outputs %.1f ps from the middle." $index $next]
    if { abs($next) >= abs($error) } {
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set error $next
  }

  # The matched buffer was held since the floorplan and the delay buffers
  # since they were made, and global_connect skips held cells, so their
  # supply pins are joined here. None of them needs holding any more.
  foreach inst [$block getInsts] {
    if { [regexp {^u_tx\.u_clock_forward_tx\.(u_match|match_delay_\d+)$} [$inst getName]] } {
      $inst setDoNotTouch 0
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew
report_tns
report_wns
report_worst_slack -min
