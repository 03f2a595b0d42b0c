# =============================================================================
# cts_balance.tcl
# Top register leaves, clock gates and partition pins balanced
# =============================================================================

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 20.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::physalis_late_arrival { pin } {
  sta::with_output_to_variable text [list report_arrival -scene slow $pin]
  if { [regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
    return $arrival
  }
  return ""
}

# The clock gate above a flop, through buffers, or NULL
proc ::physalis_gate_above { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } { return $inst }
    if { ![regexp {^(BUF|CLKBUF)} $master] } { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Leaf buffers beside their flops
# -----------------------------------------------------------------------------

# The tree builder can leave a branch's leaf buffers beside the branch's
# root, north of the SRAMs, while the flops sit in the channels below: in
# run 25 one leaf of a gated spine branch drove its 9 flops over about 70 um
# of wire, 76.8 ps of clock slew at TT against 60. A leaf buffer more than
# 20 um from the middle of its flops moves there, with the tree's dummy
# loads on its net, and the shared steps' detailed placement legalizes it.

set leaf_moves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } { continue }
  set buffer [$driver getInst]
  if { ![regexp {^(BUF|CLKBUF)} [[$buffer getMaster] getName]] } { continue }
  set xs {}
  set ys {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set load [$iterm getInst]
    if { [string match clkload* [$load getName]] } {
      lappend dummies $load
    } elseif { [regexp {^S?DF} [[$load getMaster] getName]] } {
      set box [$load getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      set leaf 0
      break
    }
  }
  if { !$leaf || [llength $xs] == 0 } { continue }
  set middle_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set middle_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set box [$buffer getBBox]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $middle_x)
                     + abs(([$box yMin] + [$box yMax]) / 2 - $middle_y) }]
  if { [ord::dbu_to_microns $distance] <= 20.0 } { continue }
  foreach cell [concat [list $buffer] $dummies] {
    set cell_box [$cell getBBox]
    $cell setLocation [expr { $middle_x - [$cell_box getDX] / 2 }] \
                      [expr { $middle_y - [$cell_box getDY] / 2 }]
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 974 [format "Leaf %s: moved %.1f um to the middle of its %d flops." \
    [$buffer getName] [ord::dbu_to_microns $distance] [llength $xs]]
  incr leaf_moves
}
utl::info FLW 975 "Leaf buffers beside their flops: $leaf_moves moved."
if { $leaf_moves > 0 } {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Late register leaves
# -----------------------------------------------------------------------------

# The tree builder can hang a leaf buffer on a parent net more than 100 um
# away: in run 20 the leaves of lane 2's input words ended 60 ps after the
# median free leaf at SS, and set the top's own skew. A leaf that is late
# by more than two buffers moves to whichever of the three parent nets
# nearest to it brings it earliest. The tree builder's dummy loads
# (CKINVDC) do not count as loads of a leaf.

set free_leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } { continue }
  set inst [$driver getInst]
  if { ![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] } { continue }
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set load [[[$iterm getInst] getMaster] getName]
    if { [regexp {^S?DF} $load] } {
      incr flops
    } elseif { ![regexp {^CKINVDC} $load] } {
      incr others
    }
  }
  if { $flops == 0 || $others > 0 } { continue }
  if { [physalis_gate_above $net] ne "NULL" } { continue }
  lappend free_leaves $inst
}

set leaf_arrivals {}
set parents [dict create]
foreach leaf $free_leaves {
  set arrival [physalis_late_arrival [get_pins [$leaf getName]/Y]]
  if { $arrival eq "" } { continue }
  lappend leaf_arrivals [list $leaf $arrival]
  set parent [[$leaf findITerm A] getNet]
  set driver [$parent getFirstOutput]
  if { $driver ne "NULL" } {
    dict set parents [$parent getName] [[$driver getInst] getLocation]
  }
}
set sorted [lsort -real -index 1 $leaf_arrivals]
set leaf_target [lindex [lindex $sorted [expr { [llength $sorted] / 2 }]] 1]

