# =============================================================================
# cts_post.tcl
# Top steps after the tree, then the shared ones
# =============================================================================

set here [file dirname [info script]]
source [file join $here cts_balance.tcl]

# The balance steps place their buffers on top of other cells. Legalized
# only after the restitch, as up to run 28, they moved far enough to turn
# the chains' order: one gate's balance buffer ended 67 ps slow at SS, and
# its flops 118 ps after their chain neighbours.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

source [file join $here scan_restitch.tcl]
source [file join $here sram_clocks.tcl]

# Gates made late by the steps since the first pass
estimate_parasitics -placement
lassign [physalis_gated_arrivals] free gated
set free [lsort -real $free]
set target [lindex $free [expr { [llength $free] / 2 }]]
utl::info FLW 993 [format "Late gates again: %d free flops, median %.1f ps at SS." [llength $free] $target]
set raised [physalis_raise_late_gates $target $buffer_delay $late_gate_slew_limit]
utl::info FLW 994 "Late gates again: clock inputs moved up $raised levels."

# The early launch flops set the earliest sinks. Once the late gates are
# raised, a flop that sits more than early_window before the latest sink
# goes back to its leaf: the flat core_clk skew limit is 100 ps, and run 57
# read 133.2 ps of spread here against 109.0 ps on sign-off's extraction,
# so 110 ps here stands for about 90.
set early_window 110.0
lassign [physalis_sink_spread] sink_earliest sink_latest
utl::info FLW 995 [format "Sinks at SS: %.1f to %.1f ps, %.1f ps apart." $sink_earliest $sink_latest [expr { $sink_latest - $sink_earliest }]]
set early_back 0
dict for { name leaf } $early_leaves {
  set clock [[$block findInst $name] findITerm CLK]
  if { [$clock getNet] eq $leaf } { continue }
  set arrival [physalis_late_arrival [get_pins $name/CLK]]
  if { $arrival eq "" || $arrival >= $sink_latest - $early_window } { continue }
  $clock disconnect
  $clock connect $leaf
  estimate_parasitics -placement
  incr early_back
  utl::info FLW 996 [format "Early launch: %s back to %s, %.1f ps at SS against the latest sink's %.1f ps." \
    $name [$leaf getName] $arrival $sink_latest]
}
lassign [physalis_sink_spread] sink_earliest sink_latest
utl::info FLW 997 [format "Sinks at SS: %.1f to %.1f ps, %.1f ps apart, %d early launch flops back." \
  $sink_earliest $sink_latest [expr { $sink_latest - $sink_earliest }] $early_back]

source [file join $here repair_margins.tcl]
source [file join $here .. scripts cts_post.tcl]
