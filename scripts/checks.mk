CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECKS_ROOT)/tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_FLOW_DIR ?= $(or $(FLOW_DIR),$(CHECKS_ROOT)/build/flow)
# the layout after its ECO where there is one, else the flow's own
CHECK_VARIANT ?= $(if $(wildcard $(CHECK_FLOW_DIR)/results/asap7/mie/eco/6_final.def),eco,base)
CHECK_RESULTS ?= $(CHECK_FLOW_DIR)/results/asap7/mie/$(CHECK_VARIANT)
CHECK_LOGS ?= $(CHECK_FLOW_DIR)/logs/asap7/mie/$(CHECK_VARIANT)

# final layout by default, CHECK_STAGE=3_place for the placed design
CHECK_STAGE ?= 6_final
CHECK_DEF ?= $(CHECK_RESULTS)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(CHECK_RESULTS)/$(CHECK_STAGE).v
CHECK_SPEF ?= $(wildcard $(CHECK_RESULTS)/$(CHECK_STAGE).spef)
CHECK_PLACED_DEF ?= $(CHECK_FLOW_DIR)/results/asap7/mie/base/3_place.def
CHECK_SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_GROUPS ?= $(CHECK_RESULTS)/scan_groups.txt

CHECK_DIR ?= $(CHECKS_ROOT)/build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
OPENROAD ?= openroad
PYTHON ?= python3

CHECK_LEFS = $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef
SRAM_MODELS = $(CHECKS_ROOT)/sim/fakeram_256x64.sv $(CHECKS_ROOT)/sim/fakeram7_64x256.sv
KIT_MODELS = $(CHECK_PLATFORM)/verilog/stdcell
# $(call check_openroad,SETTINGS,SCRIPT) runs an OpenROAD script from the root
check_openroad = cd $(CHECKS_ROOT) && env PLATFORM_DIR=$(CHECK_PLATFORM) $(1) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit $(2)

# check-ir reads the sign-off run's power table, so it comes after that run.
CHECK_TARGETS = check-scan check-xstate check-clock check-cell-mix check-utilization check-ir
CHECKS_BESIDE = $(filter-out check-ir,$(CHECK_TARGETS))
.PHONY: checks checks-beside $(CHECK_TARGETS) ir-maps

checks: $(CHECK_TARGETS)
checks-beside: $(CHECKS_BESIDE)

# scan shift through every chain of the netlist, staggered group clocks
# SCAN_BREAK=CHAIN:FLOP makes that flop skip its predecessor in a copy.
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_BREAK ?=
check-scan:
	rm -rf $(SCAN_DIR)
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --groups $(CHECK_GROUPS) --lef $(CHECK_LEFS) --kit $(KIT_MODELS) --out $(SCAN_DIR) \
	  $(if $(SCAN_BREAK),--break-at $(SCAN_BREAK))
	$(call four_state_sim,scan_shift_tb,$(SCAN_DIR)/cells.v $(SRAM_MODELS) $$(cat $(SCAN_DIR)/netlist.path) \
	  $(CHECKS_ROOT)/scripts/scan_shift_tb.sv $(SCAN_DIR)/binds.sv,+groups=$(SCAN_DIR)/chain_groups.hex \
	  +shifts=$$(cat $(SCAN_DIR)/shifts),$(SCAN_DIR)/sim.log) || (tail -20 $(SCAN_DIR)/sim.log; exit 1)
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py judge --prepared $(SCAN_DIR) --log $(SCAN_DIR)/sim.log