set moved_leaves 0
foreach entry [lreverse $sorted] {
  lassign $entry leaf arrival
  if { $arrival <= $leaf_target + 2 * $buffer_delay } { break }
  set input [$leaf findITerm A]
  set current [$input getNet]
  lassign [$leaf getLocation] x y
  set candidates {}
  dict for { name location } $parents {
    if { $name eq [$current getName] } { continue }
    lappend candidates [list $name [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]]
  }
  set best $current
  set best_arrival $arrival
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 2] {
    set net [$block findNet [lindex $candidate 0]]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set trial [physalis_late_arrival [get_pins [$leaf getName]/Y]]
    if { $trial < $best_arrival - $buffer_delay / 4 } {
      set best $net
      set best_arrival $trial
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  if { $best ne $current } { incr moved_leaves }
  utl::info FLW 969 [format "Leaf %s: %.1f to %.1f ps at SS, median leaf %.1f ps, on %s." \
    [$leaf getName] $arrival $best_arrival $leaf_target [$best getName]]
}
utl::info FLW 971 "Late register leaves: $moved_leaves moved."

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The tree builder treats each clock gate as a macro sink, and the flops
# behind the top's 172 gates came out 70 to 110 ps ahead of the median free
# flop at SS (432 against 505 ps), which broke hold on the paths from gated
# flops to late free ones. Each gate whose flops are early by more than one
# buffer gets a chain of buffers at its clock input, sized by the measured
# difference. Arrivals are read at SS alone.

# Flop arrivals, free and behind each gate
proc ::physalis_gated_arrivals { } {
  set free {}
  set gated [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^S?DF} [[$inst getMaster] getName]] } { continue }
    set clock [$inst findITerm CLK]
    if { [$clock getNet] eq "NULL" } { continue }
    set arrival [physalis_late_arrival [get_pins [$inst getName]/CLK]]
    if { $arrival eq "" } { continue }
    set gate [physalis_gate_above [$clock getNet]]
    if { $gate eq "NULL" } {
      lappend free $arrival
    } else {
      dict lappend gated [$gate getName] $arrival
    }
  }
  return [list $free $gated]
}

proc ::physalis_mean { values } {
  expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }
}

lassign [physalis_gated_arrivals] free gated
if { [llength $free] == 0 } {
  utl::error FLW 960 "No free core_clk flop found for the gate balance."
}
set free [lsort -real $free]
set target [lindex $free [expr { [llength $free] / 2 }]]
utl::info FLW 961 [format "Gate balance: %d free flops, median %.1f ps at SS, %d gates." \
  [llength $free] $target [dict size $gated]]

