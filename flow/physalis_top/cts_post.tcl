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

# Hold repair at the top needs more buffers than the repair's default cap of
# 20% of the cells: in run 16 it stopped at 5,212 with hold still 107 ps
# short, and in run 18 it stopped the flow (RSZ-0060). The shared steps'
# hold pass gets a cap of 40% here.
rename ::repair_timing_helper ::physalis_repair_timing_stock
proc ::repair_timing_helper { args } {
  if { "-hold" in $args } {
    lappend args -max_buffer_percent 40
  }
  ::physalis_repair_timing_stock {*}$args
}

source [file join $here .. scripts cts_post.tcl]
