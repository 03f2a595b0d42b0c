# =============================================================================
# counters.tcl
# Release 1.3 counter ECO on the routed top
# =============================================================================

# Run through ORFS's run target from eco/counters.mk. The result is the
# variant's 6_1_fill.odb and .sdc, from which do-6_report and do-gds build
# its 6_final views.

source $::env(SCRIPTS_DIR)/load.tcl

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name { ECO_START ECO_START_SPEF ECO_PATCH } {
  if { ![env_var_exists_and_non_empty $name] || ![file isfile $::env($name)] } {
    utl::error FLW 901 "$name does not name a file."
  }
}
if { ![env_var_exists_and_non_empty CORNERS] } {
  utl::error FLW 901 "CORNERS is empty: the ECO times every corner of the level."
}
set hold_margin  [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 10 }]
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 15 }]
set chain_share  [expr { [env_var_exists_and_non_empty ECO_CHAIN_SHARE] ? $::env(ECO_CHAIN_SHARE) : 64 }]

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Database names escape the brackets of bus bits, the netlist's do not
proc ::eco_db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# A register is found by its name before the $ suffix of its synthesis
# cell, which a new synthesis may choose differently ($_SDFF_PN0_ or
# $_SDFF_PP0_ for one reset)
proc ::eco_base_name { name } {
  return [lindex [split [string map {\\ {}} $name] {$}] 0]
}

proc ::eco_find_inst { name } {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if { $inst eq "NULL" && [dict exists $::eco_registers [eco_base_name $name]] } {
    set inst [[ord::get_db_block] findInst [dict get $::eco_registers [eco_base_name $name]]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 902 "No instance $name in the routed top."
  }
  return $inst
}

proc ::eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::eco_net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 902 "[$inst getName] has no pin $pin."
  }
  return [$iterm getNet]
}

proc ::eco_new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    utl::error FLW 902 "Net $name exists already."
  }
  return $net
}

proc ::eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 902 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ::eco_slacks { } {
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks $corner [list [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return $slacks
}

proc ::eco_report_slacks { label slacks } {
  dict for { corner pair } $slacks {
    lassign $pair setup hold
    utl::info FLW 903 [format "%-34s %-5s setup %8.1f ps  hold %8.1f ps" $label $corner $setup $hold]
  }
}

# Worst setup and hold slack over the D pins of the changed registers, in ps,
# with the endpoint of each
proc ::eco_changed_slacks { pins } {
  set slacks {}
  foreach corner $::env(CORNERS) {
    set pair {}
    foreach side { max min } {
      set ends [find_timing_paths -to $pins -path_delay $side -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if { [llength $ends] == 0 } {
        utl::error FLW 915 "No $side path reaches a changed register at corner $corner."
      }
      set end [lindex $ends 0]
      lappend pair [get_property $end slack] [get_full_name [get_property $end endpoint]]
    }
    dict set slacks $corner $pair
  }
  return $slacks
}

proc ::eco_report_changed { label slacks } {
  dict for { corner pair } $slacks {
    lassign $pair setup setup_end hold hold_end
    utl::info FLW 915 [format "%-34s %-5s setup %8.1f ps (%s)  hold %8.1f ps (%s)" \
      $label $corner $setup $setup_end $hold $hold_end]
  }
}

# Each net's pins with the master, location and orientation of their cells.
# A net whose signature changes has lost its routing.
proc ::eco_net_signatures { block } {
  set signatures {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the ECO did not touch. That net then loses its wires and routing runs
# again from the guides, at most three times.
proc ::eco_detailed_route { block arguments } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { log_cmd detailed_route {*}$arguments } message options]
    set text [utl::teeStringEnd]
    if { !$failed } { return }

    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt > 3 } {
      return -options $options $message
    }
    foreach { line pin } $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
      set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr { $split + 1 }] end]] }]
      set net [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
      if { $net eq "NULL" } {
        utl::error FLW 904 "DRT-1231 names $pin, which has no net in the database."
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 904 "DRT-1231 on $pin: net [$net getName] loses its wires and routing runs again."
    }
  }
}

