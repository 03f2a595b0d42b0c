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
# Scan inputs' hold in the flow
# -----------------------------------------------------------------------------

# Each chain starts at its latest clock leaf (scan_restitch.tcl), so the
# scan input, which counts from the mean arrival, has the least hold of the
# chain at its first flop, across a long wire from the port buffer. Run 31
# read scan_in[1] into u_rx_lane3.gen_descriptor[2].entry_dword[30]'s SI at
# -3.5 ps at SS on the routed top, with the flop clocked 54 to 62 ps after the
# mean. Global routing's estimate had that wire at 29.8 fF and 123 ps of
# slew, against 20.6 fF and 88 ps extracted, and read the path 22.5 ps
# better than the routed top (27.2 against 4.7 ps, with the mean taken
# without parasitics in both), so its repair, to a 10 ps margin, left it.
# The flow's repair holds the scan inputs 25 ps before the mean, which
# leaves such a path about 12 ps at the routed top. Sign-off's shift mode
# keeps the budget of 0 (physalis_top.scan.sdc).
set_input_delay {*}$scan_mean -min -25 $scan_inputs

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

# -----------------------------------------------------------------------------
# Scan flops' data inputs
# -----------------------------------------------------------------------------

# scan_clk clocks shift alone (the specification's clocks), and in shift
# every scan flop takes SI, so its D input has no scan_clk relation. Mode
# shift at sign-off and the flat timing script leave these inputs untimed
# as well. Timed here, they cost run 28 about 1,100 hold buffers on capture
# paths, most from the ring tree into the core tree, which no mode has.
# The scan shift simulation shifts every chain through SI with D free.
# This exception comes last, since it changes no clock arrival: with it in
# place, the mean clock arrivals that the constraints above measure took
# minutes each. On run 31's routed top and its extraction, the constraints
# read in 87 s with the exception last, and had not been read after 9.9
# minutes with it ahead of the scan controls (the ECO stage's read of run
# 31 took about 25 minutes).
#
# The D pins that a functional input reaches keep their scan_clk relation,
# so that the shift relation of those inputs above keeps its hold repair.
# With every D pin excepted, run 35's sign-off read hold at -4.2 ps in mode
# shift at FF on 44 such pins (ring_cmd_wdata[0] into
# u_ring_master.launch_data[0], on the ring tree 43 ps after the mean
# scan_clk arrival), which the flow had not seen.
set port_reached [dict create]
foreach pin [get_fanout -from [concat $engine_in $ring_in] -endpoints_only -flat] {
  dict set port_reached [get_full_name $pin] 1
}
set scan_data {}
foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
  set pin [$cell find_pin D]
  if { $pin eq "NULL" || [dict exists $port_reached [get_full_name $pin]] } { continue }
  lappend scan_data $pin
}
if { [llength $scan_data] > 0 } {
  set_false_path -from [get_clocks scan_clk] -to $scan_data
}
