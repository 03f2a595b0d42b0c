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

set block [ord::get_db_block]
set sram_lead 25.0
set sram_reach 60.0
set sram_setup_margin 25.0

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
  set earlier {}
  foreach candidate $candidates {
    lassign $candidate net time
    if { $time <= $nearest_time && $net ne $nearest } { lappend earlier $candidate }
  }
  set candidates [linsert [lsort -real -decreasing -index 1 $earlier] 0 [list $nearest $nearest_time]]
  set start 0
  while { $start < [llength $candidates] - 1 && [lindex $candidates $start 1] > $target } { incr start }
  dict set srams $name [dict create iterm $iterm data $data earliest $earliest target $target \
    candidates $candidates index $start done 0 tried {}]
}

# Rounds: every open SRAM joins its current candidate and is judged at once.
# Moving an SRAM's clock later gives its inputs setup and takes it from its
# read data. An SRAM whose inputs are short of setup, while its read data
# keeps the margin, moves to a net later by the deficit (taken at FF as 0.6
# of its SS figure); one that arrives after its target moves to a net
# earlier by the excess unless setup sent it later. Of the nets tried, the
# earliest that keeps the margin both ways stands, else the one with the
# most setup.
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

for { set round 0 } { $round < 6 } { incr round } {
  set open 0
  dict for { name sram } $srams {
    if { [dict get $sram done] } { continue }
    set iterm [dict get $sram iterm]
    if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
    $iterm connect [lindex [dict get $sram candidates] [dict get $sram index] 0]
    incr open
  }
  if { $open == 0 } { break }
  estimate_parasitics -placement
  dict for { name sram } $srams {
    if { [dict get $sram done] } { continue }
    set candidates [dict get $sram candidates]
    set index [dict get $sram index]
    set driver_time [lindex $candidates $index 1]
    set arrival [physalis_clock_time fast [get_pins $name/clk] late]
    set setup [physalis_sram_setup [dict get $sram data]]
    set read [physalis_sram_read_setup [get_pins $name/clk]]
    if { $arrival eq "" || $setup eq "" || $read eq "" } {
      utl::error FLW 954 "No core_clk arrival or setup path at $name."
    }
    dict set srams $name tried [concat [dict get $sram tried] [list [list $index $arrival [expr { min($setup, $read) }]]]]
    set next $index
    if { $setup < $sram_setup_margin && $read >= $sram_setup_margin } {
      set next [physalis_sram_index $candidates [expr { $driver_time + 0.6 * ($sram_setup_margin - $setup) }] 1]
      if { $next >= $index } { set next [expr { $index - 1 }] }
      dict set srams $name later 1
    } elseif { $arrival > [dict get $sram target] && ![dict exists $sram later] } {
      set next [physalis_sram_index $candidates [expr { $driver_time - ($arrival - [dict get $sram target]) }] 0]
      if { $next <= $index } { set next [expr { $index + 1 }] }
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
  foreach trial [dict get $sram tried] {
    lassign $trial index arrival setup
    if { $setup >= $sram_setup_margin && ($kept eq "" || $arrival < [lindex $kept 1]) } { set kept $trial }
    if { $best_setup eq "" || $setup > [lindex $best_setup 2] } { set best_setup $trial }
  }
  if { $kept eq "" } {
    set kept $best_setup
    utl::warn FLW 956 [format "%s: no tree net near it keeps %.0f ps of setup at SS both ways." $name $sram_setup_margin]
  }
  lassign $kept index arrival setup
  set iterm [dict get $sram iterm]
  set net [lindex [dict get $sram candidates] $index 0]
  if { [$iterm getNet] ne $net } {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 946 [format "%s/clk on %s: %.1f ps at FF against its earliest launch flop's %.1f, setup %.1f ps at SS both ways." \
    $name [$net getName] $arrival [dict get $sram earliest] $setup]
}
estimate_parasitics -placement