# -----------------------------------------------------------------------------
# Database, parasitics and constraints
# -----------------------------------------------------------------------------

# As in the timing ECO stage, the database and the flow SDC are read in
# load_design's order, and the lane outputs stay untimed in this session of
# two corners.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc ::eco_read_spef { file } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $file
  }
}
eco_read_spef $::env(ECO_START_SPEF)

set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports -quiet {tx_data* tx_valid* tx_idle* tx_rate*}]
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set before [eco_slacks]
eco_report_slacks "release 1.2 (flow extraction)" $before

# Every cell, net and placement of the start, which the ECO may not touch
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } { continue }
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
log_cmd remove_fillers
set signatures [eco_net_signatures $block]
log_cmd global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

set ::eco_registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    set base [eco_base_name [$inst getName]]
    if { [dict exists $::eco_registers $base] } {
      utl::error FLW 902 "Registers [dict get $::eco_registers $base] and [$inst getName] share the name $base."
    }
    dict set ::eco_registers $base [$inst getName]
  }
}

set registers {}
set cells {}
set connections {}
set handle [open $::env(ECO_PATCH)]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } { continue }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 2] }
    cell     { lappend cells [lrange $fields 1 2] }
    connect  { lappend connections [lrange $fields 1 3] }
    default  { utl::error FLW 905 "Unread patch line: $line" }
  }
}
close $handle
utl::info FLW 905 "Patch: [llength $registers] registers, [llength $cells] gates, [llength $connections] connections."

