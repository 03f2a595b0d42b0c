# =============================================================================
# sram_clocks.tcl
# SRAM clock pins hung on the built tree
# =============================================================================

# cts_pre.tcl takes the SRAM clock pins off the tree before it is built.
# An SRAM input holds 50 ps after the clock at every corner (its timing
# model), against a launch flop's clock-to-output of about 30 ps at FF.
# Clocked with the flops beside it, as up to run 28, each SRAM input took
# about four hold buffers (1,640 at the tree in all). Each SRAM clock pin
# joins instead the tree net whose arrival at FF comes closest to, and not
# after, its earliest launch flop's less a lead, as far as its inputs and
# its read data both keep a guard of setup at SS on placement parasitics, and
# never later than the leaf net of the flop nearest to it. In a trial
# without the guard, an SRAM clocked 38 ps ahead of its launch flops at FF
# left its chip enable 37 ps short at SS on global routing; guarded on its
# inputs alone (run 30), the receive SRAMs took nets up to 120 ps after
# their launch flops at FF. With 60 ps (run 31), three of the four
# receive SRAMs still went to the nearest flop's leaf, 70 to 120 ps after
# their launch flops at FF; 476 hold buffers ended on SRAM pins, two of
# those leaves read 74 and 76 ps of clock slew at SS on the routed top, and
# the SRAMs' inputs kept 64 to 157 ps of setup after global routing's
# repair. The guard is therefore 25 ps: 10 ps above the 15 ps that setup
# repair after the tree aims at.
#
# An SRAM's clock pin loads 25 fF (its timing model), as much as some forty
# flops. Hung straight on a tree net, run 34 read 58 to 140 ps of slew at
# SS on placement parasitics at the SRAM pins and up to 146 ps on the flops
# of the same nets, against sign-off's 60 ps at TT. Each SRAM pin is
# therefore driven by a buffer of its own, placed on the row nearest to the
# pin, and only that buffer's input joins the tree net. A net whose slew at
# SS, at any of its sinks or at the SRAM pin, exceeds sram_slew_limit is not
# kept: the ECO stage's 68 ps at SS on the routed level stands for about
# 53 ps at TT, and the limit here leaves room for routing. Nets that read
# within sram_slew_margin of the limit before the SRAM joins are no
# candidates (trial 37: the net that gave u_rxbuf0's inputs their setup
# read 74 ps).
#
# The SRAM's own buffer takes away the wire delay that the 25 fF load had
# added behind a long stub, about 100 ps at FF in run 34: the latest tree
# net near u_rxbuf0 then left its inputs 43.8 ps short at SS (trial 35).
# Where even the latest candidate leaves the inputs short while the read
# data keep the guard, delay stages (sram_stage_master, about
# sram_stage_delay ps each at SS) go ahead of the SRAM's buffer, as many as
# the deficit asks and the read data allow, at most sram_stage_limit. Three
# stages added 77.4 ps at SS and 44.9 ps at FF in trial 40 on placement
# parasitics.
#
# The SRAM clock pins are core_clk sinks, and the skew to every sink stays
# within the specification's 100 ps (make measure-clocks). Placed by setup
# and hold alone, run 37's SRAM pins read 316.0 to 527.3 ps at SS flat,
# against the flops' 410.6 to 490.3: 211.3 ps of skew at SS and 126.0 at
# FF. Each SRAM's arrival therefore stays inside a window below the latest
# flop (the top's own, and each partition pin's arrival plus its view's
# insertion) at both SS and FF: no earlier than sram_skew_limit less a
# guard, and no later than the latest flop less the guard. The guard,
# sram_skew_guard at SS and 0.6 of it at FF, covers the drift between
# placement parasitics and sign-off's: run 37's SRAM pins read 10 to 14 ps
# earlier at FF on sign-off's extraction than at the tree, its flops about
# 25 ps earlier. The window comes before the setup guard, which reads the
# paths before the repair after the tree: run 37's u_rxbuf3 inputs read
# 43.3 ps at SS there and 198.8 ps at sign-off. Tree nets near an SRAM lie
# about a tree level (60 ps at SS) apart, so an SRAM short of the window's
# early edge takes delay stages on its net where they land nearer the edge
# than the next later net.

