# =============================================================================
# pdn.tcl
# Partition power grid, supply pins on M5
# =============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# global_connect skips cells under dont_touch, such as the forwarded clock's
# matched buffer, so those are released for it
set held [lmap inst [[ord::get_db_block] getInsts] { expr { [$inst isDoNotTouch] ? $inst : [continue] } }]
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5. The M5 straps are the supply pins that
# the top joins from M6. Their offset counts from the core's west edge and
# puts the first strap 2.028 um from the outline's.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M5

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 2.976 -offset 1.920

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
