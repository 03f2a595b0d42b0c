# =============================================================================
# physalis_phy.func.sdc
# Partition constraints, mode func
# =============================================================================

set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: the test clock muxes pass core_clk and rx_clk, every
# scan flop takes its D input, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is idle in functional operation. It is held low so that the
# timer looks for no delay on it.
set_case_analysis 0 [get_ports scan_clk]

source [file join $constraints physalis_phy.common.sdc]
source [file join $constraints physalis_phy.mission.sdc]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# With scan_en at 0 the chains carry no data. Their ends are launched and
# captured at core_clk edges so that the timer follows them, and are only
# bounded to one period from pin to register and back, without hold.
set_input_delay  -clock core_clk 0 $scan_inputs
set_output_delay -clock core_clk 0 $scan_outputs
set_max_delay -ignore_clock_latency 833 -from $scan_inputs
set_max_delay -ignore_clock_latency 833 -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs
