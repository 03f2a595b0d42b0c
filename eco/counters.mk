# ==============================================================================
# counters.mk
# Release 1.3 counter ECO on the routed top
# ==============================================================================

# Included into the main Makefile. The default goal of the including file is
# kept.
COUNTERS_GOAL := $(.DEFAULT_GOAL)

.PHONY: eco-sources eco-synth eco-counters

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The checkout's RTL, bench and design description, copied and patched. The
# copy's design description names the copied files.
ECO_SRC = build/eco/src

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in eco/rtl.patch eco/bench.patch; do \
	  test ! -f $$patch || patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' $(ECO_SRC)/design.json

# Unit test of the patched top registers (eco/top_registers_tb.sv), in
# Verilator as the bench runs: Icarus 13's vvp stops with a segmentation
# fault on it. ECO_UNIT_RTL takes another copy of the module, to see the
# test fail on one.
ECO_UNIT_RTL ?= $(ECO_SRC)/rtl/top/physalis_top_registers.sv
ECO_UNIT_DIR ?= build/eco/unit

.PHONY: eco-unit
eco-unit:
	@test -f $(ECO_UNIT_RTL) || { echo "eco-unit: no $(ECO_UNIT_RTL), run make eco-sources"; exit 1; }
	@rm -rf $(ECO_UNIT_DIR) && mkdir -p $(ECO_UNIT_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module top_registers_tb \
	  -Mdir $(ECO_UNIT_DIR)/obj $(ECO_UNIT_RTL) eco/top_registers_tb.sv > $(ECO_UNIT_DIR)/compile.log 2>&1 || \
	  { tail -20 $(ECO_UNIT_DIR)/compile.log; echo "eco-unit: does not compile"; exit 1; }
	@timeout 600 $(ECO_UNIT_DIR)/obj/Vtop_registers_tb > $(ECO_UNIT_DIR)/sim.log 2>&1; status=$$?; \
	  grep -m 5 "UNIT FAIL" $(ECO_UNIT_DIR)/sim.log; grep "^UNIT" $(ECO_UNIT_DIR)/sim.log | grep -v FAIL; \
	  test $$status -eq 0 && ! grep -q "UNIT FAIL" $(ECO_UNIT_DIR)/sim.log && grep -q "^UNIT PASS" $(ECO_UNIT_DIR)/sim.log

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

eco-synth: eco-sources
	$(STAGE) physalis_top_eco synth

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The start is the top's final routed database, after its timing ECO stage,
# with the flow's extraction of it. The variant starts empty, so that no
# result of an earlier round survives a failed one.
ECO_WORK      = $(CURDIR)/build/physalis_top_eco
ECO_RESULTS   = $(ECO_WORK)/results/asap7/physalis_top_eco/counters
ECO_SYNTH     = $(ECO_WORK)/results/asap7/physalis_top_eco/base/1_2_yosys.v
ECO_START_DIR = $(CURDIR)/build/physalis_top/results/asap7/physalis_top/base
ECO_LEFS      = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                build/physalis_phy/views/physalis_phy.lef

# Registers whose next state the patch changes: every count byte, and the
# read data bits that take the high byte or the new revision
ECO_CHANGED   = 'u_top_registers\.counter(_high)?\[\d+\]' \
                'u_top_registers\.ring_out_data\[(0|1|8|9|1[0-5])\]'

ECO_COUNTERS_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/physalis_top_eco/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=counters NUM_CORES=$(NUM_CORES)

eco-counters: eco-synth
	$(PYTHON_EXE) eco/cone_patch.py --netlist $(ECO_SYNTH) --top physalis_top \
	  --lef $(ECO_LEFS) $(foreach pattern,$(ECO_CHANGED),--changed $(pattern)) \
	  --output $(ECO_WORK)/cones.txt
	rm -rf $(foreach kind,results logs reports objects,$(ECO_WORK)/$(kind)/asap7/physalis_top_eco/counters)
	cd $(ECO_WORK) && $(ECO_COUNTERS_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/eco/counters.tcl RUN_LOG_NAME_STEM=counters \
	  ECO_START=$(ECO_START_DIR)/6_final.odb ECO_START_SPEF=$(ECO_START_DIR)/6_final.spef \
	  ECO_PATCH=$(ECO_WORK)/cones.txt ECO_ROUTE=$(ECO_ROUTE) ECO_STOP=$(ECO_STOP)
	@if [ -n "$(ECO_STOP)" ]; then echo "eco-counters: stopped at $(ECO_STOP), no result"; exit 1; fi
	test -s $(ECO_RESULTS)/6_1_fill.odb && test -s $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cd $(ECO_WORK) && $(ECO_COUNTERS_ORFS) do-6_report
	cd $(ECO_WORK) && $(ECO_COUNTERS_ORFS) do-gds
	test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds

# The ECO's cells in the routed top, over the north band and the SRAMs
.PHONY: eco-image
eco-image:
	$(PYTHON_EXE) eco/eco_image.py $(ECO_RESULTS)/6_final.def \
	  $(ECO_WORK)/reports/asap7/physalis_top_eco/counters/eco_counters_cells.txt \
	  $(ECO_WORK)/physalis_top_eco_cells.png

# The sign-off [frozen] table from the ECO's cell list. ECO_RUN names the run
# in the generated file's header.
ECO_RUN ?=

# The nets that lose their wires besides the changed ones: changed (none),
# signals (every net but the clock nets) or all (eco/counters.tcl)
ECO_ROUTE ?= signals
# before_route ends the ECO with its database before detailed routing, to
# judge the placement and the repair; empty runs it whole
ECO_STOP ?=

.PHONY: eco-frozen-table
eco-frozen-table:
	@test -n "$(ECO_RUN)" || { echo "eco-frozen-table: set ECO_RUN"; exit 1; }
	$(PYTHON_EXE) eco/frozen_table.py \
	  --cells $(ECO_WORK)/reports/asap7/physalis_top_eco/counters/eco_counters_cells.txt \
	  --source "run $(ECO_RUN)" --output signoff/physalis_top_eco.frozen.toml

# ------------------------------------------------------------------------------
# Measurements of the changed top
# ------------------------------------------------------------------------------

# The project's own scripts on the ECO's sign-off netlists and parasitics,
# with the partition of release 1.2, into build/measure_eco
ECO_MEASURE = MEASURE_DIR=build/measure_eco \
  TOP_RESULTS=build/physalis_top_eco/results/asap7/physalis_top_eco/counters \
  TOP_SIGNOFF_DIR=build/signoff/physalis_top_eco

.PHONY: eco-measure eco-paths eco-paths-one eco-leaf-slew eco-leaf-slew-one eco-scan-shift
eco-measure:
	$(MAKE) --no-print-directory -k measure $(ECO_MEASURE)

# Every changed register's D pin, setup at SS and hold at both corners, in
# mode func. The read data register is listed whole (32 bits, of which the
# patch changes 10).
NEW_PATHS_REGISTERS = u_top_registers.counter* u_top_registers.ring_out_data*
NEW_PATHS = physalis_top.func.SS.max=10 physalis_top.func.SS.min=6.3 physalis_top.func.FF.min=6.3

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift LEVEL=physalis_top SCAN_STAGE=final \
	  SCAN_TOP_DATABASE=$(ECO_RESULTS)/6_final.odb CHECKS_DIR=build/checks_eco

eco-paths:
	@status=0; for entry in $(NEW_PATHS); do \
	  stem=$${entry%.*}; rest=$${entry##*.}; side=$${rest%=*}; limit=$${rest#*=}; \
	  $(MAKE) --no-print-directory eco-paths-one $(ECO_MEASURE) NEW_PATHS_STEM=$$stem \
	    NEW_PATHS_SIDE=$$side NEW_PATHS_LIMIT_PS=$$limit || status=1; \
	done; exit $$status

# Slew at TT on the new leaves: the new flops' clock pins and the inputs of
# their leaf buffers
eco-leaf-slew:
	@$(MAKE) --no-print-directory eco-leaf-slew-one $(ECO_MEASURE)

eco-leaf-slew-one:
	@$(call run_session,eco/leaf_slew.tcl,physalis_top.func.TT,$(MEASURE_DIR)/leaf_slew.txt, \
	  LEAF_SLEW_LIMIT_PS=55 LEAF_SLEW_SINKS="u_top_registers.counter_high*/CLK" \
	  LEAF_SLEW_BUFFERS="eco_counters_clock_leaf_*/A")

eco-paths-one:
	@$(call run_session,eco/new_paths.tcl,$(NEW_PATHS_STEM),$(MEASURE_DIR)/new_paths/$(NEW_PATHS_STEM).$(NEW_PATHS_SIDE).txt, \
	  NEW_PATHS_SIDE=$(NEW_PATHS_SIDE) NEW_PATHS_LIMIT_PS=$(NEW_PATHS_LIMIT_PS) \
	  NEW_PATHS_REGISTERS="$(NEW_PATHS_REGISTERS)")

.DEFAULT_GOAL := $(COUNTERS_GOAL)
