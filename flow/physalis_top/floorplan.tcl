# =============================================================================
# floorplan.tcl
# Top macros and pins, found by query
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc ::dbu { microns } { ord::microns_to_dbu $microns }
proc ::um  { dbu }     { ord::dbu_to_microns $dbu }

# Macro instances of one master, in name order
proc ::physalis_macros { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Fixed in place with a keep-out that matches the cut rows around it
proc ::physalis_place { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
  set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# One row above the port buffer band, lane 0 in the west. Where a lane's SRAM
# pair is wider than its partition, it sets the channel (at least 6 um) and
# the row's inset from the core's west edge. Both are multiples of 0.432 um,
# the pitch at which a partition's M3 and M5 tracks repeat.
set sram_channel 28.0
set sram_master [[lindex [physalis_macros fakeram_256x64] 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set partitions [physalis_macros physalis_phy]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set overhang [expr { (2 * $sram_width + $sram_channel - $partition_width) / 2 }]
set channel  [expr { max(6.0, 2 * $overhang + 0.5) }]
set channel  [expr { ceil($channel / 0.432) * 0.432 }]
set inset    [expr { ceil(max(0.0, $overhang) / 0.432) * 0.432 }]

# Four rows for the lane port buffers lie between the core's south edge and
# the rows that the partitions' halo cuts. The row starts on the 2.16 um pitch.
set band_rows  4
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set partition_y [expr { [um [$core yMin]] + $band_rows * $row_height + $::env(MACRO_ROWS_HALO_Y) }]
set partition_y [expr { ceil($partition_y / 2.16 - 1e-6) * 2.16 }]

set index 0
foreach inst $partitions {
  set x [expr { [um [$core xMin]] + $inset + $index * ($partition_width + $channel) }]
  physalis_place $inst $x $partition_y R0
  incr index
}

# -----------------------------------------------------------------------------
# Frame buffer SRAMs
# -----------------------------------------------------------------------------

# Above each partition its receive buffer (west, mirrored) and transmit buffer
# (east), pin edges facing a 28 um channel that carries the lane's spine.
# SRAMs start on the 2.16 um pitch of rows and M4 tracks.

set index 0
foreach inst $partitions {
  set x [um [[$inst getBBox] xMin]]
  set y [expr { ceil(([um [[$inst getBBox] yMax]] + 6.0) / 2.16) * 2.16 }]
  set west [expr { round(($x + ($partition_width - 2 * $sram_width - $sram_channel) / 2) / 0.054) * 0.054 }]
  set east [expr { round(($west + $sram_width + $sram_channel) / 0.054) * 0.054 }]
  foreach sram [physalis_macros fakeram_256x64] {
    if { [string match u_rxbuf${index}.* [$sram getName]] } {
      physalis_place $sram $west $y MY
    } elseif { [string match u_txbuf${index}.* [$sram getName]] } {
      physalis_place $sram $east $y R0
    }
  }
  incr index
}

# -----------------------------------------------------------------------------
# Lane pins
# -----------------------------------------------------------------------------

# Each lane pin lies straight below the partition pin that it feeds, on M5,
# so the wire between them is a plain vertical run. Pins stay FIXED, which
# keeps ORFS's own pin placer in the place stage off them.
set index 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![regexp {^((?:rx|tx)_[a-z_]+)(\[\d+\])?$} $name -> base bit] } { continue }
    set port ${base}${index}${bit}
    if { [$block findBTerm $port] eq "NULL" } {
      utl::error FLW 930 "No top port $port for [$inst getName]/$name."
    }
    set box [$iterm getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    place_pin -pin_name $port -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.240} -force_to_die_boundary
  }
  incr index
}

# -----------------------------------------------------------------------------
# North pins
# -----------------------------------------------------------------------------

# Bits of a bus in ascending order, buses in the order given
proc ::physalis_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && $name ni $names } {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        if { $bit eq "" } { set bit -1 }
        lappend matched [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Streams either side of core_clk at the die's centre, test pins west of the
# receive stream and the ring east of the transmit stream. M5 tracks run at
# 0.012 + k * 0.048 um.
set north [physalis_ports {
  scan_in* scan_out* scan_clk scan_mode scan_en
  pe_rx_data* pe_rx_valid pe_rx_ready pe_rx_lane* pe_rx_type* pe_rx_info*
  core_rst_n core_clk
  pe_tx_valid pe_tx_ready* pe_tx_lane* pe_tx_type* pe_tx_info* pe_tx_data*
  ring_clk ring_rst_n ring_cmd_* ring_rsp_*
}]
set pitch 0.480
set first [expr { [um [$die dx]] / 2 - $pitch * [lsearch -exact $north core_clk] }]
set index 0
foreach name $north {
  set x [expr { $first + $index * $pitch }]
  set x [expr { 0.012 + round(($x - 0.012) / 0.048) * 0.048 }]
  place_pin -pin_name $name -layer M5 -location [list $x [um [$die yMax]]] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  incr index
}

# Every port must have found its edge
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 931 "Port [$bterm getName] has no edge in floorplan.tcl."
  }
}
