# =============================================================================
# repair_margins.tcl
# Hold repair of the top down to zero setup slack
# =============================================================================

# Setup repair aims at SETUP_SLACK_MARGIN (15 ps at the top), and ORFS hands
# the same margin to hold repair, which then buffers no path with less setup
# than that: in run 30 the tree step's hold repair stopped after 38 buffers
# with hold at -33.9 ps. Here setup and hold run as two passes, and the hold
# pass may spend setup down to zero. Hold repair at the top also needs more
# buffers than the default cap of 20% of the cells: in run 16 it stopped at
# 5,212 with hold still 107 ps short, and in run 18 it stopped the flow
# (RSZ-0060), so its cap is 40%.
rename ::repair_timing_helper ::physalis_repair_timing_stock
proc ::repair_timing_helper { args } {
  if { "-setup" ni $args && "-hold" ni $args } {
    ::repair_timing_helper -setup {*}$args
    ::repair_timing_helper -hold {*}$args
    return
  }
  if { "-hold" ni $args } {
    ::physalis_repair_timing_stock {*}$args
    return
  }
  set margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) 0
  try {
    ::physalis_repair_timing_stock {*}$args -max_buffer_percent 40
  } finally {
    set ::env(SETUP_SLACK_MARGIN) $margin
  }
}