# Changed registers of release 1.2 keep their cell, and new ones take the
# scan flop of the register whose low byte they extend
# (counter_high[N] beside counter[N]).
set new_registers {}
set twin_of {}
foreach entry $registers {
  lassign $entry name master
  if { ![regexp {^DFFHQN} $master] } {
    utl::error FLW 906 "$name is a $master in the patch: only DFFHQN flops, which store D and drive QN, are matched."
  }
  set inst [expr { [dict exists $::eco_registers [eco_base_name $name]] ?
    [$block findInst [dict get $::eco_registers [eco_base_name $name]]] : "NULL" }]
  if { $inst ne "NULL" } {
    if { ![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] } {
      utl::error FLW 906 "$name is a [[$inst getMaster] getName] in the routed top, whose function differs."
    }
    continue
  }
  if { ![regsub {counter_high\[} $name {counter[} twin_name] } {
    utl::error FLW 906 "New register $name has no low byte to stand beside."
  }
  set twin [eco_find_inst $twin_name]
  set inst [odb::dbInst_create $block [$twin getMaster] [eco_db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 906 "Register $name could not be created."
  }
  lappend new_registers $inst
  dict set twin_of [$inst getName] $twin
  eco_connect $inst QN [eco_new_net "eco_counters_q_[llength $new_registers]"]
}

foreach entry $cells {
  lassign $entry name master
  set library_master [$db findMaster $master]
  if { $library_master eq "NULL" } {
    utl::error FLW 907 "No master $master for $name."
  }
  if { [odb::dbInst_create $block $library_master $name] eq "NULL" } {
    utl::error FLW 907 "Gate $name could not be created."
  }
}

# A top input feeds the cone behind its port buffer, as every other load of
# the port does
proc ::eco_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm [eco_db_name $name]]
  if { $bterm eq "NULL" } {
    utl::error FLW 908 "No port $name."
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [eco_net_of [[lindex $loads 0] getInst] Y]
  }
  return $net
}

utl::info FLW 905 "New registers and gates created."

set new_nets {}
set old_d_nets {}
foreach entry $connections {
  lassign $entry owner pin reference
  set inst [eco_find_inst $owner]
  lassign [split $reference :] kind
  set target [string range $reference [expr { [string length $kind] + 1 }] end]
  switch $kind {
    net {
      if { ![dict exists $new_nets $target] } {
        dict set new_nets $target [eco_new_net "eco_counters_net_$target"]
      }
      set net [dict get $new_nets $target]
    }
    q {
      set split [string last : $target]
      set source [eco_find_inst [string range $target 0 [expr { $split - 1 }]]]
      set source_pin [string range $target [expr { $split + 1 }] end]
      set net [eco_net_of $source $source_pin]
      if { $net eq "NULL" } {
        set net [eco_new_net "eco_counters_q_[$source getName]"]
        eco_connect $source $source_pin $net
      }
    }
    macro {
      set split [string last : $target]
      set source [eco_find_inst [string range $target 0 [expr { $split - 1 }]]]
      set net [eco_net_of $source [string range $target [expr { $split + 1 }] end]]
      if { $net eq "NULL" } {
        utl::error FLW 908 "Macro pin $target drives nothing in the routed top."
      }
    }
    port {
      set net [eco_port_net $target]
    }
    default {
      utl::error FLW 908 "Unread reference $reference."
    }
  }
  if { $pin eq "D" && [$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL" } {
    lappend old_d_nets [[$inst findITerm D] getNet]
  }
  eco_connect $inst $pin $net
}

utl::info FLW 908 "Patch connected: [dict size $new_nets] new nets."

# Dead gates of the old cones: any combinational cell whose outputs load
# nothing, from the old D nets backwards
set removed_cells {}
set empty_nets {}
set frontier [lsort -unique $old_d_nets]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { continue }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" } { continue }
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
           [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1 } {
        set used 1
      }
    }
    if { $used } { continue }
    foreach iterm [$inst getITerms] {
      set connected [$iterm getNet]
      if { $connected eq "NULL" || [$connected getSigType] in {POWER GROUND} } { continue }
      $iterm disconnect
      if { [$iterm isInputSignal] } {
        lappend next $connected
      } else {
        dict set empty_nets [$connected getName] 1
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  set frontier [lsort -unique $next]
}
foreach name [dict keys $empty_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 909 "Old cones: [llength $removed_cells] dead gates removed."

# A start net that now also feeds new gates reaches them through a buffer of
# its own, placed at the net's driver: the start net gains one load and a
# short stub, and the resizer may size or remove the new buffer, where it
# could not buffer at a start cell's pin. Run 44's first trial let the
# resizer upsize 58 start flops that drive the new cones, whose masters the
# ECO then gave back, 37.6 ps short of setup at SS.
set gate_set {}
foreach entry $cells { dict set gate_set [lindex $entry 0] 1 }
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
if { $isolation_master eq "NULL" } {
  utl::error FLW 909 "No master BUFx2_ASAP7_75t_R for the isolation buffers."
}
set isolated 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } { continue }
  if { ![dict exists $signatures [$net getName]] } { continue }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $gate_set [[$iterm getInst] getName]] } {
      lappend new_loads $iterm
    }
  }
  if { [llength $new_loads] == 0 } { continue }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    lassign [$driver getAvgXY] found x y
    if { !$found } { lassign [eco_center [$driver getInst]] x y }
  } else {
    set bterms [$net getBTerms]
    if { [llength $bterms] != 1 } {
      utl::error FLW 909 "Net [$net getName] has neither a driving cell nor one port."
    }
    set box [[lindex $bterms 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  incr isolated
  set buffer [odb::dbInst_create $block $isolation_master "eco_counters_isolation_$isolated"]
  set output [eco_new_net "eco_counters_isolation_net_$isolated"]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  eco_connect $buffer A $net
  eco_connect $buffer Y $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 909 "Isolation buffers between start nets and new gates: $isolated."

# -----------------------------------------------------------------------------
# Clock leaves, scan enable and first places
# -----------------------------------------------------------------------------

# Each new flop takes its low byte's scan enable, and a leaf buffer of its
# own on the parent net of its low byte's leaf: a leaf of 12 sinks within
# 25 um cannot take eight more within the slew limit.
set new_leaves {}
set groups {}
foreach inst $new_registers {
  set twin [dict get $twin_of [$inst getName]]
  eco_connect $inst SE [eco_net_of $twin SE]
  set place [$twin getLocation]
  $inst setLocation {*}$place
  $inst setOrient [$twin getOrient]
  $inst setPlacementStatus PLACED
  dict lappend groups [[eco_net_of $twin CLK] getName] $inst
}
dict for { leaf_name sinks } $groups {
  set leaf [$block findNet $leaf_name]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [eco_net_of $leaf_buffer A]
  set index [expr { [dict size $new_leaves] + 1 }]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "eco_counters_clock_leaf_$index"]
  # The net is named apart from its buffer: a SPEF node of a net that shares
  # an instance's name reads as that instance's pin
  set net [eco_new_net "eco_counters_clock_net_$index"]
  $net setSigType CLOCK
  eco_connect $buffer A $parent
  eco_connect $buffer Y $net
  foreach sink $sinks {
    eco_connect $sink CLK $net
  }
  # Beside the existing leaf's buffer, where the parent net's wires already
  # run: run 45 placed it among its flops, and the parent nets' new branches
  # took one parent from 13.7 to 36.0 fF and its leaves' clocks 25 ps later
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  dict set new_leaves [$buffer getName] [list $parent [llength $sinks] $leaf_name]
  utl::info FLW 909 "Clock leaf [$buffer getName] on [$parent getName] beside $leaf_name: [llength $sinks] flops."
}

# New gates start where the registers that they feed stand: each at the
# mean place of its loads, found by rounds of averaging from the registers
# back through the cone. Their inputs from the lanes, the partitions and the
# reset synchronizers pull nothing, so the cone stays beside the registers
# and those inputs take the long wires, one net each. Run 43 averaged over
# every connected cell and strung gates down the channel between the lane 1
# and lane 2 SRAMs, 184.6 ps short of setup at SS.
set new_gates [lmap entry $cells { $block findInst [lindex $entry 0] }]
foreach gate $new_gates {
  $gate setPlacementStatus PLACED
}
set placed {}
for { set round 0 } { $round < 64 } { incr round } {
  if { $round >= 8 && [dict size $placed] == [llength $new_gates] } { break }
  foreach gate $new_gates {
    set x 0
    set y 0
    set count 0
    foreach iterm [$gate getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] > 40 } { continue }
      foreach other [$net getITerms] {
        if { ![$other isInputSignal] } { continue }
        set load [$other getInst]
        if { [dict exists $gate_set [$load getName]] && ![dict exists $placed [$load getName]] } { continue }
        lassign [eco_center $load] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    if { $count > 0 } {
      $gate setLocation [expr { $x / $count }] [expr { $y / $count }]
      dict set placed [$gate getName] 1
    }
  }
}
set unplaced [lmap gate $new_gates { if { [dict exists $placed [$gate getName]] } { continue } else { $gate getName } }]
if { [llength $unplaced] > 0 } {
  utl::error FLW 909 "[llength $unplaced] new gates reach no register through their loads: [lrange $unplaced 0 9]."
}
lassign {inf inf -inf -inf} low_x low_y high_x high_y
foreach gate $new_gates {
  lassign [eco_center $gate] x y
  set low_x [expr { min($low_x, $x) }]
  set low_y [expr { min($low_y, $y) }]
  set high_x [expr { max($high_x, $x) }]
  set high_y [expr { max($high_y, $y) }]
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 909 [format "New gates' first places span x %.1f to %.1f um, y %.1f to %.1f um." \
  [expr { double($low_x) / $dbu }] [expr { double($high_x) / $dbu }] \
  [expr { double($low_y) / $dbu }] [expr { double($high_y) / $dbu }]]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The SI pin that a net reaches through buffers and inverters
proc ::eco_next_scan_pin { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } { return $iterm }
    if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      set output [eco_net_of $inst Y]
      if { $output ne "NULL" } {
        set found [eco_next_scan_pin $output]
        if { $found ne "NULL" } { return $found }
      }
    }
  }
  return NULL
}

# Chains that start at a scan input and pass the top's own flops
set top_chains {}
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] } { continue }
  set chain {}
  set pin [eco_next_scan_pin [$bterm getNet]]
  while { $pin ne "NULL" } {
    set inst [$pin getInst]
    lappend chain $pin
    set pin [eco_next_scan_pin [eco_net_of $inst QN]]
  }
  if { [llength $chain] > 0 } {
    dict set top_chains [$bterm getName] $chain
    utl::info FLW 910 "Scan chain from [$bterm getName]: [llength $chain] top flops."
  }
}
if { [dict size $top_chains] != 2 } {
  utl::error FLW 910 "[dict size $top_chains] chains pass the top's flops, where two are expected."
}
if { [llength $new_registers] != 2 * $chain_share } {
  utl::error FLW 910 "[llength $new_registers] new flops, where two chains take $chain_share each."
}

# The new flops are split into a west and an east half by place, and each
# half joins the chain with a flop nearest to its middle, in a
# nearest-neighbour order from that flop
set ordered [lsort -command { apply { { a b } {
  expr { [lindex [eco_center $a] 0] - [lindex [eco_center $b] 0] } } } } $new_registers]
set halves [list [lrange $ordered 0 [expr { $chain_share - 1 }]] [lrange $ordered $chain_share end]]