set block [ord::get_db_block]
set sram_lead 25.0
set sram_reach 60.0
set sram_setup_margin 25.0
set sram_slew_limit 55.0
set sram_slew_margin 5.0
set sram_buffer_master BUFx12_ASAP7_75t_L
set sram_stage_master BUFx4_ASAP7_75t_L
set sram_stage_delay 25.0
set sram_stage_limit 8
set sram_skew_limit 100.0
set sram_skew_guard 15.0

proc ::physalis_sram_is_buffer { inst } {
  regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]
}

# Whether a clock net lies below the named root net, through buffers
proc ::physalis_sram_below { net root_name } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    if { [$net getName] eq $root_name } { return 1 }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![physalis_sram_is_buffer [$driver getInst]] } { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc ::physalis_clock_time { scene pin side } {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { $side eq "early" ? $early : $late }]
  }
  return ""
}

proc ::physalis_sram_read_setup { clock } {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scene slow -from $clock -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}

proc ::physalis_sram_setup { pins } {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scene slow -to $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}

# The worst clock slew at SS over the clock pins that a net reaches
# directly (its buffers' inputs aside), in ps
proc ::physalis_sram_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [physalis_sram_is_buffer [$iterm getInst]] } { continue }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] == 0 } { continue }
    set slew [get_property $pin slew_max]
    if { $slew > $worst } { set worst $slew }
  }
  return $worst
}

# The point of the nearest row to a location, in database units
proc ::physalis_sram_row_point { block x y width } {
  set best {}
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set py [$box yMin]
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

if { [llength $::physalis_sram_clocks] == 0 } {
  utl::error FLW 955 "No SRAM clock pin was taken off the tree."
}

# Candidate nets: buffered tree nets that feed only buffers and flops,
# outside the gates' balance chains, since a wire added ahead of a clock
# gate or a partition pin would move that whole branch
estimate_parasitics -placement
set tree_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [string match *_balanced_* [$net getName]] } { continue }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![physalis_sram_is_buffer [$driver getInst]] } { continue }
  set plain 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set load [$iterm getInst]
    if { ![physalis_sram_is_buffer $load] && ![regexp {^(S?DF|CKINVDC)} [[$load getMaster] getName]] } {
      set plain 0
      break
    }
  }
  if { $plain } { lappend tree_nets $net }
}

