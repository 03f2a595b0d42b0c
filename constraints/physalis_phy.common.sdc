# =============================================================================
# physalis_phy.common.sdc
# Partition derates, port groups, drivers and loads
# =============================================================================

# Times in ps, capacitance in fF, as in the ASAP7 Liberty files

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

set lane_rx       [get_ports {rx_data* rx_valid}]
set lane_tx       [get_ports {tx_data* tx_valid tx_idle tx_rate*}]
set boundary_in   [get_ports {rxq_credit txq_data* txq_valid ring_in_*}]
set boundary_out  [get_ports {rxq_data* rxq_valid txq_credit txq_start ring_out_*}]
set asynchronous  [get_ports {core_rst_n rx_rst_n rx_squelch}]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The step that writes the partition's timing views sets SDC_TIMING_VIEW to
# 1. A view written with a driving cell would carry the driver's delay into
# every arc, so the driver is left out then.
set timing_view [expr { [info exists ::env(SDC_TIMING_VIEW)] && $::env(SDC_TIMING_VIEW) }]

if { !$timing_view } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]