proc ::eco_splice_flop { chain half } {
  lassign [eco_center [lindex $half [expr { [llength $half] / 2 }]]] middle_x middle_y
  set best ""
  set best_distance inf
  foreach pin $chain {
    set inst [$pin getInst]
    if { [eco_next_scan_pin [eco_net_of $inst QN]] eq "NULL" } { continue }
    lassign [eco_center $inst] x y
    set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
    if { $distance < $best_distance } { set best $inst; set best_distance $distance }
  }
  return [list $best $best_distance]
}
lassign [dict keys $top_chains] first_port second_port
foreach port [list $first_port $second_port] {
  foreach index {0 1} {
    dict set splice $port $index [eco_splice_flop [dict get $top_chains $port] [lindex $halves $index]]
  }
}
set straight [expr { [lindex [dict get $splice $first_port 0] 1] + [lindex [dict get $splice $second_port 1] 1] }]
set crossed  [expr { [lindex [dict get $splice $first_port 1] 1] + [lindex [dict get $splice $second_port 0] 1] }]
set pairs [expr { $straight <= $crossed ? [list $first_port 0 $second_port 1] : [list $first_port 1 $second_port 0] }]

foreach { port index } $pairs {
  set half [lindex $halves $index]
  set best [lindex [dict get $splice $port $index] 0]
  # The flop after the splice keeps the scan path that reached it (hold
  # buffers included) on the first new flop, and takes the last new flop's QN
  set next_pin [eco_next_scan_pin [eco_net_of $best QN]]
  set into [$next_pin getNet]

  set order {}
  set remaining $half
  lassign [eco_center $best] x y
  while { [llength $remaining] > 0 } {
    set nearest 0
    set nearest_distance inf
    for { set candidate 0 } { $candidate < [llength $remaining] } { incr candidate } {
      lassign [eco_center [lindex $remaining $candidate]] other_x other_y
      set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
      if { $distance < $nearest_distance } { set nearest $candidate; set nearest_distance $distance }
    }
    set inst [lindex $remaining $nearest]
    lappend order $inst
    set remaining [lreplace $remaining $nearest $nearest]
    lassign [eco_center $inst] x y
  }
  set previous $into
  foreach inst $order {
    eco_connect $inst SI $previous
    set previous [eco_net_of $inst QN]
  }
  eco_connect [$next_pin getInst] SI $previous
  utl::info FLW 911 "Scan chain $port: [llength $order] new flops after [$best getName], before [[$next_pin getInst] getName]."
}

# -----------------------------------------------------------------------------
# Legalization, repair and legalization
# -----------------------------------------------------------------------------

proc ::eco_legalize { masters } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
eco_legalize $start_masters

