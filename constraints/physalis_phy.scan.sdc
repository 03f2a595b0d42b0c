# =============================================================================
# physalis_phy.scan.sdc
# Partition scan clock and scan port budgets
# =============================================================================

# Needs physalis_phy.common.sdc first, and any case analysis ahead of it.
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The partition keeps 35% of the period, as on its functional boundary,
# counted from the mean arrival at the chain ends.
set scan_mean [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_mean -min    0 $scan_inputs
set_input_delay  {*}$scan_mean -max 6500 $scan_inputs
set_output_delay {*}$scan_mean -min    0 $scan_outputs
set_output_delay {*}$scan_mean -max 6500 $scan_outputs