# Buffer chains ahead of early gates. Cells and nets get different names:
# the netlist writer puts both in one namespace, and a cell named like a net
# stopped Yosys from reading run 18's final netlist.
set added 0
set chains [dict create]
dict for { name arrivals } $gated {
  set mean [physalis_mean $arrivals]
  set count [expr { int(round(($target - $mean) / $buffer_delay)) }]
  if { $count <= 0 } { continue }
  set gate [$block findInst $name]
  set input [$gate findITerm CLK]
  set net [$input getNet]
  set location [$gate getLocation]
  for { set index 1 } { $index <= $count } { incr index } {
    set buffer [odb::dbInst_create $block $buffer_master ${name}_balance_$index]
    set delayed [odb::dbNet_create $block ${name}_balanced_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set net $delayed
  }
  $input disconnect
  $input connect $net
  incr added $count
  dict set chains $name $count
}

# A buffer delays more than the estimate where the gate's input is long, so
# chains that now overshoot the target by more than half their last
# buffer's delay lose that buffer. They are judged where legalization puts
# them.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
lassign [physalis_gated_arrivals] free gated
set removed 0
dict for { name count } $chains {
  set mean [physalis_mean [dict get $gated $name]]
  set gate [$block findInst $name]
  while { $count > 0 } {
    set buffer [$block findInst ${name}_balance_$count]
    set delay [expr { [physalis_late_arrival [get_pins [$buffer getName]/Y]]
                    - [physalis_late_arrival [get_pins [$buffer getName]/A]] }]
    if { $mean - $target <= $delay / 2 } { break }
    set input [$gate findITerm CLK]
    set delayed [$input getNet]
    set net [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    $input connect $net
    set mean [expr { $mean - $delay }]
    incr count -1
    incr removed
  }
}
global_connect
estimate_parasitics -placement
utl::info FLW 962 "Gate balance: [expr { $added - $removed }] buffers added ahead of clock gates, $removed of them taken back."

# The chains above only delay early gates. A gate whose flops come late
# moves its clock input above the buffer that drives it, as the partition
# pins do below, while that brings its flops' mean closer to the target.
# In run 56 the tree builder left receive lane 1's spine gate under a delay
# buffer of its own, and its flops read 541.4 ps at SS on sign-off's
# extraction against 404.4 ps for the earliest own flop, 136.9 ps of flat
# core_clk skew against the 100 ps limit.
#
# A net further up spans more of the tree, and run 57's ECO stage read
# 100.0 and 144.4 ps of clock slew at SS on two gates moved here. The step
# that runs again after the SRAM clocks therefore keeps each gate's clock
# input within late_gate_slew_limit at SS, the ECO stage's own clock slew
# trigger (68 ps at SS, about 53 ps at TT). This first pass has no bound:
# with 55 ps here (run 58) 13 of lanes 0 and 1's gates stayed 33 to 59 ps
# late, and with 68 ps (runs 59 and 60) the tree's hold repair took 7,837
# buffers against run 57's 413.
#
# Moves and the later steps load the nets above (partition pins moved up,
# early launch flops, SRAM buffers). In run 57 receive lane 0's
# acknowledgement gate 3, on time here and behind a balance buffer, hung on
# a leaf of a net that gates moved up had loaded to 49.5 fF and 79.5 ps of
# slew at SS, and its flops ended at 512.1 ps on sign-off's extraction, 109
# ps after the earliest flop. cts_post.tcl therefore runs the step once
# more after the SRAM clocks, against the median free flop of that time.
set late_gate_slew_limit 68.0

proc ::physalis_gated_pins { } {
  set gated [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^S?DF} [[$inst getMaster] getName]] } { continue }
    set clock [$inst findITerm CLK]
    if { [$clock getNet] eq "NULL" } { continue }
    set gate [physalis_gate_above [$clock getNet]]
    if { $gate ne "NULL" } {
      dict lappend gated [$gate getName] [$inst getName]/CLK
    }
  }
  return $gated
}