# Parasitics: estimated from placement for every net. read_spef clears the
# estimate of every net that its file lacks, so a start extraction read over
# the estimate leaves the new and changed nets without wires: runs 43 and 45
# read 16.7 and 241.3 ps of setup at SS on the changed registers that way,
# and their routed tops missed by 184.6 and 46.5 ps.
log_cmd estimate_parasitics -placement

set changed_pins [lmap entry $registers { get_pins "[[eco_find_inst [lindex $entry 0]] getName]/D" }]
set edited [eco_slacks]
eco_report_slacks "after the patch, before repair" $edited
eco_report_changed "changed registers, before repair" [eco_changed_slacks $changed_pins]

# Only the new cells and nets may change. The start's cells on changed nets
# stay free, since the resizer inserts no buffer at a held cell's pin;
# any of them that it resizes gets its master back.
set current_signatures [eco_net_signatures $block]
set free {}
dict for { name signature } $current_signatures {
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq $signature } { continue }
  foreach pin $signature {
    if { [llength $pin] > 1 } { dict set free [lindex $pin 0] 1 }
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_masters [$inst getName]] && ![dict exists $free [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [dict exists $signatures [$net getName]] &&
       [dict get $signatures [$net getName]] eq [dict get $current_signatures [$net getName]] } {
    $net setDoNotTouch 1
  }
}
log_cmd repair_design -verbose
# Setup repair with every move but gate cloning, which may copy a start
# cell that drives a changed net, on every violating endpoint. Run 46's
# trial, limited to unbuffering, sizing up, pin swaps and buffering, stopped
# 17.6 ps short at SS on the read-address decode into counter_high[60].
# Setup is repaired again after hold, whose buffers may take setup down to
# the margin.
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -repair_tns 100 -verbose
foreach name [dict keys $free] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![dict exists $start_masters $name] } { continue }
  set master [[$inst getMaster] getName]
  if { $master ne [dict get $start_masters $name] } {
    utl::warn FLW 912 "$name was resized to $master in repair, and gets [dict get $start_masters $name] back."
    replace_cell $name [dict get $start_masters $name]
  }
}
eco_legalize $start_masters

# The estimate again from the legal places
log_cmd estimate_parasitics -placement

set repaired [eco_slacks]
eco_report_slacks "after repair" $repaired
set changed_repaired [eco_changed_slacks $changed_pins]
eco_report_changed "changed registers, after repair" $changed_repaired
proc ::eco_report_paths { file } {
  close [open $file w]
  foreach corner $::env(CORNERS) {
    foreach side { max min } {
      report_checks -path_delay $side -scenes $corner -group_path_count 5 \
        -fields {cap slew fanout} -digits 1 -format full_clock_expanded >> $file
    }
  }
}
eco_report_paths $::env(REPORTS_DIR)/eco_counters_paths_before_route.rpt

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# -----------------------------------------------------------------------------
# Changes against the start
# -----------------------------------------------------------------------------

set added {}
set resized {}
set moved {}
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } { continue }
  dict set current $name 1
  if { ![dict exists $start_masters $name] } {
    dict lappend added [[$inst getMaster] getName] $name
  } elseif { [dict get $start_masters $name] ne [[$inst getMaster] getName] } {
    lappend resized $name
  } elseif { [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]] } {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $start_masters] { if { [dict exists $current $name] } { continue } else { set name } }]
if { [llength $resized] > 0 || [llength $moved] > 0 } {
  utl::error FLW 912 "Cells of the start changed: [llength $resized] resized ([lrange $resized 0 9]), [llength $moved] moved ([lrange $moved 0 9])."
}

