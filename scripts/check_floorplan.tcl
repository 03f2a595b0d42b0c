# =============================================================================
# check_floorplan.tcl
# Hold a placed level to its floorplan and scan targets
# =============================================================================

# Runs in the level's ORFS environment (make check). Reads the placed
# database, or the DEF in CHECK_DEF, and exits with status 1 on any miss.

set level $::env(DESIGN_NAME)
if { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  set source $::env(RESULTS_DIR)/3_place.odb
  read_db $source
}

set block [ord::get_db_block]
set failures 0

proc ::result { pass item detail } {
  puts [format "%-4s  %-28s %s" [expr { $pass ? "PASS" : "FAIL" }] $item $detail]
  if { !$pass } { incr ::failures }
}
proc ::um { dbu } { ord::dbu_to_microns $dbu }

puts "Checking $level from $source"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Utilization after placement: the core is sized for 58% of synthesized cell
# area, and repair adds buffers on top.
array set target {
  physalis_phy,layer        M5
  physalis_phy,utilization  {0.54 0.66}
  physalis_phy,aspect       {1.35 1.65}
  physalis_phy,chains       2
  physalis_top,layer        M7
  physalis_top,utilization  {0.20 0.70}
  physalis_top,chains       2
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set layer_limit $target($level,layer)
result [expr { $::env(MAX_ROUTING_LAYER) eq $layer_limit }] "routing layer" \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $layer_limit"
set limit_level [[[ord::get_db_tech] findLayer $layer_limit] getRoutingLevel]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]
set utilization [expr { $cell_area / $core_area }]
lassign $target($level,utilization) low high
result [expr { $utilization >= $low && $utilization <= $high }] "utilization" \
  [format "%.1f%% of %.0f um2 (%.0f to %.0f%%)" [expr { 100 * $utilization }] \
    $core_area [expr { 100 * $low }] [expr { 100 * $high }]]

if { [info exists target($level,aspect)] } {
  lassign $target($level,aspect) low high
  set aspect [expr { $die_height / $die_width }]
  result [expr { $aspect >= $low && $aspect <= $high }] "aspect" \
    [format "%.2f x %.2f um, height/width %.2f" $die_width $die_height $aspect]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Edge and layer of each port, and for the top the partition it sits under
proc ::pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [$box yMax] == [$die yMax] } { return [list north $layer $x] }
      if { [$box yMin] == [$die yMin] } { return [list south $layer $x] }
      if { [$box xMin] == [$die xMin] } { return [list west $layer $y] }
      if { [$box xMax] == [$die xMax] } { return [list east $layer $y] }
      return [list inside $layer 0]
    }
  }
  return [list none none 0]
}

set partitions {}
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "physalis_phy" } {
    dict set partitions [$inst getName] $inst
  }
}

set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge layer along
  incr pin_count

  if { $level eq "physalis_phy" } {
    switch -glob $name {
      rx_*        { set want {south M5} }
      tx_*        { set want {south M5} }
      ring_in_*   { set want {west M4} }
      ring_out_*  { set want {east M4} }
      default     { set want {north M5} }
    }
  } else {
    set want {north M5}
    if { [regexp {^(rx|tx)_[a-z_]+?(\d)(\[\d+\])?$} $name -> side lane] } {
      set want {south M5}
      set owner [dict get $partitions u_phy$lane]
      set box [$owner getBBox]
      if { $along < [$box xMin] || $along > [$box xMax] } {
        lappend pin_misses "$name not under u_phy$lane"
      }
    }
  }
  if { [list $edge $layer] ne $want } {
    lappend pin_misses "$name on $edge $layer, wants [join $want { }]"
  }
  if { [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $limit_level } {
    lappend pin_misses "$name above $layer_limit"
  }
}
result [expr { [llength $pin_misses] == 0 }] "pin sides and layers" \
  "$pin_count pins, [llength $pin_misses] misplaced [lrange $pin_misses 0 4]"

# -----------------------------------------------------------------------------
# Macros, channels and keep-outs
# -----------------------------------------------------------------------------