proc ::physalis_gate_error { pins target } {
  set arrivals {}
  foreach pin $pins {
    set arrival [physalis_late_arrival [get_pins $pin]]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  if { [llength $arrivals] == 0 } { return "" }
  expr { [physalis_mean $arrivals] - $target }
}

proc ::physalis_raise_late_gates { target buffer_delay slew_limit } {
  set block [ord::get_db_block]
  set raised 0
  dict for { name pins } [physalis_gated_pins] {
    set error [physalis_gate_error $pins $target]
    if { $error eq "" || $error <= $buffer_delay / 2 } { continue }
    set start $error
    set input [[$block findInst $name] findITerm CLK]
    set clock_pin [get_pins $name/CLK]
    set moves 0
    set bound ""
    while { $error > $buffer_delay / 2 } {
      set net [$input getNet]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [llength [$net getBTerms]] != 0 } { break }
      set buffer [$driver getInst]
      if { ![regexp {^(BUF|CLKBUF|HB)} [[$buffer getMaster] getName]] } { break }
      set above [[$buffer findITerm A] getNet]
      $input disconnect
      $input connect $above
      estimate_parasitics -placement
      set next [physalis_gate_error $pins $target]
      set slew [get_property $clock_pin slew_max]
      set over [expr { $slew_limit ne "" && $slew > $slew_limit }]
      if { abs($next) >= abs($error) || $over } {
        if { $over } {
          set bound [format ", a level more read %.1f ps of clock slew" $slew]
        }
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      if { [llength [$net getITerms]] == 1 } {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      set error $next
      incr moves
    }
    incr raised $moves
    utl::info FLW 991 [format "Late gate %s: flops %+.1f ps from the median at SS, %+.1f ps after %d levels up%s." \
      $name $start $error $moves $bound]
  }
  return $raised
}

set raised [physalis_raise_late_gates $target $buffer_delay ""]
utl::info FLW 992 "Late gates: clock inputs moved up $raised levels."

# -----------------------------------------------------------------------------
# Ring tree under scan_clk
# -----------------------------------------------------------------------------

# ring_clk reaches the ring master's 98 flops through a tree of its own,
# about 270 ps shorter at SS than the core_clk tree (run 28: 180 against
# 410 to 486 ps). Under scan_clk, which passes both test clock muxes, the
# ring flops then launched that much ahead of the core flops, into the
# chains' crossings and the ring outputs' shift budget, and hold repair
# buffered each such path. A chain of buffers behind the ring's test clock
# mux brings the ring flops' mean scan_clk arrival to the core flops' at SS.
# ring_clk meets core_clk only through the ring master's handshake, whose
# bounds ignore latency, so mode func loses nothing.

proc ::physalis_clock_late { scene pin clock } {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if { [regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival] } {
    return $arrival
  }
  return ""
}

# Clock pins of the flops that the named clock reaches
proc ::physalis_flops_of { scene clock } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^S?DF} [[$inst getMaster] getName]] } { continue }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if { $pin ne "" && [physalis_clock_late $scene $pin $clock] ne "" } { lappend pins $pin }
  }
  return $pins
}

proc ::physalis_scan_mean { scene pins } {
  set arrivals {}
  foreach pin $pins {
    set arrival [physalis_clock_late $scene $pin scan_clk]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  if { [llength $arrivals] == 0 } { return "" }
  return [physalis_mean $arrivals]
}

set ring_port [$block findBTerm ring_clk]
set ring_mux NULL
if { $ring_port ne "NULL" } {
  foreach iterm [[$ring_port getNet] getITerms] {
    if { [regexp {^AO\d+x} [[[$iterm getInst] getMaster] getName]] } { set ring_mux [$iterm getInst] }
  }
}
if { $ring_mux eq "NULL" } {
  utl::error FLW 976 "No test clock mux found on ring_clk."
}
set ring_flops [physalis_flops_of slow ring_clk]
set ring_mean [physalis_scan_mean slow $ring_flops]
set core_flops [physalis_flops_of slow core_clk]
set core_mean [physalis_scan_mean slow $core_flops]
if { $ring_mean eq "" || $core_mean eq "" } {
  utl::error FLW 977 "No scan_clk arrival at the ring or core flops."
}
set ring_start [expr { $ring_mean - $core_mean }]

# Each new buffer goes between the mux and the chain so far
set ring_net [[$ring_mux getFirstOutput] getNet]
set ring_chain 0
set ring_error $ring_start
for { set index 1 } { $ring_error < -$buffer_delay / 2 && $index <= 24 } { incr index } {
  set buffer [odb::dbInst_create $block $buffer_master ring_clk_balance_$index]
  set net [odb::dbNet_create $block ring_clk_balanced_$index]
  $net setSigType CLOCK
  set output [$ring_mux getFirstOutput]
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $ring_net
  set location [$ring_mux getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set next [expr { [physalis_scan_mean slow $ring_flops] - $core_mean }]
  if { abs($next) >= abs($ring_error) } {
    $output disconnect
    $output connect $ring_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    break
  }
  set ring_net $net
  incr ring_chain
  set ring_error $next
}
global_connect
utl::info FLW 978 [format "Ring tree: scan_clk mean %+.1f ps from the core flops' at SS before, %+.1f ps after, %d buffers." \
  $ring_start $ring_error $ring_chain]

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------

# Each partition clock pin is balanced so that the partition's latest flop,
# at the pin's arrival plus the insertion that its timing view gives, sits
# at the mean arrival of the top's own flops. The partitions' flops then
# lie inside the top's own spread, and flat timing takes the port budgets
# from about the same mean arrival as the top alone. The tree builder balances the pins
# against the view too, but through whole delay buffers of about 30 ps on
# branches shared between pins: in run 20 the partitions' flops spread over
# 65 ps flat at SS. A pin that is late moves above the buffer that drives
# it, and a pin that is early gets buffers ahead of it.
# Arrivals are judged at SS and reported at FF.

# Late insertion of a clock pin in a partition's view: its rising max clock
# tree path in ps. The view holds it without the constraints' late derate,
# which flat timing applies inside the partition too.
proc ::physalis_view_insertion { files cell pin } {
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "cell (\"$cell\")" $text]
    if { $start < 0 } { set start [string first "cell(\"$cell\")" $text] }
    if { $start < 0 } { continue }
    set start [string first "pin(\"$pin\")" $text $start]
    if { $start < 0 } { continue }
    set end [string first "pin(\"" $text [expr { $start + 1 }]]
    if { $end < 0 } { set end [string length $text] }
    set body [string range $text $start $end]
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if { [regexp $pattern $body -> value] } {
      return [expr { $value * $::physalis_late_derate }]
    }
  }
  return ""
}

