# ==============================================================================
# eco.mk
# Timing ECO on a routed level
# ==============================================================================

# Included into the main Makefile or run alone with make -f scripts/eco.mk.
# The default goal of the including file is kept.
ECO_GOAL := $(.DEFAULT_GOAL)

LEVEL     ?= physalis_phy
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

.PHONY: eco eco-flow

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The level's ORFS folder, the variant that the ECO starts from and the one
# that it writes. The source variant is only read.
WORK_HOME   ?= $(CURDIR)/build/$(LEVEL)
ECO_SOURCE  ?= base
ECO_VARIANT ?= eco

# Sign-off's parasitics folder, holding SS.spef and FF.spef. Left empty, the
# ECO extracts the source database itself.
ECO_SPEF_DIR ?=

# Hold margin in ps, and the hold slack under which the ECO runs at all
ECO_HOLD_MARGIN ?= 10
ECO_TRIGGER     ?= $(ECO_HOLD_MARGIN)

# Slew at the slow corner in ps over which a clock pin's driver becomes SLVT,
# or 0 for none
ECO_CLOCK_SLEW ?= 0

ECO_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
           WORK_HOME=$(abspath $(WORK_HOME)) FLOW_VARIANT=$(ECO_VARIANT) \
           NUM_CORES=$(NUM_CORES)

ECO_FOLDERS = $(foreach kind,results logs reports objects, \
                $(abspath $(WORK_HOME))/$(kind)/asap7/$(LEVEL)/$(ECO_VARIANT))
ECO_RESULTS = $(abspath $(WORK_HOME))/results/asap7/$(LEVEL)/$(ECO_VARIANT)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The variant starts empty, so that no result of an earlier round survives a
# failed one. The report and the GDS run one after the other, since the GDS
# streams the report's DEF.
eco:
	@test -n "$(strip $(ECO_VARIANT))" && test "$(ECO_VARIANT)" != "$(ECO_SOURCE)" || \
	  { echo "eco: ECO_VARIANT must be set and differ from ECO_SOURCE"; exit 1; }
	rm -rf $(ECO_FOLDERS)
	cd $(WORK_HOME) && $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	  ECO_SOURCE=$(ECO_SOURCE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_TRIGGER=$(ECO_TRIGGER) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	  ECO_SPEF_DIR=$(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR)))
	@if test -f $(ECO_RESULTS)/eco_not_needed; then \
	  echo "eco: not needed"; cat $(ECO_RESULTS)/eco_not_needed; \
	else \
	  test -s $(ECO_RESULTS)/6_1_fill.odb && test -s $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  (cd $(WORK_HOME) && $(ECO_ORFS) do-6_report) && \
	  (cd $(WORK_HOME) && $(ECO_ORFS) do-gds) && \
	  test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds; \
	fi

# ------------------------------------------------------------------------------
# ECO as a stage of the flow
# ------------------------------------------------------------------------------

# make's flow runs the ECO after the final stage, from the flow's own
# extraction. Where it changed the level, its results take the place of the
# source variant's final views, which sign-off and the partition's timing
# views read; the routed results before the ECO are kept beside them.
ECO_SOURCE_RESULTS = $(abspath $(WORK_HOME))/results/asap7/$(LEVEL)/$(ECO_SOURCE)
ECO_FINAL_FILES    = 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 6_final.sdc

eco-flow: eco
	@if test -f $(ECO_RESULTS)/eco_not_needed; then \
	  echo "eco: the routed $(LEVEL) stands"; exit 0; fi; \
	mkdir -p $(ECO_SOURCE_RESULTS)/before_eco; \
	for file in $(ECO_FINAL_FILES); do \
	  test -s $(ECO_RESULTS)/$$file || { echo "eco: no $$file"; exit 1; }; \
	  cp $(ECO_SOURCE_RESULTS)/$$file $(ECO_SOURCE_RESULTS)/before_eco/$$file || exit 1; \
	  cp $(ECO_RESULTS)/$$file $(ECO_SOURCE_RESULTS)/$$file || exit 1; \
	done; \
	echo "eco: the routed $(LEVEL) now holds the ECO"

.DEFAULT_GOAL := $(or $(ECO_GOAL),eco)
