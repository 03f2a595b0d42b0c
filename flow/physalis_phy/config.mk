# ==============================================================================
# config.mk
# ORFS settings of the physalis_phy partition
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = physalis_phy
export DESIGN_NICKNAME = physalis_phy

include $(PROJECT_ROOT)/flow/platform.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/physalis_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/phy/*.sv))

# The flow SDC leaves scan_mode and scan_en free. FLOW_SDC_SOURCES lists the
# files that it sources, so that a change there counts as a change of the SDC.
export SDC_FILE         = $(PROJECT_ROOT)/flow/scripts/flow.sdc
export FLOW_SDC         = $(PROJECT_ROOT)/constraints/physalis_phy.sdc
export FLOW_SDC_SOURCES = $(sort $(wildcard $(PROJECT_ROOT)/constraints/physalis_phy.*.sdc))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the routed partition of run 19: its cells and taps took
# 3,375 um2, which at 58% asks for a core of 5,819 um2, inside an outline of
# 64.80 x 95.04 um, 1.47 times taller than wide. The width is a multiple of
# 0.432 um, the pitch at which M3 and M5 tracks repeat, and the height of
# 2.16 um, the pitch of rows and M4 tracks together. The core is 1,196
# sites by 344 rows (64.584 x 92.88 um, 5,999 um2) and sits 2 sites and 4
# rows inside the outline. Its side edges lie a multiple of 0.432 um from
# the outline's, so the tracks keep their phase.
export DIE_AREA  = 0 0 64.800 95.040
export CORE_AREA = 0.108 1.080 64.692 93.960

export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/physalis_phy/pins.tcl
export PDN_TCL       = $(PROJECT_ROOT)/flow/physalis_phy/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.10

# Slew is repaired to 70% of Liberty's limit, as at the top. In run 21 the
# flow's estimate passed the receive staging FIFO's read pointer nets (126
# loads a buffer), which sign-off read at up to 0.40 ns against 0.32.
export SLEW_MARGIN = 30

export MAX_ROUTING_LAYER = M5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT clock buffers. With LVT ones the core_clk tree of run 19 reached its
# latest flop 272 ps after the pin, against the 250 ps of the partition's
# share; the tree is a few hundred cells of the partition's 32% SLVT budget.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