# Late cell derate of the flow's constraints
set ::physalis_late_derate 1.0
foreach file $::env(FLOW_SDC_SOURCES) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} $text -> ::physalis_late_derate
}

proc ::physalis_arrival_at { scene pin } {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if { [regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
    return $arrival
  }
  return ""
}

# Mean, earliest and latest late arrival at the top's own flops
proc ::physalis_own_arrivals { scene } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^S?DF} [[$inst getMaster] getName]] } { continue }
    if { [[$inst findITerm CLK] getNet] eq "NULL" } { continue }
    set arrival [physalis_arrival_at $scene [get_pins [$inst getName]/CLK]]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 963 "No core_clk flop of the top found at $scene."
  }
  return [list [physalis_mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Partition clock pins on core_clk, with their views' insertion
set view_files(slow) [lsearch -all -inline -glob $::env(ADDITIONAL_SLOW_LIBS) *.lib]
set view_files(fast) [lsearch -all -inline -glob $::env(ADDITIONAL_FAST_LIBS) *.lib]
estimate_parasitics -placement
set partition_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x64" } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
    if { [[$iterm getNet] getSigType] ne "CLOCK" } { continue }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [physalis_arrival_at slow [get_pins $name]] eq "" } { continue }
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    foreach scene { slow fast } {
      set ::physalis_insertion($name,$scene) [physalis_view_insertion $view_files($scene) $cell $pin]
      if { $::physalis_insertion($name,$scene) eq "" } {
        utl::error FLW 964 "No clock tree path for $cell/$pin in the $scene views ($view_files($scene))."
      }
    }
    lappend partition_pins $iterm
  }
}
if { [llength $partition_pins] == 0 } {
  utl::error FLW 965 "No partition clock pin on core_clk."
}

lassign [physalis_own_arrivals slow] target low high
utl::info FLW 966 [format "Partition balance: own flops %.1f to %.1f ps at SS, target %.1f ps, late derate %.2f." \
  $low $high $target $::physalis_late_derate]

# Error of a partition pin: its flops' arrival less the target
proc ::physalis_pin_error { iterm scene target } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [expr { [physalis_arrival_at $scene [get_pins $name]] + $::physalis_insertion($name,$scene) - $target }]
}

