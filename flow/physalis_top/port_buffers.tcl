# =============================================================================
# port_buffers.tcl
# Buffers at the top's own ports after global placement
# =============================================================================

# The top is built with DONT_BUFFER_PORTS, since the flow's port buffers would
# be placed away from their pins. Here every port that switches gets one
# buffer of its own: a lane port in the band under its partition, any other
# port beside its pin.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core   [$block getCoreArea]

# One buffer or inverter alone counts as a port buffer
proc ::physalis_buffered { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } { return 0 }
  set name [[[lindex $iterms 0] getInst] getMaster]
  return [regexp {^(BUF|INV|HB)} [$name getName]]
}

# The port keeps its net and the logic moves to a new one. A second cell on
# the same port goes between the port and the first.
proc ::physalis_insert_buffer { bterm master {prefix port_buffer} } {
  set block  [ord::get_db_block]
  set net    [$bterm getNet]
  set label  [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${prefix}_$label]
  set inner  [odb::dbNet_create $block ${prefix}_${label}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "OUTPUT" } {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  return $buffer
}

# -----------------------------------------------------------------------------
# Lane ports
# -----------------------------------------------------------------------------

# Each lane pin runs straight up into its partition pin, so its buffer sits on
# that line in one row of the band, centred under the pin, and a receive
# input's first cell on the same line in the row below. Every bit of a lane,
# tx_clk among them, so sees the same cells, orientation and wire lengths
# within half a site. The cells and their nets stay fixed and untouched, so
# that neither sizing nor hold repair unbalances a lane.
#
# rx_clk keeps its plain wire. It is a clock input, which sign-off's port
# buffer rule passes, and the receive capture is timed from that pin. The data
# buffers delay every bit of a lane alike, so the spread across its capture
# flops is unchanged, and their delay comes off the setup side of the
# receive window, which has ample slack.
#
# The transmit buffers are BUFx4f, whose rise and fall delays differ by
# about 1 ps at SS. BUFx4 falls about 5 ps slower than it rises at the lane
# load, which a falling output would lose of the transmit window against the
# rising forwarded clock. BUFx4f is 8 sites wide, within the 0.48 um pitch
# of the partition's pins.
#
# Each receive input has two cells: a BUFx2 at the port, in the band row
# below, then a BUFx4 under the partition pin. In mode shift a receive input
# counts from the mean scan_clk arrival at the top's own flops, while its
# capture flop inside the partition is clocked later, through the top's tree
# to the partition's scan_clk pin and the partition's own tree, and the
# pair's delay is that path's hold margin at the top. In the kit's tables at
# FF the pair takes about 18 ps more than one BUFx4f at the lane load (about
# 12 ps from the BUFx2 into the BUFx4's input, 6 ps from BUFx4 against
# BUFx4f). Both cells are the same at every bit of a lane and the BUFx2
# drives the same short wire at each, so the spread across the capture flops
# is kept; the 35 to 43 ps that the pair adds at SS come off the setup side
# of the receive window.
set transmit_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set receive_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set delay_master    [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set partitions {}
set partition_y {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "physalis_phy" } { continue }
  lappend partitions [list [$inst getName] $inst]
  set bottom [[$inst getBBox] yMin]
  if { $partition_y eq "" || $bottom < $partition_y } { set partition_y $bottom }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]

# The band row nearest the band's middle, and the row below it for the
# receive inputs' first cells
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [$core yMin] && [$box yMax] <= $partition_y } {
    lappend band [list [$box yMin] $row]
  }
}
if { [llength $band] == 0 } {
  utl::error FLW 971 "No row between the core's south edge and the partitions."
}
set band [lsort -integer -index 0 [lsort -unique -index 0 $band]]
if { [llength $band] < 2 } {
  utl::error FLW 974 "The band below the partitions has [llength $band] rows, not two or more."
}
set band_index  [expr { [llength $band] / 2 }]
set band_row    [lindex $band $band_index 1]
set delay_row   [lindex $band [expr { $band_index - 1 }] 1]
set site_width  [[$band_row getSite] getWidth]

