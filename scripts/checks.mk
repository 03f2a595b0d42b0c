# ==============================================================================
# checks.mk
# Reset and scan shift simulations
# ==============================================================================

# Included into the main Makefile or run alone with make -f scripts/checks.mk.
# The default goal of the including file is kept.
CHECKS_GOAL := $(.DEFAULT_GOAL)

LEVEL         ?= physalis_phy
FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= python3
CHECKS_DIR    ?= build/checks
CHECK_TIMEOUT ?= 3600

.PHONY: reset-sim scan-shift

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

# RESET_RTL points at another copy of rtl/ to check it instead
RESET_RTL     ?= rtl
RESET_DIR      = $(CHECKS_DIR)/reset_sim/$(LEVEL)
RESET_SOURCES  = $(RESET_RTL)/physalis_pkg.sv \
                 $(sort $(wildcard $(RESET_RTL)/common/*.sv)) \
                 $(sort $(wildcard $(RESET_RTL)/phy/*.sv)) \
                 $(sort $(wildcard $(RESET_RTL)/top/*.sv)) \
                 tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv \
                 scripts/reset_sim/BUFx2_ASAP7_75t_R.sv \
                 scripts/reset_sim/$(LEVEL)_reset_tb.sv

reset-sim:
	@mkdir -p $(RESET_DIR)
	@test -f scripts/reset_sim/$(LEVEL)_reset_tb.sv || \
	  { echo "reset-sim: no testbench for $(LEVEL)"; exit 1; }
	@iverilog -g2012 -gsupported-assertions -s $(LEVEL)_reset_tb \
	  -o $(RESET_DIR)/sim.vvp $(RESET_SOURCES) > $(RESET_DIR)/compile.log 2>&1 || \
	  { cat $(RESET_DIR)/compile.log; echo "reset-sim: $(LEVEL) does not compile"; exit 1; }
	@timeout $(CHECK_TIMEOUT) vvp -n $(RESET_DIR)/sim.vvp > $(RESET_DIR)/sim.log 2>&1; \
	  status=$$?; cat $(RESET_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q "^RESET X CHECK PASS" $(RESET_DIR)/sim.log

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The netlist is written from the level's database. SCAN_STAGE selects it
# (placed, later routed), and SCAN_NETLIST takes a netlist file instead.
# The top reads the partition's netlist from the same stage.
# SCAN_TOP_DATABASE takes another database of the top (an ECO's).
SCAN_STAGE    ?= placed
SCAN_TOP_DATABASE ?=
SCAN_DIR       = $(CHECKS_DIR)/scan_shift/$(LEVEL)
SCAN_NETLIST  ?=
SCAN_LIBERTY   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

ifeq ($(LEVEL),physalis_top)
SCAN_LEVELS    = physalis_top physalis_phy
SCAN_MACROS    = tb/models/fakeram_256x64.sv
else
SCAN_LEVELS    = $(LEVEL)
SCAN_MACROS    =
endif

SCAN_NETLISTS  = $(foreach level,$(SCAN_LEVELS),$(SCAN_DIR)/$(level).v)

scan-shift:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_NETLISTS) $(SCAN_DIR)/sim.vvp $(SCAN_DIR)/*.svh
	@for level in $(SCAN_LEVELS); do \
	  netlist=$(SCAN_DIR)/$$level.v; \
	  if [ -n "$(SCAN_NETLIST)" ] && [ $$level = $(LEVEL) ]; then \
	    test -f "$(SCAN_NETLIST)" || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }; \
	    cp $(SCAN_NETLIST) $$netlist; continue; \
	  fi; \
	  database=build/$$level/$(SCAN_STAGE).odb; \
	  if [ $$level = physalis_top ] && [ -n "$(SCAN_TOP_DATABASE)" ]; then database=$(SCAN_TOP_DATABASE); fi; \
	  test -f $$database || { echo "scan-shift: no database $$database"; exit 1; }; \
	  SCAN_ODB=$$database SCAN_NETLIST=$$netlist \
	    openroad -threads 1 -no_init -exit scripts/scan_shift/write_netlist.tcl \
	    > $(SCAN_DIR)/write_$$level.log 2>&1; \
	  test -s $$netlist || { cat $(SCAN_DIR)/write_$$level.log; \
	    echo "scan-shift: no netlist written from $$database"; exit 1; }; \
	  echo "scan-shift: $$netlist from $$database"; \
	done
	@$(PYTHON_EXE) scripts/scan_shift/cell_models.py --liberty-dir $(SCAN_LIBERTY) \
	  --output $(SCAN_DIR)/cells.v --provided fakeram_256x64 --provided physalis_phy \
	  $(SCAN_NETLISTS)
	@$(PYTHON_EXE) scripts/scan_shift/scan_chains.py --top $(LEVEL) --cells $(SCAN_DIR)/cells.v \
	  --output $(SCAN_DIR) $(SCAN_NETLISTS) | tee $(SCAN_DIR)/chains.log; \
	  test -f $(SCAN_DIR)/scan_shift_parameters.svh || exit 1; \
	  iverilog -g2012 -I $(SCAN_DIR) -s scan_shift_tb -o $(SCAN_DIR)/sim.vvp \
	    $(SCAN_DIR)/cells.v $(SCAN_NETLISTS) $(SCAN_MACROS) scripts/scan_shift/scan_shift_tb.sv \
	    > $(SCAN_DIR)/compile.log 2>&1 || \
	    { cat $(SCAN_DIR)/compile.log; echo "scan-shift: $(LEVEL) does not compile"; exit 1; }; \
	  timeout $(CHECK_TIMEOUT) vvp -n $(SCAN_DIR)/sim.vvp > $(SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/sim.log; \
	  grep -q "^scan_chains: PASS" $(SCAN_DIR)/chains.log && \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/sim.log

.DEFAULT_GOAL := $(CHECKS_GOAL)
