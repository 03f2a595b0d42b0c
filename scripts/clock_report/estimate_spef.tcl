# =============================================================================
# estimate_spef.tcl
# Netlist and estimated SPEF of a database, each corner
# =============================================================================

# Run with openroad before routing, so that the flat measurements can read a
# tree or global route stage: ESTIMATE_ODB names the database, ESTIMATE_DIR
# the output folder, ESTIMATE_SOURCE placement or global_routing. The
# liberty lists are the flow's (SLOW_LIB_FILES, FAST_LIB_FILES). Clock wires
# are estimated on M5, as the tree was built.

define_corners SS FF
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner SS $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner FF $file }
read_db $::env(ESTIMATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Taps and other cells without a Liberty view stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isCore] && [sta::find_liberty_cell [$master getName]] eq "NULL" } {
      lappend physical [$master getName]
    }
  }
}
file mkdir $::env(ESTIMATE_DIR)
write_verilog -remove_cells $physical $::env(ESTIMATE_DIR)/netlist.v

# Global routing parasitics read the guides that the database holds
estimate_parasitics -$::env(ESTIMATE_SOURCE) -spef_file $::env(ESTIMATE_DIR)/estimate.spef