# Target, data pins and candidates of every SRAM, read before any pin
# joins. Candidates run from the latest net near the pin to the earliest,
# and each SRAM starts at the latest one that meets its target.
set srams {}
foreach entry $::physalis_sram_clocks {
  lassign $entry iterm root_name
  if { [$block findNet $root_name] eq "NULL" } {
    utl::error FLW 945 "SRAM clock net $root_name is gone."
  }
  set name [[$iterm getInst] getName]
  set data {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { ![string match */clk [get_full_name $pin]] } { lappend data $pin }
  }
  set earliest ""
  foreach cell [get_fanin -to $data -startpoints_only -only_cells -flat] {
    if { ![string match "*DF*" [get_property $cell ref_name]] } { continue }
    set time [physalis_clock_time fast [get_pins [get_full_name $cell]/CLK] early]
    if { $time ne "" && ($earliest eq "" || $time < $earliest) } { set earliest $time }
  }
  if { $earliest eq "" } {
    utl::error FLW 952 "No launch flop found for $name."
  }
  set target [expr { $earliest - $sram_lead }]

  set pin_x [[$iterm getBBox] xMin]
  set pin_y [expr { ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 }]
  set reach [ord::microns_to_dbu $sram_reach]
  set candidates {}
  foreach net $tree_nets {
    if { ![physalis_sram_below $net $root_name] } { continue }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) > $reach } { continue }
    set time [physalis_clock_time fast [get_pins [[$driver getInst] getName]/Y] late]
    if { $time ne "" } { lappend candidates [list $net $time] }
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 953 [format "No core_clk tree net within %.0f um of %s/clk." $sram_reach $name]
  }
  # The leaf net of the nearest flop below the same root, as up to run 28,
  # is the latest net that an SRAM may take
  set nearest NULL
  set nearest_distance 0
  foreach inst [$block getInsts] {
    if { ![regexp {^S?DF} [[$inst getMaster] getName]] } { continue }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } { continue }
    if { ![physalis_sram_below [$clock getNet] $root_name] } { continue }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "NULL" || $distance < $nearest_distance } {
      set nearest [$clock getNet]
      set nearest_distance $distance
    }
  }
  if { $nearest eq "NULL" } {
    utl::error FLW 958 "No register below $root_name near $name."
  }
  set nearest_time [physalis_clock_time fast [get_pins [[[$nearest getFirstOutput] getInst] getName]/Y] late]
  # Nets whose own clock pins already read within sram_slew_margin of the
  # slew limit are left out, since the buffer's stub adds to them
  set earlier {}
  foreach candidate $candidates {
    lassign $candidate net time
    if { $time > $nearest_time || $net eq $nearest } { continue }
    if { [physalis_sram_net_slew $net] > $sram_slew_limit - $sram_slew_margin } { continue }
    lappend earlier $candidate
  }
  set candidates [lsort -real -decreasing -index 1 $earlier]
  if { [physalis_sram_net_slew $nearest] <= $sram_slew_limit - $sram_slew_margin || [llength $candidates] == 0 } {
    set candidates [linsert $candidates 0 [list $nearest $nearest_time]]
  }
  set start 0
  while { $start < [llength $candidates] - 1 && [lindex $candidates $start 1] > $target } { incr start }
  dict set srams $name [dict create iterm $iterm data $data earliest $earliest target $target \
    candidates $candidates index $start done 0 tried {}]
}

# A buffer of its own for each SRAM's clock pin, on the row nearest to it
set buffer_master [[ord::get_db] findMaster $sram_buffer_master]
set stage_master [[ord::get_db] findMaster $sram_stage_master]
if { $buffer_master eq "NULL" || $stage_master eq "NULL" } {
  utl::error FLW 957 "No cell $sram_buffer_master or $sram_stage_master for the SRAM clock buffers."
}

proc ::physalis_sram_signal_iterms { inst } {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } { continue }
    if { [$iterm isOutputSignal] } { set output $iterm }
    if { [$iterm isInputSignal] } { set input $iterm }
  }
  return [list $input $output]
}

# Join an SRAM's buffer to a tree net through a number of delay stages,
# each beside the SRAM's buffer; the stages of the last join are removed.
# Cells and nets get different names (_stage_ and _staged_), since a
# Verilog netlist cannot declare both under one name (run 35's scan shift
# simulation stopped on it).
# Returns the SRAM's entry with its new stages. (ORFS sources this file
# inside a procedure, so the procedures here take what they use.)
proc ::physalis_sram_join { block stage_master name sram net stages } {
  foreach inst [dict get $sram stages] {
    lassign [physalis_sram_signal_iterms $inst] input output
    set between [$output getNet]
    odb::dbInst_destroy $inst
    if { $between ne "NULL" } { odb::dbNet_destroy $between }
  }
  set input [dict get $sram input]
  if { [$input getNet] ne "NULL" } { $input disconnect }
  set created {}
  set feed $net
  set base [string map {. _} $name]
  lassign [[dict get $sram buffer] getLocation] x y
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set inst [odb::dbInst_create $block $stage_master ${base}_clock_stage_$stage]
    set out [odb::dbNet_create $block ${base}_clock_staged_$stage]
    $out setSigType CLOCK
    lassign [physalis_sram_signal_iterms $inst] stage_input stage_output
    $stage_input connect $feed
    $stage_output connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend created $inst
    set feed $out
  }
  $input connect $feed
  dict set sram stages $created
  dict set sram stage_count $stages
  return $sram
}
dict for { name sram } $srams {
  set iterm [dict get $sram iterm]
  set base [string map {. _} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_clock_buffer]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm getSigType] ne "SIGNAL" } { continue }
    if { [$buffer_iterm isOutputSignal] } { $buffer_iterm connect $net }
    if { [$buffer_iterm isInputSignal] } { dict set srams $name input $buffer_iterm }
  }
  set box [$iterm getBBox]
  set point [physalis_sram_row_point $block [$box xMin] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$buffer_master getWidth]]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  dict set srams $name buffer $buffer
  dict set srams $name stages {}
  dict set srams $name stage_count 0
}

