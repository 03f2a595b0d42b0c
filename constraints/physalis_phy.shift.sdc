# =============================================================================
# physalis_phy.shift.sdc
# Partition constraints, mode shift
# =============================================================================

set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift: the test clock muxes pass scan_clk to every flop, every scan
# flop takes its SI input, clock gates are held open, and synchronizer and
# reset synchronizer outputs are held inactive.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# core_clk and rx_clk stop at the test clock muxes while the tester shifts.
# They are held low so that the timer looks for no delay on them.
set_case_analysis 0 [get_ports {core_clk rx_clk}]

source [file join $constraints physalis_phy.common.sdc]
source [file join $constraints physalis_phy.scan.sdc]

# -----------------------------------------------------------------------------
# Forwarded clock
# -----------------------------------------------------------------------------

# In shift the transmit clock gate is held open and tx_clk forwards scan_clk.
# A timing view leaves it an output that scan_clk reaches, as in mode func.
if { !$timing_view } {
  create_generated_clock -name tx_clk -source [get_ports scan_clk] -divide_by 1 [get_ports tx_clk]
}

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------

# These hold still while the tester shifts. They take the scan ports'
# budget so that nothing is left unconstrained.
set_input_delay  {*}$scan_mean -min    0 [concat $lane_rx $boundary_in]
set_input_delay  {*}$scan_mean -max 6500 [concat $lane_rx $boundary_in]
set_output_delay {*}$scan_mean -min    0 [concat $lane_tx $boundary_out]
set_output_delay {*}$scan_mean -max 6500 [concat $lane_tx $boundary_out]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# Resets and squelch are held inactive while the tester shifts. They are
# launched at a scan_clk edge only so that the timer follows them, and the
# bound below replaces that relation, as in mode func.
set_input_delay -clock scan_clk 0 $asynchronous
set_max_delay -ignore_clock_latency 831 -from $asynchronous
set_false_path -hold -from $asynchronous