# A fixed cell in a row, centred on a pin's x to the nearest site
proc ::physalis_place_under { cell row centre_x } {
  set site_width [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set centre [expr { $centre_x - [[$cell getMaster] getWidth] / 2 }]
  set x [expr { $row_x + round(double($centre - $row_x) / $site_width) * $site_width }]
  $cell setOrient [$row getOrient]
  $cell setLocation $x [[$row getBBox] yMin]
  $cell setPlacementStatus FIRM
}

set lane_buffers {}
set receive_delays {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![regexp {^(?:rx|tx)_[a-z_]+(?:\[\d+\])?$} $name] || $name eq "rx_clk" } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1 } {
      utl::error FLW 972 "[$inst getName]/$name does not run alone to a top port."
    }
    set bterm  [lindex [$net getBTerms] 0]
    set box    [$iterm getBBox]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { [string match rx_* $name] } {
      set buffer [physalis_insert_buffer $bterm $receive_master]
      set delay  [physalis_insert_buffer $bterm $delay_master port_delay]
      physalis_place_under $delay $delay_row $centre
      lappend receive_delays $delay
    } else {
      set buffer [physalis_insert_buffer $bterm $transmit_master]
    }
    physalis_place_under $buffer $band_row $centre
    lappend lane_buffers $buffer
  }
}

# Taps that either row holds under the lane's cells move just west of them
set moved 0
foreach row_cells [list $lane_buffers $receive_delays] {
  if { [llength $row_cells] == 0 } { continue }
  set row_y [[[lindex $row_cells 0] getBBox] yMin]
  set lane_boxes {}
  foreach cell $row_cells {
    lappend lane_boxes [list [[$cell getBBox] xMin] [[$cell getBBox] xMax]]
  }
  set lane_boxes [lsort -integer -index 0 $lane_boxes]
  set groups {}
  foreach box $lane_boxes {
    lassign $box low high
    if { [llength $groups] && $low <= [lindex $groups end 1] + 4 * $site_width } {
      lset groups end 1 [expr { max($high, [lindex $groups end 1]) }]
    } else {
      lappend groups [list $low $high]
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_WELLTAP" } { continue }
    set box [$inst getBBox]
    if { [$box yMin] != $row_y } { continue }
    foreach group $groups {
      lassign $group low high
      if { [$box xMax] > $low && [$box xMin] < $high } {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr { $low - 2 * $site_width - [$box getDX] }] $row_y
        $inst setPlacementStatus $status
        incr moved
      }
    }
  }
}
utl::info FLW 973 "Lane port buffers: [llength $lane_buffers] in the row at\
  [ord::dbu_to_microns [[$band_row getBBox] yMin]] um, [llength $receive_delays]\
  receive delay buffers in the row at [ord::dbu_to_microns [[$delay_row getBBox] yMin]] um,\
  $moved taps moved west of them."

# -----------------------------------------------------------------------------
# Other ports
# -----------------------------------------------------------------------------

# Clock inputs keep their plain wire, for the clock tree
set clock_patterns {core_clk ring_clk scan_clk rx_clk*}

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  if { [llength [$net getITerms]] == 0 || [physalis_buffered $net] } { continue }
  set clock 0
  foreach pattern $clock_patterns {
    if { [string match $pattern $name] } { set clock 1 }
  }
  if { $clock } { continue }

  # Beside the pin, inside the core; repair_design sizes it later
  set buffer [physalis_insert_buffer $bterm $master]
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
utl::info FLW 970 "Port buffers: $count ports beside their pins."

# Supplies of the new buffers, then the lane's buffers and nets are held.
# global_connect skips cells under dont_touch.
global_connect
foreach buffer [concat $lane_buffers $receive_delays] {
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } { $net setDoNotTouch 1 }
  }
}