set handle [open $::env(REPORTS_DIR)/eco_counters_cells.txt w]
dict for { master names } $added {
  foreach name $names { puts $handle "added\t$name\t$master" }
}
foreach name $removed {
  puts $handle "removed\t$name\t[dict get $start_masters $name]"
}
close $handle

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The global router drops the wires of the nets that changed through the
# resizer. This pass catches the rest: every net whose pins changed.
set rerouted 0
dict for { name signature } [eco_net_signatures $block] {
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq $signature } { continue }
  incr rerouted
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# ECO_ROUTE chooses which other nets lose their wires, so that the router
# starts them from their global routing guides:
#   changed  none. Run 42: the router stopped twice with DRT-1231 on pins
#            that the ECO did not touch, and ended with 2,635 violations.
#   all      every signal and clock net. Run 43 routed clean, but the clock
#            nets' new wires moved the flops' clock arrivals by up to 37.6 ps
#            at SS, and hold missed by 6.9 ps at FF on paths that the ECO did
#            not touch.
#   signals  every net but the clock nets (signal type CLOCK), whose wires
#            stay unless their pins changed.
set route_mode [expr { [env_var_exists_and_non_empty ECO_ROUTE] ? $::env(ECO_ROUTE) : "signals" }]
if { $route_mode ni {changed signals all} } {
  utl::error FLW 913 "ECO_ROUTE is $route_mode: changed, signals or all."
}
if { $route_mode ne "changed" } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
    if { $route_mode eq "signals" && [$net getSigType] eq "CLOCK" } { continue }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 913 "Route mode $route_mode: $cleared more nets lose their wires and start from their guides."
}

set added_count [tcl::mathop::+ 0 {*}[lmap names [dict values $added] { llength $names }]]
set summary "$added_count cells added, [llength $removed] removed, $rerouted nets to route."
utl::info FLW 913 $summary

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/eco_counters_congestion.rpt

# ECO_STOP=before_route keeps the database and a DEF here, to judge the
# placement and the repair before the detailed route
if { [env_var_exists_and_non_empty ECO_STOP] } {
  if { $::env(ECO_STOP) ne "before_route" } {
    utl::error FLW 917 "ECO_STOP is $::env(ECO_STOP): before_route or empty."
  }
  write_db $::env(OBJECTS_DIR)/eco_counters_before_route.odb
  write_def $::env(OBJECTS_DIR)/eco_counters_before_route.def
  utl::info FLW 917 "Stopped before detailed routing: $summary"
  exit
}

# The settings of ORFS's detailed_route.tcl
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_arguments -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_arguments $::env(DETAILED_ROUTE_ARGS)
}
set route_arguments [concat [list -output_drc $::env(REPORTS_DIR)/eco_counters_drc.rpt] $route_arguments]

set route_start [clock seconds]
eco_detailed_route $block $route_arguments
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 1
  if { [repair_antennas] } {
    eco_detailed_route $block $route_arguments
  }
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    eco_detailed_route $block $route_arguments
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_counters_antennas.log
utl::info FLW 913 "Detailed routing and antenna repair: [expr { [clock seconds] - $route_start }] s."

set violations [drt::detailed_route_num_drvs]
if { $violations > 0 || ![design_is_routed] } {
  write_db $::env(OBJECTS_DIR)/eco_counters_failed.odb
  utl::error FLW 914 "ECO routing left $violations DRC violations or unrouted nets, see $::env(REPORTS_DIR)/eco_counters_drc.rpt."
}

# -----------------------------------------------------------------------------
# Fill, extraction and the hold mend
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
proc ::eco_fill_and_extract { } {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(OBJECTS_DIR)/eco_counters.spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco_counters.spef
  }
}
eco_fill_and_extract
set routed [eco_slacks]
eco_report_slacks "after routing (flow extraction)" $routed
eco_report_paths $::env(REPORTS_DIR)/eco_counters_paths_routed.rpt

