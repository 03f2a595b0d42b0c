# =============================================================================
# port_buffers.tcl
# Buffers at the top's own ports after global placement
# =============================================================================

# The top is built with DONT_BUFFER_PORTS so that the lane pins keep their
# straight run into the partitions, whose own port buffers stand behind
# them. Every other port that meets logic gets one buffer here, placed
# beside its pin; repair_design sizes it later.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core   [$block getCoreArea]

# Clock ports
set clock_patterns {core_clk ring_clk scan_clk rx_clk* tx_clk*}

# One buffer or inverter alone counts as a port buffer
proc ::physalis_buffered { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } { return 0 }
  set name [[[lindex $iterms 0] getInst] getMaster]
  return [regexp {^(BUF|INV|HB)} [$name getName]]
}

proc ::physalis_macro_only { net } {
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } { return 0 }
  }
  return 1
}

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }

  # Clocks, unread ports, lane pins and buffered ports stay as they are
  set clock 0
  foreach pattern $clock_patterns {
    if { [string match $pattern $name] } { set clock 1 }
  }
  if { $clock || [llength [$net getITerms]] == 0 } { continue }
  if { [physalis_macro_only $net] || [physalis_buffered $net] } { continue }

  # The port keeps its net; the logic moves to a new one
  set label  [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $master port_buffer_$label]
  set inner  [odb::dbNet_create $block port_buffer_${label}_net]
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

  # Beside the pin, inside the core
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
utl::info FLW 970 "Port buffers: $count ports."

# Supplies of the new buffers
global_connect
