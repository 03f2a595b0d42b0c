# ==============================================================================
# measure.mk
# Flat timing, clock, lane, area, IR and port measurements
# ==============================================================================

# Included into the main Makefile or run alone with make -f scripts/measure.mk.
# The default goal of the including file is kept. Sessions are independent,
# so make -j2 -k runs them side by side and reports every miss.
MEASURE_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME       ?= /opt/orfs/flow
PYTHON_EXE      ?= python3
MEASURE_DIR     ?= build/measure
MEASURE_TIMEOUT ?= 3600

.PHONY: measure measure-timing measure-clocks measure-lanes measure-area measure-ir measure-ports \
        measure-power measure-limits

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The routed results of each level: the netlists that sign-off writes from
# the final databases and its parasitics for each corner, so that the flat
# figures rest on the same extraction as sign-off's. The databases are the
# flow's. MEASURE_STAGE names another stage of the same ORFS run for the
# databases, and each path can be set on its own.
MEASURE_STAGE ?= 6_final
PHY_RESULTS   ?= build/physalis_phy/results/asap7/physalis_phy/base
TOP_RESULTS   ?= build/physalis_top/results/asap7/physalis_top/base
PHY_SIGNOFF_DIR ?= build/signoff/physalis_phy
TOP_SIGNOFF_DIR ?= build/signoff/physalis_top
PHY_NETLIST   ?= $(PHY_SIGNOFF_DIR)/layout/final.v
TOP_NETLIST   ?= $(TOP_SIGNOFF_DIR)/layout/final.v
PHY_ODB       ?= $(PHY_RESULTS)/$(MEASURE_STAGE).odb
TOP_ODB       ?= $(TOP_RESULTS)/$(MEASURE_STAGE).odb

# One SPEF for each corner
PHY_SPEF_SS   ?= $(PHY_SIGNOFF_DIR)/parasitics/SS.spef
PHY_SPEF_FF   ?= $(PHY_SIGNOFF_DIR)/parasitics/FF.spef
TOP_SPEF_SS   ?= $(TOP_SIGNOFF_DIR)/parasitics/SS.spef
TOP_SPEF_FF   ?= $(TOP_SIGNOFF_DIR)/parasitics/FF.spef

PHY_SIGNOFF   ?= $(PHY_SIGNOFF_DIR)/report.json
TOP_SIGNOFF   ?= $(TOP_SIGNOFF_DIR)/report.json

PARTITIONS    ?= u_phy0 u_phy1 u_phy2 u_phy3
LANES         ?= 0 1 2 3

# Times without parasitics when a SPEF is missing. Only for a dry run on a
# netlist from before routing, never for a result.
MEASURE_DRY_RUN ?= 0

# Level timed by measure-timing and measure-lanes: the flat top, or the
# partition alone for a dry run before the top exists
MEASURE_LEVEL ?= physalis_top

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# From the Physalis-LL Specification, by section. A limit set on the command
# line may only tighten these, or every target fails.
#   1     sign-off corners, no negative slack
#   8.2   clock trees, flat from the block pin, and the partition's split,
#         which is the figure that the partition closes to
#   8.3   lane windows
#   9     floorplan: 58% utilization, height 1.5 times the width, channels
#   10    static IR drop, 2% per rail over both levels
#   12    SLVT share at each level
UPPER_LIMITS = \
  CORE_CLK_INSERTION_PS=600 \
  CORE_CLK_SKEW_PS=100 \
  LANE_CLK_INSERTION_PS=350 \
  LANE_CLK_SKEW_PS=80 \
  PHY_CORE_CLK_INSERTION_PS=250 \
  PHY_CORE_CLK_SKEW_PS=40 \
  PHY_RX_CLK_INSERTION_PS=290 \
  PHY_LANE_CLK_SKEW_PS=70 \
  LANE_RX_SPREAD_PS=60 \
  LANE_TX_WINDOW_PS=60 \
  UTILIZATION_MAX_PCT=58 \
  ASPECT_MAX=1.55 \
  CHANNEL_MAX_UM=10 \
  SLVT_MAX_PCT=32 \
  IR_TOTAL_PCT=2
LOWER_LIMITS = \
  SLACK_MIN_PS=0 \
  ASPECT_MIN=1.45

# Each NAME=VALUE above is the default of variable NAME
limit_name  = $(firstword $(subst =, ,$(1)))
limit_value = $(lastword $(subst =, ,$(1)))
$(foreach item,$(UPPER_LIMITS) $(LOWER_LIMITS),$(eval $(call limit_name,$(item)) ?= $(call limit_value,$(item))))