# Latest flop arrival at a corner: the top's own flops, and each partition
# clock pin's arrival plus its view's late insertion (cts_balance.tcl)
proc ::physalis_sram_latest_flop { scene } {
  lassign [physalis_own_arrivals $scene] mean low high
  set pins 0
  foreach name [array names ::physalis_insertion "*,$scene"] {
    set pin [lindex [split $name ,] 0]
    set arrival [physalis_clock_time $scene [get_pins $pin] late]
    # The partitions' scan_clk pins carry no core_clk
    if { $arrival eq "" } { continue }
    set high [expr { max($high, $arrival + $::physalis_insertion($name)) }]
    incr pins
  }
  if { $pins == 0 } {
    utl::error FLW 948 "No partition clock pin with core_clk and a view's insertion at $scene."
  }
  return $high
}
set latest(slow) [physalis_sram_latest_flop slow]
set latest(fast) [physalis_sram_latest_flop fast]
set window(slow) [list [expr { $latest(slow) - $sram_skew_limit + $sram_skew_guard }] \
                       [expr { $latest(slow) - $sram_skew_guard }]]
set window(fast) [list [expr { $latest(fast) - $sram_skew_limit + 0.6 * $sram_skew_guard }] \
                       [expr { $latest(fast) - 0.6 * $sram_skew_guard }]]
utl::info FLW 935 [format "SRAM clock window: %.1f to %.1f ps at SS, %.1f to %.1f ps at FF (latest flop %.1f and %.1f ps)." \
  {*}$window(slow) {*}$window(fast) $latest(slow) $latest(fast)]

# How far an SRAM's arrivals lie outside the window, in ps at FF (an SS
# figure counts 0.6): below (too early) and above (too late), each negative
# by the room left inside
proc ::physalis_sram_outside { window_slow window_fast slow fast } {
  lassign $window_slow slow_low slow_high
  lassign $window_fast fast_low fast_high
  return [list [expr { max($fast_low - $fast, 0.6 * ($slow_low - $slow)) }] \
               [expr { max($fast - $fast_high, 0.6 * ($slow - $slow_high)) }]]
}

# Rounds: every open SRAM joins its current candidate and is judged at once.
# Moving an SRAM's clock later gives its inputs setup and takes it from its
# read data. An SRAM outside the window moves back into it by as much as it
# lies outside (in ps at FF, an SS figure counting 0.6): to a later net or
# through delay stages when early, to an earlier net or with fewer stages
# when late. Inside it, an SRAM whose inputs are short of setup, while its
# read data keeps the margin, moves later by the deficit, and one that
# arrives after its target moves earlier by the excess unless setup sent it
# later, either as far as the window leaves room. Of the nets tried inside
# the window, the earliest that keeps the margin both ways stands, else the
# one with the most setup; with none inside, the one nearest to it.
proc ::physalis_sram_index { candidates time later } {
  # Candidates run from the latest arrival to the earliest
  set count [llength $candidates]
  if { $later } {
    set index 0
    while { $index + 1 < $count && [lindex $candidates [expr { $index + 1 }] 1] >= $time } { incr index }
    return $index
  }
  set index 0
  while { $index + 1 < $count && [lindex $candidates $index 1] > $time } { incr index }
  return $index
}