# Late pins move above the buffer that drives them, which goes when it is
# left without loads. A move stands only if it brings the pin closer.
# mover is the pin itself or the input of the pin's repeater; the error is
# the pin's.
proc ::physalis_pin_move_up { mover iterm target buffer_delay } {
  set error [physalis_pin_error $iterm slow $target]
  set moves 0
  while { $error > $buffer_delay / 2 } {
    set net [$mover getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getBTerms]] != 0 } { break }
    set buffer [$driver getInst]
    if { ![regexp {^(BUF|CLKBUF|HB)} [[$buffer getMaster] getName]] } { break }
    set above [[$buffer findITerm A] getNet]
    $mover disconnect
    $mover connect $above
    estimate_parasitics -placement
    set next [physalis_pin_error $iterm slow $target]
    if { abs($next) >= abs($error) } {
      $mover disconnect
      $mover connect $net
      estimate_parasitics -placement
      break
    }
    if { [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set error $next
    incr moves
  }
  return [list $error $moves]
}

# A pin moved up hangs on a net that spans a branch: run 37's u_phy0/core_clk
# sat at the end of a delay buffer's net, 112.2 ps of slew at SS on
# placement parasitics and 58.9 ps at TT on sign-off's extraction, against
# the 55 ps at TT that every clock pin keeps. A pin over partition_slew_limit
# at SS gets a repeater of its own (repeater_master) halfway along the wire
# from its driver, and the repeater's input then moves up as the pin did.
set partition_slew_limit 55.0
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if { $repeater_master eq "NULL" } {
  utl::error FLW 939 "No cell BUFx12_ASAP7_75t_L for the partition clock pin repeaters."
}

set moved 0
set padded 0
set repeated 0
foreach iterm $partition_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set start [physalis_pin_error $iterm slow $target]
  lassign [physalis_pin_move_up $iterm $iterm $target $buffer_delay] error moves
  incr moved $moves

  set slew [get_property [get_pins $name] slew_max]
  if { $slew > $partition_slew_limit } {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 933 "Partition clock pin $name has no driver."
    }
    set suffix [string map {/ _} $name]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set box [$iterm getBBox]
    set repeater [odb::dbInst_create $block $repeater_master ${suffix}_repeater]
    set repeated_net [odb::dbNet_create $block ${suffix}_repeated]
    $repeated_net setSigType CLOCK
    $iterm disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated_net
    $iterm connect $repeated_net
    $repeater setLocation [expr { ($driver_x + [$box xMin]) / 2 }] [expr { ($driver_y + [$box yMin]) / 2 }]
    $repeater setPlacementStatus PLACED
    estimate_parasitics -placement
    incr repeated
    set after [get_property [get_pins $name] slew_max]
    lassign [physalis_pin_move_up [$repeater findITerm A] $iterm $target $buffer_delay] error moves
    incr moved $moves
    utl::info FLW 934 [format "Partition balance: %s repeated, clock slew %.1f ps at SS before and %.1f after, %d levels up, %+.1f ps." \
      $name $slew [get_property [get_pins $name] slew_max] $moves $error]
  }

  # Early pins get buffers ahead of them
  set box [$iterm getBBox]
  for { set index 1 } { $error < -$buffer_delay / 2 && $index <= 8 } { incr index } {
    set net [$iterm getNet]
    set suffix [string map {/ _} $name]
    set buffer [odb::dbInst_create $block $buffer_master ${suffix}_balance_$index]
    set delayed [odb::dbNet_create $block ${suffix}_balanced_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $delayed
    estimate_parasitics -placement
    set next [physalis_pin_error $iterm slow $target]
    if { abs($next) >= abs($error) } {
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    set error $next
    incr padded
  }

  utl::info FLW 967 [format "Partition balance: %s from %+.1f to %+.1f ps at SS." $name $start $error]
}
global_connect

lassign [physalis_own_arrivals fast] target low high
utl::info FLW 966 [format "Partition balance: own flops %.1f to %.1f ps at FF, target %.1f ps." $low $high $target]
foreach iterm $partition_pins {
  utl::info FLW 967 [format "Partition balance: %s at %+.1f ps at FF." \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [physalis_pin_error $iterm fast $target]]
}
utl::info FLW 968 "Partition balance: pins moved up $moved levels, $padded buffers added, $repeated repeaters."

# -----------------------------------------------------------------------------
# Partition scan clock pins
# -----------------------------------------------------------------------------

# Under scan_clk the partitions' flops hang on their scan_clk pins, which
# the tree builder balanced against its own macro sinks only. In run 28
# flat timing in mode shift read the mean scan_clk arrival 8.4 ps earlier
# than the top alone did (272.4 against 280.8 ps at FF), and the scan
# inputs' hold 0.9 ps there, where the flow had repaired to 10. Each
# partition scan_clk pin is balanced as its core_clk pin is, to the top
# flops' mean scan_clk arrival at SS.
proc ::physalis_scan_pin_error { iterm target } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [expr { [physalis_clock_late slow [get_pins $name] scan_clk] + $::physalis_insertion($name,slow) - $target }]
}