# Fails when a limit is set looser than the specification's
measure-limits:
	@for entry in $(foreach item,$(UPPER_LIMITS),$(item)=$($(call limit_name,$(item)))=upper) \
	              $(foreach item,$(LOWER_LIMITS),$(item)=$($(call limit_name,$(item)))=lower); do \
	  set -- $$(echo $$entry | tr = ' '); \
	  awk -v limit=$$2 -v value=$$3 -v side=$$4 \
	    'BEGIN { exit !(side == "upper" ? value + 0 <= limit + 0 : value + 0 >= limit + 0) }' || \
	    { echo "measure: $$1 = $$3 is looser than the specification's $$2"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# The flow's Liberty for a corner (SS or FF), every threshold, and the SRAM
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
measure_liberty = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_NLDM)/fakeram_256x64.lib

# The top links each partition copy as the partition's netlist, with its
# SPEF under the copy's path. The partition alone takes its own constraints.
netlists.physalis_top  = $(PHY_NETLIST) $(TOP_NETLIST)
modules.physalis_top   = $(PARTITIONS)
lanes.physalis_top     = $(LANES)
spef.physalis_top      = $(TOP_SPEF_$(1)) $(foreach copy,$(PARTITIONS),$(copy)=$(PHY_SPEF_$(1)))
sdc.physalis_top.func  = constraints/physalis_top.func.sdc scripts/flat_timing/partition_crossings.sdc
sdc.physalis_top.shift = constraints/physalis_top.shift.sdc

netlists.physalis_phy  = $(PHY_NETLIST)
modules.physalis_phy   =
lanes.physalis_phy     = {}
spef.physalis_phy      = $(PHY_SPEF_$(1))
sdc.physalis_phy.func  = constraints/physalis_phy.func.sdc
sdc.physalis_phy.shift = constraints/physalis_phy.shift.sdc

# A report's name is LEVEL.MODE.CORNER.txt
report_level  = $(word 1,$(subst ., ,$(1)))
report_mode   = $(word 2,$(subst ., ,$(1)))
report_corner = $(word 3,$(subst ., ,$(1)))

# $(1) report stem, $(2) report file
session_environment = \
  MEASURE_TOP=$(call report_level,$(1)) \
  MEASURE_MODE=$(call report_mode,$(1)) \
  MEASURE_CORNER=$(call report_corner,$(1)) \
  MEASURE_LIBERTY="$(strip $(call measure_liberty,$(call report_corner,$(1))))" \
  MEASURE_NETLISTS="$(netlists.$(call report_level,$(1)))" \
  MEASURE_MODULES="$(modules.$(call report_level,$(1)))" \
  MEASURE_LANES="$(lanes.$(call report_level,$(1)))" \
  MEASURE_SPEF="$(strip $(call spef.$(call report_level,$(1)),$(call report_corner,$(1))))" \
  MEASURE_SDC="$(sdc.$(call report_level,$(1)).$(call report_mode,$(1)))" \
  MEASURE_DRY_RUN=$(MEASURE_DRY_RUN) \
  MEASURE_REPORT=$(2)

# $(1) script, $(2) report stem, $(3) report file, $(4) more settings
run_session = \
  mkdir -p $(dir $(3)) && rm -f $(3) $(3).log && \
  $(call session_environment,$(2),$(3)) $(4) \
  timeout $(MEASURE_TIMEOUT) sta -no_init -no_splash -exit $(1) > $(3).log 2>&1; \
  status=$$?; test -f $(3) && cat $(3) || tail -20 $(3).log; \
  test $$status -eq 0 && test -f $(3)

# ------------------------------------------------------------------------------
# Flat timing, both modes at SS and FF
# ------------------------------------------------------------------------------

TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF, \
                   $(MEASURE_DIR)/flat_timing/$(MEASURE_LEVEL).$(mode).$(corner).txt))

measure-timing: $(TIMING_REPORTS)

$(MEASURE_DIR)/flat_timing/%.txt: measure-limits
	@$(call run_session,scripts/flat_timing/flat_timing.tcl,$*,$@, \
	  SLACK_MIN_PS=$(SLACK_MIN_PS))

# ------------------------------------------------------------------------------
# Clock trees, flat from the block pins and the partition alone
# ------------------------------------------------------------------------------

CLOCK_REPORTS = $(foreach level,physalis_top physalis_phy,$(foreach corner,SS FF, \
                  $(MEASURE_DIR)/clock_report/$(level).func.$(corner).txt))

clock_limits.physalis_top = \
  CORE_CLK_LIMITS_PS="$(CORE_CLK_INSERTION_PS) $(CORE_CLK_SKEW_PS)" \
  RX_CLK_LIMITS_PS="$(LANE_CLK_INSERTION_PS) $(LANE_CLK_SKEW_PS)" \
  TX_CLK_LIMITS_PS="$(LANE_CLK_INSERTION_PS) $(LANE_CLK_SKEW_PS)"
clock_limits.physalis_phy = \
  CORE_CLK_LIMITS_PS="$(PHY_CORE_CLK_INSERTION_PS) $(PHY_CORE_CLK_SKEW_PS)" \
  RX_CLK_LIMITS_PS="$(PHY_RX_CLK_INSERTION_PS) $(PHY_LANE_CLK_SKEW_PS)" \
  TX_CLK_LIMITS_PS="$(LANE_CLK_INSERTION_PS) $(PHY_LANE_CLK_SKEW_PS)"

