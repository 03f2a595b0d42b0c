# =============================================================================
# write_netlist.tcl
# Write the Verilog netlist of a placed or routed database
# =============================================================================

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