estimate_parasitics -placement
set scan_target [physalis_scan_mean slow $core_flops]
set scan_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x64" } { continue }
  set iterm [$inst findITerm scan_clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
  set name "[$inst getName]/scan_clk"
  if { [physalis_clock_late slow [get_pins $name] scan_clk] eq "" } { continue }
  set ::physalis_insertion($name,slow) [physalis_view_insertion $view_files(slow) [[$inst getMaster] getName] scan_clk]
  if { $::physalis_insertion($name,slow) eq "" } {
    utl::error FLW 981 "No clock tree path for scan_clk in the slow views."
  }
  lappend scan_pins $iterm
}
set scan_moved 0
set scan_padded 0
foreach iterm $scan_pins {
  set name "[[$iterm getInst] getName]/scan_clk"
  set error [physalis_scan_pin_error $iterm $scan_target]
  set start $error
  while { $error > $buffer_delay / 2 } {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getBTerms]] != 0 } { break }
    set buffer [$driver getInst]
    if { ![regexp {^(BUF|CLKBUF|HB)} [[$buffer getMaster] getName]] } { break }
    set above [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $above
    estimate_parasitics -placement
    set next [physalis_scan_pin_error $iterm $scan_target]
    if { abs($next) >= abs($error) } {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    if { [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set error $next
    incr scan_moved
  }
  set box [$iterm getBBox]
  for { set index 1 } { $error < -$buffer_delay / 2 && $index <= 12 } { incr index } {
    set net [$iterm getNet]
    set suffix [string map {/ _} $name]
    set buffer [odb::dbInst_create $block $buffer_master ${suffix}_balance_$index]
    set delayed [odb::dbNet_create $block ${suffix}_balanced_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $delayed
    estimate_parasitics -placement
    set next [physalis_scan_pin_error $iterm $scan_target]
    if { abs($next) >= abs($error) } {
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    set error $next
    incr scan_padded
  }
  utl::info FLW 983 [format "Scan balance: %s from %+.1f to %+.1f ps at SS, target %.1f ps." $name $start $error $scan_target]
}
global_connect
utl::info FLW 984 "Scan balance: pins moved up $scan_moved levels, $scan_padded buffers added."

# -----------------------------------------------------------------------------
# Early launch flops
# -----------------------------------------------------------------------------

# The rx lanes' read pointers (descriptor_read, flow_read, flow_write) fan
# out to about 100 mux selects and reach the clock gates of the lanes'
# descriptor, flow and spine registers through some 600 ps of logic, while
# each gate's clock pin sits about 100 ps ahead of its flops. In run 28
# these paths set the flow's setup at SS (-20.1 ps before the ECO). A flop
# that launches a path with less than the margin below at SS, and whose
# own inputs keep at least twice that, moves from its leaf net to the net
# above, a tree stage earlier. Paths to ports and partition pins are left
# out, since their budgets count from the mean arrival.
set early_margin 40.0

proc ::physalis_setup_slack { pins } {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scene slow -to $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}

estimate_parasitics -placement
set early_flops [dict create]
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 400 \
                -endpoint_path_count 1 -slack_max $early_margin] {
  if { [get_name [get_property $path startpoint_clock]] ne "core_clk" } { continue }
  # Ports and partition pins keep their budgets' relation
  set end_pin [get_property $path endpoint]
  if { ![string match */* [get_full_name $end_pin]] } { continue }
  set end_cell [get_cells -quiet -of_objects $end_pin]
  if { $end_cell eq "" } { continue }
  set end_inst [sta::sta_to_db_inst $end_cell]
  if { [[$end_inst getMaster] isBlock] } { continue }
  set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if { $start_cell eq "" } { continue }
  set inst [sta::sta_to_db_inst $start_cell]
  if { ![regexp {^S?DF} [[$inst getMaster] getName]] } { continue }
  set name [$inst getName]
  dict set early_flops $name $inst
}

set early_moved 0
set early_leaves [dict create]
dict for { name inst } $early_flops {
  set clock [$inst findITerm CLK]
  set leaf [$clock getNet]
  set driver [$leaf getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]] } { continue }
  if { [physalis_gate_above $leaf] ne "NULL" } { continue }
  set parent [[[$driver getInst] findITerm A] getNet]
  set inputs [concat [get_pins -quiet $name/D] [get_pins -quiet $name/SI]]
  if { [llength $inputs] == 0 } {
    utl::error FLW 985 "Launch flop $name has no D or SI pin."
  }
  set own [physalis_setup_slack $inputs]
  if { $own ne "" && $own < 2 * $early_margin } { continue }
  set before [physalis_late_arrival [get_pins $name/CLK]]
  $clock disconnect
  $clock connect $parent
  incr early_moved
  dict set early_leaves $name $leaf
  utl::info FLW 979 [format "Early launch: %s from %s to %s, %.1f ps at SS before." \
    $name [$leaf getName] [$parent getName] $before]
}
estimate_parasitics -placement

# A net a stage up spans its leaves, so a flop on it may see a slow edge:
# run 34 read 121 to 146 ps at SS on placement parasitics at the four flops
# moved onto one such net, which also carried an SRAM pin, and trial 39,
# with the SRAMs on buffers of their own, 63 to 69 ps at six of thirteen.
# A flop whose clock slew at SS then exceeds early_slew_limit goes back to
# its leaf.
set early_slew_limit 55.0
set early_back 0
dict for { name leaf } $early_leaves {
  set slew [get_property [get_pins $name/CLK] slew_max]
  if { $slew <= $early_slew_limit } { continue }
  set clock [[$block findInst $name] findITerm CLK]
  $clock disconnect
  $clock connect $leaf
  incr early_moved -1
  incr early_back
  utl::info FLW 937 [format "Early launch: %s back to %s, %.1f ps of clock slew at SS a stage up." \
    $name [$leaf getName] $slew]
}
if { $early_back > 0 } { estimate_parasitics -placement }
utl::info FLW 980 "Early launch: $early_moved of [dict size $early_flops] launch flops moved a tree stage up."

# Spread of every core_clk sink at SS: own flops, SRAM clock pins and each
# partition's latest flop (its pin's arrival plus its view's insertion)
proc ::physalis_sink_spread { } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [regexp {^S?DF} [$master getName]] } {
      set pin [get_pins -quiet [$inst getName]/CLK]
    } elseif { [$master getName] eq "fakeram_256x64" } {
      set pin [get_pins -quiet [$inst getName]/clk]
    } elseif { [$master isBlock] } {
      set name "[$inst getName]/core_clk"
      if { ![info exists ::physalis_insertion($name,slow)] } { continue }
      set arrival [physalis_late_arrival [get_pins $name]]
      if { $arrival ne "" } { lappend arrivals [expr { $arrival + $::physalis_insertion($name,slow) }] }
      continue
    } else {
      continue
    }
    if { $pin eq "" } { continue }
    set arrival [physalis_late_arrival $pin]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
