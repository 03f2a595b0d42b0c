# ==============================================================================
# config.mk
# ORFS settings of the physalis_top level
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = physalis_top
export DESIGN_NICKNAME = physalis_top

include $(PROJECT_ROOT)/flow/platform.mk

# Hold is repaired to 10 ps at the top, after the tree and at global routing.
# A scan hop between two flops of one leaf holds about 16 ps at FF (29.6 ps
# from clock to QN, less 5.8 ps of hold time and 8 ps of uncertainty), so a
# margin above that buffers nearly every hop: on one placed tree the repair
# took 2,274 buffers at 12 ps and 2,674 at 15 ps, against 2,400 for the tree
# and global routing together. The routed top reads hold at FF up to 14 ps
# below the global routing estimate, and the ECO stage takes up what falls
# under zero by slower threshold voltages before it buffers.
export HOLD_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The partition comes from its own build, placed views at first
PARTITION_VIEWS = $(PROJECT_ROOT)/build/physalis_phy/views
SRAM_VIEWS      = $(PLATFORM_DIR)

export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/fakeram_256x64.lef \
                              $(PARTITION_VIEWS)/physalis_phy.lef
export ADDITIONAL_LIBS      = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib \
                              $(PARTITION_VIEWS)/physalis_phy_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib \
                              $(PARTITION_VIEWS)/physalis_phy_fast.lib
export ADDITIONAL_TYPICAL_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib \
                                 $(PARTITION_VIEWS)/physalis_phy_typical.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The partition's RTL is read for its ports only
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/physalis_pkg.sv \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/phy/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = physalis_phy

export SDC_FILE         = $(PROJECT_ROOT)/flow/scripts/flow.sdc
export FLOW_SDC         = $(PROJECT_ROOT)/constraints/physalis_top.sdc
export FLOW_SDC_SOURCES = $(sort $(wildcard $(PROJECT_ROOT)/constraints/physalis_top.*.sdc))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Four partitions of 64.80 x 95.04 um in a row, 6.05 um apart, whose lower
# edge stands 4.32 um above the die's. Below them the core starts 1.08 um
# above the die edge, which leaves a band of four rows between the lane pins
# and the partitions for the lane port buffers. Each lane's SRAM pair
# (61.44 um) fits above its partition. Width: 4.32 + 4 x 64.80 + 3 x 6.048
# + 4.32. Height: 4.32 + 95.04 partition + 6.48 + 42 SRAM + 2 halo + 16.48
# north band + 4.32. The die is 285.98 x 170.64 um (48,800 um2).
export DIE_AREA  = 0 0 285.984 170.640
export CORE_AREA = 4.320 1.080 281.664 166.320

# Macros and pins are placed together, since each lane's pins follow its
# partition's pins.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/physalis_top/floorplan.tcl
export PDN_TCL       = $(PROJECT_ROOT)/flow/physalis_top/pdn.tcl

# Rows within 4.5 um of a macro are cut, which clears the channels between
# partitions, between neighbouring lanes' SRAMs and beside the row's ends.
# Shorter rows there would get no tap.
export MACRO_ROWS_HALO_X = 4.5
export MACRO_ROWS_HALO_Y = 2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20

# Scan chains as at every level, then a buffer at each of the top's own
# ports that meets logic (port_buffers.tcl)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/physalis_top/place_post.tcl

# Lane pins join their partition's pins by a straight 4 um run, with the
# partition's own port buffers behind them. ORFS's port buffers would add a
# stage, placed away from the pin, between the partition's launch flop and
# the lane pin, so the flow's are off and port_buffers.tcl serves the rest.
export DONT_BUFFER_PORTS = 1

# Slew is repaired to 70% of Liberty's limit. In run 18 the flow's estimate
# passed ring nets that sign-off read at up to 0.469 ns against 0.32.
export SLEW_MARGIN = 30

# Setup repair after the tree and at global routing aims 15 ps above zero.
# Repaired to zero, run 28 read +0.0 ps at global routing and -20.1 ps on
# the routed top, which the ECO stage's swaps then had to buy back.
export SETUP_SLACK_MARGIN = 15

export MAX_ROUTING_LAYER = M7

# Global routing keeps further off M2 and M3 in the top's dense rows, and
# its hold repair may spend setup down to zero
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/physalis_top/grt_pre.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Leaf clusters of at most 12 sinks within 25 um. With the builder's 20
# sinks and 50 um, run 28 had leaves of 33 fF with 65 to 94 ps of delay
# and slew at SS, which set the top's skew, its slowest clock pin and many
# of its hold paths.
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 25

# The top balances its clock gates' branches and the partitions' clock pins
# to its own flops, and restitches its scan chains by leaf net, before the
# shared steps and their hold repair
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/physalis_top/cts_post.tcl

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The partition's own layout joins the top's at the merge
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/physalis_phy/results/asap7/physalis_phy/base/6_final.gds

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/physalis_top/layer_rc.tcl