# Hold on the routed top, from the flow's extraction. The estimate before
# routing reads the changed clock nets and the new scan paths less well
# than the extraction does, so every endpoint of a cell (no port) left
# under the hold margin at any corner gets a buffer in front of it, one a
# round, while its setup keeps the setup margin and a buffer's delay at
# SS. Only those buffers move in legalization, and only their nets are
# routed again.
set mend_master [$db findMaster BUFx2_ASAP7_75t_R]
set mend_rounds 4
proc ::eco_hold_misses { margin } {
  set misses {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      # A port's name has no instance part
      if { [string first / $name] < 0 } { continue }
      dict set misses $name $pin
    }
  }
  return $misses
}
set misses [eco_hold_misses $hold_margin]
utl::info FLW 918 "Endpoints under $hold_margin ps of hold after routing: [dict size $misses]."
set mend_cells {}
if { [dict size $misses] > 0 } {
  set mend_signatures [eco_net_signatures $block]
  set held_cells {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isFiller] } { dict set held_cells [$inst getName] 1 }
  }
  log_cmd remove_fillers
  log_cmd global_route -start_incremental
  for { set round 1 } { $round <= $mend_rounds && [dict size $misses] > 0 } { incr round } {
    set inserted 0
    dict for { name pin } $misses {
      set setup_paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
      set setup [expr { [llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9 }]
      if { $setup < $setup_margin + 30 } {
        utl::warn FLW 918 "Round $round: $name keeps its hold miss, with $setup ps of setup."
        continue
      }
      # The buffer is made in the database: insert_buffer stops with EST-0104
      # once the extraction has been read over the placement estimate
      set split [string last / $name]
      set owner [string range $name 0 [expr { $split - 1 }]]
      set inst [$block findInst [eco_db_name $owner]]
      if { $inst eq "NULL" } { set inst [$block findInst $owner] }
      set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr { $split + 1 }] end]] }]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        utl::warn FLW 918 "Round $round: $name keeps its hold miss: no connected pin of that name in the database."
        continue
      }
      set index [expr { [llength $mend_cells] + 1 }]
      set buffer [odb::dbInst_create $block $mend_master "eco_counters_hold_$index"]
      set output [eco_new_net "eco_counters_hold_net_$index"]
      set input [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      eco_connect $buffer A $input
      eco_connect $buffer Y $output
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      lappend mend_cells [$buffer getName]
      incr inserted
    }
    utl::info FLW 918 "Round $round: $inserted hold buffers."
    if { $inserted == 0 } { break }
    set misses [eco_hold_misses $hold_margin]
  }
  eco_legalize $held_cells
  set mended 0
  dict for { name signature } [eco_net_signatures $block] {
    if { [dict exists $mend_signatures $name] && [dict get $mend_signatures $name] eq $signature } { continue }
    incr mended
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 918 "Hold mend: [llength $mend_cells] buffers, $mended nets routed again."
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/eco_counters_mend_congestion.rpt
  set mend_start [clock seconds]
  eco_detailed_route $block $route_arguments
  utl::info FLW 918 "Detailed routing of the hold mend: [expr { [clock seconds] - $mend_start }] s."
  set violations [drt::detailed_route_num_drvs]
  if { $violations > 0 || ![design_is_routed] } {
    write_db $::env(OBJECTS_DIR)/eco_counters_failed.odb
    utl::error FLW 914 "The hold mend's routing left $violations DRC violations or unrouted nets."
  }
  eco_fill_and_extract
  set handle [open $::env(REPORTS_DIR)/eco_counters_cells.txt a]
  foreach name $mend_cells {
    set master [[[$block findInst $name] getMaster] getName]
    puts $handle "added\t$name\t$master"
    dict lappend added $master $name
  }
  close $handle
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
eco_report_paths $::env(REPORTS_DIR)/eco_counters_paths_final.rpt

set after [eco_slacks]
set changed_after [eco_changed_slacks $changed_pins]

eco_report_slacks "release 1.2 (flow extraction)" $before
eco_report_slacks "after repair (estimate)" $repaired
eco_report_slacks "after routing (flow extraction)" $routed
eco_report_slacks "release 1.3 (flow extraction)" $after
eco_report_changed "changed registers, after repair" $changed_repaired
eco_report_changed "changed registers (flow extraction)" $changed_after
utl::info FLW 913 "$summary Hold mend after routing: [llength $mend_cells] buffers."
dict for { master names } $added {
  utl::info FLW 913 [format "  %-24s %5d" $master [llength $names]]
}