# control outputs known after reset from an all-unknown start, on the RTL,
# the synthesized netlist and the layout's netlist
# XSTATE_PATCH applies a patch to a copy of the RTL, XSTATE_RTL names another
# source folder.
XSTATE_DIR = $(CHECK_DIR)/xstate
XSTATE_RTL ?= $(CHECKS_ROOT)/rtl
XSTATE_PATCH ?=
XSTATE_NETLIST ?= $(CHECK_SYNTH_NETLIST)
xstate_run = $(call four_state_sim,reset_xstate_tb,$(XSTATE_DIR)/cells.v $(1) $(SRAM_MODELS) \
  $(CHECKS_ROOT)/scripts/reset_xstate_tb.sv,,$(XSTATE_DIR)/$(2).log); status=$$?; \
  grep -E "xstate:|XSTATE|ERROR|rror" $(XSTATE_DIR)/$(2).log; test $$status -eq 0 && grep -q "^XSTATE PASS" $(XSTATE_DIR)/$(2).log
check-xstate:
	rm -rf $(XSTATE_DIR)
	mkdir -p $(XSTATE_DIR)
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py models --kit $(KIT_MODELS) --out $(XSTATE_DIR)/cells.v
	cp -r $(XSTATE_RTL) $(XSTATE_DIR)/rtl
	$(if $(XSTATE_PATCH),patch -d $(XSTATE_DIR)/rtl -p1 < $(abspath $(XSTATE_PATCH)))
	@echo "xstate: RTL of $(XSTATE_RTL)$(if $(XSTATE_PATCH), with $(XSTATE_PATCH))"
	$(call xstate_run,$(XSTATE_DIR)/rtl/*.sv,rtl)
	@echo "xstate: synthesized netlist $(XSTATE_NETLIST)"
	test -r $(XSTATE_NETLIST)
	$(call xstate_run,$(XSTATE_NETLIST),netlist)
	@echo "xstate: layout netlist $(CHECK_NETLIST)"
	test -r $(CHECK_NETLIST)
	$(call xstate_run,$(CHECK_NETLIST),layout)

# skew and insertion of clk_core at every corner, and each shift group
# against its slot
CLOCK_DIR = $(CHECK_DIR)/clock
CLOCK_RUNS = func-slow func-typical func-fast shift-slow shift-typical shift-fast
check-clock:
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	printf '%s\n' $(CLOCK_RUNS) | xargs -n 1 -P $(CHECK_THREADS) sh -c '$(call check_openroad, \
	  CLOCK_MODE=$${0%-*} CLOCK_CORNER=$${0#*-} CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF=$(CHECK_SPEF), \
	  scripts/clock_tree.tcl) > $(CLOCK_DIR)/$$0.log 2>&1'; status=$$?; \
	for run in $(CLOCK_RUNS); do grep -h -E "^(clock|FAULT)" $(CLOCK_DIR)/$$run.log || echo "FAULT: $$run gave no result"; done; \
	test $$status -eq 0

# SLVT share of the cells and hold buffer area
# The logs of every stage that led to the layout count its hold buffers.
MIX_DIR = $(CHECK_DIR)/mix
CHECK_LOG_DIRS ?= $(sort $(CHECK_LOGS) $(CHECK_FLOW_DIR)/logs/asap7/mie/base)
check-cell-mix:
	mkdir -p $(MIX_DIR)
	$(call check_openroad,MIX_DEF=$(CHECK_DEF) MIX_LOGS='$(CHECK_LOG_DIRS)',scripts/cell_mix.tcl) > $(MIX_DIR)/mix.log 2>&1; \
	  status=$$?; grep -E "^(mix|FAULT|cell mix)|rror" $(MIX_DIR)/mix.log; test $$status -eq 0

# utilization as cells and macros over the core, placed and final
UTIL_DIR = $(CHECK_DIR)/utilization
check-utilization:
	mkdir -p $(UTIL_DIR)
	$(call check_openroad,UTIL_STAGE=placed UTIL_DEF=$(CHECK_PLACED_DEF) UTIL_NETLIST=$(CHECK_SYNTH_NETLIST), \
	  scripts/utilization.tcl) > $(UTIL_DIR)/placed.log 2>&1; status=$$?; \
	  grep -E "^(util|FAULT)|rror" $(UTIL_DIR)/placed.log; test $$status -eq 0
	$(call check_openroad,UTIL_STAGE=final UTIL_DEF=$(CHECK_DEF) UTIL_NETLIST=,scripts/utilization.tcl) \
	  > $(UTIL_DIR)/final.log 2>&1; status=$$?; \
	  grep -E "^(util|FAULT)|rror" $(UTIL_DIR)/final.log; test $$status -eq 0

# static drop per rail from the bumps, at 1.25 times full load and in shift
# IR_LOAD_SCALE=4 has every cell draw four times its power, and the check
# must then fail.
IR_DIR = $(CHECK_DIR)/ir
IR_CASES = full shift
IR_LOAD_SCALE ?= 1
check-ir:
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)
	printf '%s\n' $(IR_CASES) | xargs -n 1 -P 2 sh -c '$(call check_openroad, \
	  IR_CASE=$$0 IR_OUT=$(IR_DIR)/$$0 IR_DEF=$(CHECK_DEF) IR_SPEF=$(CHECK_SPEF) IR_LOAD_SCALE=$(IR_LOAD_SCALE), \
	  scripts/ir_drop.tcl) > $(IR_DIR)/$$0.log 2>&1'; \
	  status=$$?; \
	for case in $(IR_CASES); do grep -h -E "^(ir|FAULT)" $(IR_DIR)/$$case.log || echo "FAULT: $$case gave no result"; done; \
	test $$status -eq 0

# The full-load case of check-ir reads the power of every instance from the
# sign-off power check, which simulates the final netlist over the refresh
# run's window of saturated demand beside a sweep (signoff/mie.toml, [power]).
IR_POWER_TABLE ?= $(CHECKS_ROOT)/build/signoff/mie/power/instances.tsv
check-ir: export IR_POWER_TABLE := $(IR_POWER_TABLE)

# IR maps of both cases from the last check-ir
IR_MAP_DIR ?= $(CHECKS_ROOT)/doc/images
ir-maps:
	mkdir -p $(IR_MAP_DIR)
	$(PYTHON) $(CHECKS_ROOT)/scripts/ir_map.py --title "1.25 x full load" \
	  --vdd $(IR_DIR)/full/VDD.csv --vss $(IR_DIR)/full/VSS.csv --def $(CHECK_DEF) \
	  --out $(IR_MAP_DIR)/ir_full_load.png
	$(PYTHON) $(CHECKS_ROOT)/scripts/ir_map.py --title "shift, 50% toggle" \
	  --vdd $(IR_DIR)/shift/VDD.csv --vss $(IR_DIR)/shift/VSS.csv --def $(CHECK_DEF) \
	  --out $(IR_MAP_DIR)/ir_shift.png

# hand-off views read back in fresh sessions
# The abstract and both timing models are read with the block as a macro in a
# small top, and the netlist with each mode's constraints. Any warning fails
# the check. VIEWS_DIR names the folder of the views.
VIEWS_DIR ?= $(CHECKS_ROOT)/build/views
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
VIEWS_CHECK_STEPS = macro func shift capture
.PHONY: views-check
views-check:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	printf '%s\n' $(VIEWS_CHECK_STEPS) | xargs -n 1 -P $(CHECK_THREADS) sh -c '$(call check_openroad, \
	  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_STEP=$$0,scripts/views_check.tcl) > $(VIEWS_CHECK_DIR)/$$0.log 2>&1'; status=$$?; \
	for step in $(VIEWS_CHECK_STEPS); do \
	  grep -h -E "^(views|FAULT|check)" $(VIEWS_CHECK_DIR)/$$step.log || { echo "FAULT: $$step gave no result"; status=1; }; \
	  if grep -H -E "WARNING|Warning|ERROR|Error" $(VIEWS_CHECK_DIR)/$$step.log; then status=1; fi; \
	done; \
	test $$status -eq 0
