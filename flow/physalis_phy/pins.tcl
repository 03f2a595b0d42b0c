# =============================================================================
# pins.tcl
# Partition pins by edge and layer
# =============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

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

# Lays names along one edge at a pitch, on the layer's tracks. The anchor pin
# lands on the given position along the edge, or the row is centred there.
# Pins are left FIXED: ORFS runs its own pin placer again in the place stage,
# where it no longer sees FOOTPRINT_TCL, and that placer keeps fixed pins.
proc ::physalis_pin_row { names edge layer position pitch { anchor "" } } {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]

  # M5 tracks run at 0.012 + k*0.048 in x, M4 tracks at 0.012 + k*0.048 in y
  set offset 0.012
  set track  0.048

  if { $anchor eq "" } {
    set first [expr { $position - $pitch * ([llength $names] - 1) / 2.0 }]
  } else {
    set first [expr { $position - $pitch * [lsearch -exact $names $anchor] }]
  }

  set index 0
  foreach name $names {
    set along [expr { $first + $index * $pitch }]
    set along [expr { $offset + round(($along - $offset) / $track) * $track }]
    switch $edge {
      north { set location [list $along $height]; set size {0.024 0.240} }
      south { set location [list $along 0];       set size {0.024 0.240} }
      west  { set location [list 0 $along];       set size {0.240 0.024} }
      east  { set location [list $width $along];  set size {0.240 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# North: staging, core clock and test, core_clk in the middle
set north [physalis_ports {
  scan_in* rxq_data* rxq_valid rxq_credit
  core_rst_n scan_clk core_clk scan_mode scan_en
  txq_start txq_credit txq_valid txq_data* scan_out*
}]
physalis_pin_row $north north M5 [expr { $width / 2 }] 0.192 core_clk

# South: receive lane left, transmit lane right, each clock among its data
set receive [physalis_ports {
  rx_rst_n rx_squelch rx_valid rx_data\[0\] rx_data\[1\] rx_data\[2\]
  rx_data\[3\] rx_data\[4\] rx_clk rx_data*
}]
physalis_pin_row $receive south M5 [expr { $width / 4 }] 0.480 rx_clk

set transmit [physalis_ports {
  tx_data\[0\] tx_data\[1\] tx_data\[2\] tx_data\[3\] tx_data\[4\] tx_clk
  tx_data* tx_valid tx_idle tx_rate*
}]
physalis_pin_row $transmit south M5 [expr { 3 * $width / 4 }] 0.480 tx_clk

# Ring: in on the west, out on the east, each bit at the same height on
# both sides so that neighbours join straight across their channel
set ring_fields {valid cmd write error sel* addr* data*}
set ring_in  [physalis_ports [lmap field $ring_fields { string cat ring_in_ $field }]]
set ring_out [physalis_ports [lmap field $ring_fields { string cat ring_out_ $field }]]
physalis_pin_row $ring_in  west M4 [expr { $height / 2 }] 0.384
physalis_pin_row $ring_out east M4 [expr { $height / 2 }] 0.384

# Every port must have found its edge
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 901 "Port [$bterm getName] has no edge in pins.tcl."
  }
}