measure-clocks: $(CLOCK_REPORTS)

$(MEASURE_DIR)/clock_report/%.txt: measure-limits
	@$(call run_session,scripts/clock_report/clock_report.tcl,$*,$@, \
	  $(clock_limits.$(call report_level,$*)) CLOCK_GATE_CELLS="ICG*" SRAM_CELL=fakeram_256x64)

# ------------------------------------------------------------------------------
# Lane windows, flat at SS and FF
# ------------------------------------------------------------------------------

LANE_REPORTS = $(foreach corner,SS FF,$(MEASURE_DIR)/lane_report/$(MEASURE_LEVEL).func.$(corner).txt)

measure-lanes: $(LANE_REPORTS)

$(MEASURE_DIR)/lane_report/%.txt: measure-limits
	@$(call run_session,scripts/lane_report/lane_report.tcl,$*,$@, \
	  LANE_RX_SPREAD_PS=$(LANE_RX_SPREAD_PS) LANE_TX_WINDOW_PS=$(LANE_TX_WINDOW_PS))

# ------------------------------------------------------------------------------
# Area, channels and SLVT share of each level
# ------------------------------------------------------------------------------

AREA_REPORTS = $(MEASURE_DIR)/area_report/physalis_phy.txt $(MEASURE_DIR)/area_report/physalis_top.txt

area_odb.physalis_phy    = $(PHY_ODB)
area_checks.physalis_phy = slvt utilization aspect
area_odb.physalis_top    = $(TOP_ODB)
area_checks.physalis_top = slvt channels

measure-area: $(AREA_REPORTS)

$(MEASURE_DIR)/area_report/%.txt: measure-limits
	@mkdir -p $(dir $@) && rm -f $@ $@.log && \
	AREA_ODB=$(area_odb.$*) AREA_CHECKS="$(area_checks.$*)" MEASURE_REPORT=$@ \
	SLVT_MAX_PCT=$(SLVT_MAX_PCT) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	ASPECT_RANGE="$(ASPECT_MIN) $(ASPECT_MAX)" CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	PARTITION_MASTER=physalis_phy MEASURE_MODULES="$(PARTITIONS)" \
	timeout $(MEASURE_TIMEOUT) openroad -threads 1 -no_init -no_splash -exit \
	  scripts/area_report/area_report.tcl > $@.log 2>&1; \
	status=$$?; test -f $@ && cat $@ || tail -20 $@.log; \
	test $$status -eq 0 && test -f $@

# ------------------------------------------------------------------------------
# Static IR drop of both levels together
# ------------------------------------------------------------------------------

measure-ir: measure-limits
	@$(PYTHON_EXE) scripts/area_report/ir_sum.py --limit $(IR_TOTAL_PCT) \
	  --report physalis_phy=$(PHY_SIGNOFF) --report physalis_top=$(TOP_SIGNOFF) \
	  --output $(MEASURE_DIR)/ir_sum.txt

# ------------------------------------------------------------------------------
# Port buffers behind the top ports wired to partitions
# ------------------------------------------------------------------------------

# The partition's Liberty view hides its port buffers from the top's sign-off,
# so both levels' netlists are read here and the buffer is found in the
# partition.
measure-ports:
	@$(PYTHON_EXE) scripts/port_buffers/port_buffers.py \
	  --top $(TOP_NETLIST) --top-module physalis_top \
	  --partition $(PHY_NETLIST) --partition-module physalis_phy \
	  --clock-inputs 'rx_clk*' --output $(MEASURE_DIR)/port_buffers.txt

# ------------------------------------------------------------------------------
# Power split
# ------------------------------------------------------------------------------

# Sign-off's power of each level from its per-instance table, split into
# SRAMs, partitions, the clock tree and the level's other cells, with the
# leakage of each (scripts/clock_report/power_split.tcl)
measure-power:
	@mkdir -p $(MEASURE_DIR)
	@status=0; for entry in physalis_phy=$(PHY_SIGNOFF_DIR) physalis_top=$(TOP_SIGNOFF_DIR); do \
	  level=$${entry%%=*}; folder=$${entry#*=}; \
	  POWER_ODB=$$folder/layout/final.odb \
	  POWER_TABLE=$$folder/power/instances.tsv \
	  MEASURE_REPORT=$(MEASURE_DIR)/power_$$level.txt \
	  openroad -no_init -exit scripts/clock_report/power_split.tcl \
	    > $(MEASURE_DIR)/power_$$level.log 2>&1 || status=1; \
	  tail -n 7 $(MEASURE_DIR)/power_$$level.log; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Everything
# ------------------------------------------------------------------------------

measure: measure-timing measure-clocks measure-lanes measure-area measure-ir measure-ports measure-power

.DEFAULT_GOAL := $(MEASURE_GOAL)
