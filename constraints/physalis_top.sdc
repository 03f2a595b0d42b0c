# =============================================================================
# physalis_top.sdc
# Top constraints for the implementation flow
# =============================================================================

# Both modes at once. scan_mode and scan_en stay free, so that every flop
# sees core_clk or ring_clk and scan_clk through its test clock mux, and the
# shift paths along the chains get hold repair. Sign-off times each mode on
# its own, with both held by case analysis.

set constraints [file dirname [info script]]

source [file join $constraints physalis_top.common.sdc]
source [file join $constraints physalis_top.mission.sdc]
source [file join $constraints physalis_top.scan.sdc]

# -----------------------------------------------------------------------------
# Test clock muxes
# -----------------------------------------------------------------------------

# scan_clk and the functional clocks meet only at the test clock muxes, whose
# select is static, so no path runs between them. A timing view has no
# tx_clk, hence -quiet.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks -quiet {core_clk ring_clk rx_clk* tx_clk*}]

# -----------------------------------------------------------------------------
# Scan flops' data inputs
# -----------------------------------------------------------------------------

# scan_clk clocks shift alone (the specification's clocks), and in shift
# every scan flop takes SI, so its D input has no scan_clk relation. Mode
# shift at sign-off and the flat timing script leave these inputs untimed
# as well. Timed here, they cost run 28 about 1,100 hold buffers on capture
# paths, most from the ring tree into the core tree, which no mode has.
# The scan shift simulation shifts every chain through SI with D free.
set scan_data {}
foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
  set pin [$cell find_pin D]
  if { $pin ne "NULL" } { lappend scan_data $pin }
}
if { [llength $scan_data] > 0 } {
  set_false_path -from [get_clocks scan_clk] -to $scan_data
}

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------

# scan_mode selects the test clock muxes and scan_en is the test enable of
# the clock gates, so both are timed from the scan_clk edge itself. A
# reference pin behind a mux or gate would make the timer's search from
# them loop.
set_input_delay -clock scan_clk -max 6500 [get_ports {scan_mode scan_en}]

# Counted from the clock's edge at the port, scan_en reached the scan
# enables up to 568 ps before their clock: the worst of the 7,128 endpoints
# that run 18's hold repair met, though sign-off holds scan_en constant in
# both modes. Once the tree is built it counts, like the other
# scan ports, from the mean arrival at the registers: the latest mean of the
# session's corners, since no corner can be named here.
set scan_enable_min 0
foreach scene [sta::scenes] {
  set scan_enable_min [expr { max($scan_enable_min, [mean_clock_arrival scan_clk $scene]) }]
}
set_input_delay -clock scan_clk -min $scan_enable_min [get_ports {scan_mode scan_en}]

# scan_mode never changes while a clock runs and sign-off holds it by case
# analysis in each mode. Left free here, it reaches the test clock muxes as
# an inferred clock-gating check and the reset synchronizer outputs as data,
# neither of which can switch in operation.
set_false_path -from [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Functional inputs in shift
# -----------------------------------------------------------------------------

# In mode shift the functional inputs count from the mean scan_clk arrival,
# and the D pins of their flops keep a hold check. That relation is added
# here so that the flow's hold repair covers it too.
set_input_delay {*}$scan_mean -min 0 -add_delay [concat $engine_in $ring_in]

# The same for the functional outputs: in run 18 sign-off found 35 ring
# outputs 27 ps short of hold in mode shift, a relation the flow had not seen.
set_output_delay {*}$scan_mean -min 0 -add_delay [concat $engine_out $ring_out]

# -----------------------------------------------------------------------------
# SRAM hold margin
# -----------------------------------------------------------------------------

# The flow read one SRAM input about 10 ps better than sign-off did (run 18:
# wd_in -0.24 ps at FF after the flow's 10 ps margin). The SRAM clock pins
# get 10 ps more hold uncertainty here, for the flow's repair only. A pin's
# uncertainty replaces its clock's, so setup keeps the clock's 25 ps.
foreach sram [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
  set_clock_uncertainty -hold  18 [get_pins [get_full_name $sram]/clk]
  set_clock_uncertainty -setup 25 [get_pins [get_full_name $sram]/clk]
}
