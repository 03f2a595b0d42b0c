# ==============================================================================
# config.mk
# ORFS settings of the release 1.3 counter ECO
# ==============================================================================

# The top's own settings, with the RTL that eco/rtl.patch changes. Only
# synthesis runs from here: the ECO itself starts from the top's routed
# database (eco/counters.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))../physalis_top/config.mk

export DESIGN_NICKNAME = physalis_top_eco

ECO_RTL = $(PROJECT_ROOT)/build/eco/src/rtl

export VERILOG_FILES = $(ECO_RTL)/physalis_pkg.sv \
                       $(sort $(wildcard $(ECO_RTL)/common/*.sv)) \
                       $(sort $(wildcard $(ECO_RTL)/phy/*.sv)) \
                       $(sort $(wildcard $(ECO_RTL)/top/*.sv))
