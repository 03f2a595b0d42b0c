# =============================================================================
# physalis_top.common.sdc
# Top derates, port groups, drivers and loads
# =============================================================================

# Times in ps, capacitance in fF, as in the ASAP7 Liberty files

set lanes {0 1 2 3}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The frame-buffer SRAM has one timing view for every corner, so it takes
# twice the derate of the cells around it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

set engine_in     [get_ports -filter "direction == input"  {pe_rx_* pe_tx_*}]
set engine_out    [get_ports -filter "direction == output" {pe_rx_* pe_tx_*}]
set ring_in       [get_ports {ring_cmd_valid ring_cmd_write ring_cmd_addr* ring_cmd_wdata*}]
set ring_out      [get_ports {ring_cmd_ready ring_rsp_*}]
set lane_rx       [get_ports {rx_data* rx_valid*}]
set lane_tx       [get_ports {tx_data* tx_valid* tx_idle* tx_rate*}]
set asynchronous  [get_ports {core_rst_n ring_rst_n rx_rst_n* rx_squelch*}]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The step that writes the hand-off timing views sets SDC_TIMING_VIEW to 1.
# A view written with a driving cell would carry the driver's delay into
# every arc, so the driver is left out then.
set timing_view [expr { [info exists ::env(SDC_TIMING_VIEW)] && $::env(SDC_TIMING_VIEW) }]

if { !$timing_view } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]