for { set round 0 } { $round < 12 } { incr round } {
  set open 0
  dict for { name sram } $srams {
    if { [dict get $sram done] } { continue }
    dict set srams $name [physalis_sram_join $block $stage_master $name $sram \
      [lindex [dict get $sram candidates] [dict get $sram index] 0] [dict get $sram stage_count]]
    incr open
  }
  if { $open == 0 } { break }
  global_connect
  estimate_parasitics -placement
  dict for { name sram } $srams {
    if { [dict get $sram done] } { continue }
    set candidates [dict get $sram candidates]
    set index [dict get $sram index]
    set driver_time [lindex $candidates $index 1]
    set arrival [physalis_clock_time fast [get_pins $name/clk] late]
    set arrival_slow [physalis_clock_time slow [get_pins $name/clk] late]
    set setup [physalis_sram_setup [dict get $sram data]]
    set read [physalis_sram_read_setup [get_pins $name/clk]]
    if { $arrival eq "" || $arrival_slow eq "" || $setup eq "" || $read eq "" } {
      utl::error FLW 954 "No core_clk arrival or setup path at $name."
    }
    set slew [expr { max([physalis_sram_net_slew [lindex $candidates $index 0]], \
                         [get_property [get_pins $name/clk] slew_max]) }]
    set stages [dict get $sram stage_count]
    lassign [physalis_sram_outside $window(slow) $window(fast) $arrival_slow $arrival] below above
    utl::info FLW 938 [format "%s round %d: net %d of %d, %d stages, %.1f ps at FF and %.1f at SS (%+.1f early, %+.1f late of the window), setup %.1f ps in and %.1f ps out at SS, slew %.1f ps." \
      $name $round $index [llength $candidates] $stages $arrival $arrival_slow $below $above $setup $read $slew]
    dict set srams $name tried [concat [dict get $sram tried] \
      [list [list $index $arrival [expr { min($setup, $read) }] $slew $stages $arrival_slow [expr { max($below, $above) }]]]]
    set next $index
    # Delay stages of sram_stage_delay at SS count 0.6 of it at FF
    set stage_fast [expr { 0.6 * $sram_stage_delay }]
    if { $below > 0 && $index == 0 } {
      # Too early with no later net: delay stages
      set more [expr { min(int(ceil($below / $stage_fast)), $sram_stage_limit - $stages) }]
      if { $more > 0 } {
        dict set srams $name stage_count [expr { $stages + $more }]
        continue
      }
    } elseif { $below > 0 } {
      # A later net or delay stages on this one, whichever lands nearer the
      # window's early edge: a tree level is about 60 ps at SS (trial 40)
      set next [physalis_sram_index $candidates [expr { $driver_time + $below }] 1]
      if { $next >= $index } { set next [expr { $index - 1 }] }
      set more [expr { min(int(ceil($below / $stage_fast)), $sram_stage_limit - $stages) }]
      set past_net [expr { [lindex $candidates $next 1] - $driver_time - $below }]
      set past_stages [expr { $more * $stage_fast - $below }]
      if { $more > 0 && $past_stages >= 0 && $past_stages <= $past_net } {
        dict set srams $name stage_count [expr { $stages + $more }]
        continue
      }
    } elseif { $above > 0 && $stages > 0 } {
      # Too late: fewer stages first, then earlier nets
      dict set srams $name stage_count [expr { max(0, $stages - int(ceil($above / $stage_fast))) }]
      dict set srams $name capped 1
      continue
    } elseif { $above > 0 } {
      set next [physalis_sram_index $candidates [expr { $driver_time - $above }] 0]
      if { $next <= $index } { set next [expr { $index + 1 }] }
      dict set srams $name capped 1
    } elseif { $setup < $sram_setup_margin && $read >= $sram_setup_margin && ![dict exists $sram capped] } {
      # Later by the deficit, as far as the window leaves room
      set shift [expr { min(0.6 * ($sram_setup_margin - $setup), -$above) }]
      if { $index == 0 } {
        # No later net: delay stages, as the read data and the window allow
        set more [expr { int(ceil($shift / $stage_fast)) }]
        set room [expr { int(floor(($read - $sram_setup_margin) / $sram_stage_delay)) }]
        set more [expr { min($more, $room, int(floor(-$above / $stage_fast)), $sram_stage_limit - $stages) }]
        dict set srams $name later 1
        if { $more > 0 } {
          dict set srams $name stage_count [expr { $stages + $more }]
          continue
        }
      } elseif { $shift > 0 } {
        set next [physalis_sram_index $candidates [expr { $driver_time + $shift }] 1]
        if { $next >= $index } { set next [expr { $index - 1 }] }
        dict set srams $name later 1
      }
    } elseif { $arrival > [dict get $sram target] && ![dict exists $sram later] } {
      # Earlier toward the target, as far as the window leaves room: fewer
      # delay stages first, then earlier nets
      set shift [expr { min($arrival - [dict get $sram target], -$below) }]
      set fewer [expr { min($stages, int(floor($shift / $stage_fast))) }]
      if { $fewer > 0 } {
        dict set srams $name stage_count [expr { $stages - $fewer }]
        continue
      }
      if { $stages == 0 && $shift > 0 } {
        set next [physalis_sram_index $candidates [expr { $driver_time - $shift }] 0]
        if { $next <= $index } { set next [expr { $index + 1 }] }
      }
    }
    if { $next == $index || $next < 0 || $next >= [llength $candidates] } {
      dict set srams $name done 1
    } else {
      dict set srams $name index $next
    }
  }
}
dict for { name sram } $srams {
  set kept {}
  set best_setup {}
  set nearest_window {}
  set least_slew {}
  foreach trial [dict get $sram tried] {
    lassign $trial index arrival setup slew stages arrival_slow outside
    if { $slew > $sram_slew_limit } {
      if { $least_slew eq "" || $slew < [lindex $least_slew 3] } { set least_slew $trial }
      continue
    }
    if { $nearest_window eq "" || $outside < [lindex $nearest_window 6] } { set nearest_window $trial }
    if { $outside > 0 } { continue }
    if { $setup >= $sram_setup_margin && ($kept eq "" || $arrival < [lindex $kept 1]) } { set kept $trial }
    if { $best_setup eq "" || $setup > [lindex $best_setup 2] } { set best_setup $trial }
  }
  if { $kept eq "" && $best_setup ne "" } {
    set kept $best_setup
    utl::warn FLW 956 [format "%s: no tree net near it keeps %.0f ps of setup at SS both ways inside the clock window." $name $sram_setup_margin]
  }
  if { $kept eq "" && $nearest_window ne "" } {
    set kept $nearest_window
    utl::warn FLW 936 [format "%s: no tree net tried puts its clock inside the window; %.1f ps at FF outside." $name [lindex $kept 6]]
  }
  if { $kept eq "" } {
    set kept $least_slew
    utl::warn FLW 959 [format "%s: no tree net tried keeps its clock slew within %.0f ps at SS." $name $sram_slew_limit]
  }
  lassign $kept index arrival setup slew stages arrival_slow outside
  set net [lindex [dict get $sram candidates] $index 0]
  dict set srams $name [physalis_sram_join $block $stage_master $name $sram $net $stages]
  utl::info FLW 946 [format "%s/clk by %s and %d delay stages on %s: %.1f ps at FF against its earliest launch flop's %.1f, %.1f ps at SS, setup %.1f ps at SS both ways, slew %.1f ps at SS." \
    $name [[dict get $sram buffer] getName] $stages [$net getName] $arrival [dict get $sram earliest] $arrival_slow $setup $slew]
}
global_connect
estimate_parasitics -placement
