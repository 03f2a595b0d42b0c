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

source [file join $here repair_margins.tcl]
source [file join $here .. scripts cts_post.tcl]