if { [llength $macros] > 0 } {
  set misses {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { ![$inst isFixed] } { lappend misses "[$inst getName] not fixed" }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend misses "[$inst getName] outside the core"
    }
    # Rows and M4 tracks repeat every 2.16 um in y. A partition's M3 and M5
    # tracks also repeat every 0.432 um in x, an SRAM needs the site grid.
    set step [expr { [[$inst getMaster] getName] eq "physalis_phy" ? 0.432 : 0.054 }]
    if { [$box xMin] % [ord::microns_to_dbu $step] != 0 ||
         [$box yMin] % [ord::microns_to_dbu 2.16] != 0 } {
      lappend misses "[$inst getName] off the grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
           [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] } {
        lappend misses "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  result [expr { [llength $misses] == 0 }] "macro placement" \
    "[llength $macros] macros [lrange $misses 0 3]"
}

if { [dict size $partitions] > 0 } {
  # Partitions in one row along the south edge, 4 um in (on the 2.16 um grid
  # of rows and M4 tracks), channels of 10 um at most
  set row [lsort -command {apply {{a b} {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
  }}} [dict values $partitions]]
  set misses {}
  set previous ""
  foreach inst $row {
    set box [$inst getBBox]
    set inset [expr { [um [$box yMin]] - [um [$die yMin]] }]
    if { abs($inset - 4.0) > 0.5 } { lappend misses "[$inst getName] ${inset} um from south" }
    if { [$inst getOrient] ne "R0" } { lappend misses "[$inst getName] [$inst getOrient]" }
    if { $previous ne "" } {
      set channel [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $channel > 10.0 || $channel < 0 } {
        lappend misses "channel [$previous getName] to [$inst getName] $channel um"
      }
    }
    set previous $inst
  }
  result [expr { [llength $misses] == 0 }] "partition row and channels" \
    "[join [lmap inst $row { $inst getName }] { }] [lrange $misses 0 3]"

  # Two SRAMs above each partition, pin edges facing a 28 um channel
  set misses {}
  foreach inst $row {
    set box [$inst getBBox]
    set above {}
    foreach sram $macros {
      if { [[$sram getMaster] getName] ne "fakeram_256x64" } { continue }
      set sram_box [$sram getBBox]
      set centre [expr { ([$sram_box xMin] + [$sram_box xMax]) / 2 }]
      if { $centre > [$box xMin] && $centre < [$box xMax] &&
           [$sram_box yMin] >= [$box yMax] } {
        lappend above $sram
      }
    }
    set above [lsort -command {apply {{a b} {
      expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
    }}} $above]
    if { [llength $above] != 2 } {
      lappend misses "[llength $above] SRAMs above [$inst getName]"
      continue
    }
    lassign $above left right
    if { [$left getOrient] ne "MY" || [$right getOrient] ne "R0" } {
      lappend misses "[$left getName] [$left getOrient], [$right getName] [$right getOrient]"
    }
    set channel [um [expr { [[$right getBBox] xMin] - [[$left getBBox] xMax] }]]
    if { abs($channel - 28.0) > 0.5 } {
      lappend misses "channel above [$inst getName] $channel um"
    }
  }
  result [expr { [llength $misses] == 0 }] "SRAM orientation" \
    "[llength $misses] misses [lrange $misses 0 3]"
}

if { [llength $macros] > 0 } {
  # No cell inside a macro's halo, and no row too short for a tap
  set misses 0
  set boxes {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if { $halo eq "NULL" } {
      result 0 "halo [$inst getName]" "no keep-out"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
                        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  }
  foreach inst $cells {
    set box [$inst getBBox]
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        incr misses
      }
    }
  }
  result [expr { $misses == 0 }] "keep-outs" "[llength $boxes] halos, $misses cells inside"

  set short 0
  foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    if { [um [$box dx]] < 14.0 } { incr short }
  }
  result [expr { $short == 0 }] "rows for taps" "$short rows under 14 um"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Driver of a net, looking back through buffers and inverters
proc ::chain_source { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return [list open ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF[HL]x} $master] } { return [list flop $inst] }
    if { ![regexp {^(BUF|INV|HB)} $master] } { return [list logic $inst] }
    set net [[$inst getFirstInput] getNet]
  }
  return [list open ""]
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDF[HL]x} $master] } { lappend scan_flops $inst }
  if { [regexp {^DFF[HL]QN} $master] &&
       ![regexp {(^|[./])sync_stage(\\?\[|$)} [$inst getName]] } {
    lappend plain_flops [$inst getName]
  }
}
result [expr { [llength $plain_flops] == 0 }] "flops scanned" \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain outside synchronizers [lrange $plain_flops 0 2]"

# Chains of this level end on its own flops. At the top, the partitions'
# chains pass through to their scan_out bits.
set chains {}
set passing 0
for { set bit 0 } { [$block findBTerm "scan_out\[$bit\]"] ne "NULL" } { incr bit } {
  lassign [chain_source [[$block findBTerm "scan_out\[$bit\]"] getNet]] kind item
  if { $kind eq "logic" && [[$item getMaster] isBlock] } {
    incr passing
  } else {
    lappend chains $bit
  }
}
result [expr { [llength $chains] == $target($level,chains) }] "scan chain count" \
  "[llength $chains] chains, target $target($level,chains), $passing from partitions"

set on_chain [dict create]
set misses {}
foreach chain $chains {
  set length 0
  lassign [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind item
  while { $kind eq "flop" } {
    if { [dict exists $on_chain $item] } {
      lappend misses "[$item getName] twice"
      break
    }
    dict set on_chain $item $chain
    incr length
    lassign [chain_source [[$item findITerm SI] getNet]] kind item
  }
  if { $kind ne "port" || $item ne "scan_in\[$chain\]" } {
    lappend misses "chain $chain ends at $kind $item"
  }
  puts [format "      chain %d: %d flops" $chain $length]
}
set off_chain 0
foreach inst $scan_flops {
  if { ![dict exists $on_chain $inst] } { incr off_chain }
  if { [lindex [chain_source [[$inst findITerm SE] getNet]] 1] ne "scan_en" } {
    lappend misses "[$inst getName] SE not on scan_en"
  }
}
result [expr { [llength $misses] == 0 && $off_chain == 0 }] "scan chains" \
  "[dict size $on_chain] on chains, $off_chain off [lrange $misses 0 3]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if { $failures > 0 } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
