MIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export MIE_ROOT

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
ROUNDS_PER_PASS ?= 3
SYNTH_EFFORT ?= medium
RTL_FILES ?= $(sort $(wildcard $(MIE_ROOT)/rtl/*.sv))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

SYN_DIR ?= $(MIE_ROOT)/build/syn
FLOW_DIR ?= $(MIE_ROOT)/build/flow
FLOW_VARIANT ?= base
MIE_NETLIST = $(SYN_DIR)/mie.v
RESULTS = $(FLOW_DIR)/results/asap7/mie/$(FLOW_VARIANT)
REPORTS = $(FLOW_DIR)/reports/asap7/mie/$(FLOW_VARIANT)
LOGS = $(FLOW_DIR)/logs/asap7/mie/$(FLOW_VARIANT)

# the platform's usual bars and every flop without a scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL*
MACROS = fakeram_256x64 fakeram7_64x256

# synthesis

.PHONY: syn
syn: $(MIE_NETLIST)

SYNTH_SCRIPT ?= tools/synth.tcl
$(MIE_NETLIST): $(RTL_FILES) $(wildcard $(MIE_ROOT)/constraints/*.sdc) $(MIE_ROOT)/tools/synth.tcl $(MIE_ROOT)/$(SYNTH_SCRIPT)
	mkdir -p $(SYN_DIR)
	cd $(MIE_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYN_DIR) SYNTH_THREADS=$(THREADS) $(SYNTH_ENV) \
	  SYNTH_MACROS="$(MACROS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TOP=mie \
	  SYNTH_PARAMETERS="ROUNDS_PER_PASS=$(ROUNDS_PER_PASS)" SYNTH_SOURCES="$(RTL_FILES)" \
	  SYNTH_SDC=constraints/mie_flow.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(GATESYN) $(SYNTH_SCRIPT) > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-063|PROOF-001" $(SYN_DIR)/synth.log

# outline from the synthesized netlist

.PHONY: outline
outline: $(MIE_NETLIST)
	cd $(MIE_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(MIE_NETLIST) \
	  $(LAYPNR) -exit flow/outline.tcl > $(SYN_DIR)/outline.log 2>&1 || (tail -20 $(SYN_DIR)/outline.log; exit 1)
	grep -A12 "^netlist" $(SYN_DIR)/outline.log

# layout flow

ORFS = cd $(MIE_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MIE_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) MIE_ROOT=$(MIE_ROOT) MIE_NETLIST=$(MIE_NETLIST) \
  DONT_USE_CELLS='$(DONT_USE)' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# ORFS is told with -o never to remake its synthesis files, which also hides
# their changes from the later stages, so a new netlist or SDC removes the
# first database by hand.
$(RESULTS)/1_2_yosys.v: $(MIE_NETLIST) $(wildcard $(MIE_ROOT)/constraints/*.sdc)
	mkdir -p $(RESULTS)
	cp $(MIE_NETLIST) $@
	cp $(MIE_ROOT)/constraints/mie_flow.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

.PHONY: floorplan place
floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(ORFS) place

# clock tree, routing and the final layout with its GDS
.PHONY: cts grt route finish
cts grt route finish: $(RESULTS)/1_2_yosys.v
	$(ORFS) $@

# restart from a stage
# make flow-from STAGE=4_1_cts removes that stage's database and every later
# one, then builds the layout again up to UNTIL.
FLOW_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
  4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
UNTIL ?= finish
.PHONY: flow-from
flow-from:
	@test -n "$(filter $(STAGE),$(FLOW_STAGES))" || (echo "STAGE must be one of $(FLOW_STAGES)"; exit 1)
	cd $(RESULTS) && rm -f $(foreach s,$(wordlist $(words $(shell echo $(FLOW_STAGES) | tr ' ' '\n' | sed -n '1,/^$(STAGE)$$/p')),99,$(FLOW_STAGES)),$(s).odb $(s).sdc $(s).def $(s).v $(s).gds $(s).spef)
	rm -f $(if $(filter 6_% 5_%,$(STAGE)),,$(RESULTS)/6_1_merged.gds) $(LOGS)/6_report.log
	$(MAKE) -f $(MIE_ROOT)/tools/tools.mk $(UNTIL)

# hold ECO on the routed layout, as the variant eco
# The routed layout is extracted by the sign-off's own parasitics step. Each
# endpoint that this extraction puts within a few ps of a hold miss gets a
# delay buffer, which is placed and routed incrementally.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_DIR)/results/asap7/mie/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_DIR)/logs/asap7/mie/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_DIR)/reports/asap7/mie/$(ECO_VARIANT)
ECO_EXTRACT = $(FLOW_DIR)/eco_extract
ECO_ORFS = cd $(MIE_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MIE_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) MIE_ROOT=$(MIE_ROOT) MIE_NETLIST=$(MIE_NETLIST) \
  DONT_USE_CELLS='$(DONT_USE)' -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc
SIGNOFF ?= signoff

# The stock flow writes its GDS again on every call, so the ECO is redone
# only when the routed database or the ECO script changes in content.
ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(MIE_ROOT)/flow/eco.tcl
.PHONY: eco eco-stage
eco: finish
	sha1sum $(ECO_INPUTS) > $(FLOW_DIR)/eco_inputs.sha1
	if test -r $(ECO_RESULTS)/6_final.gds && cmp -s $(FLOW_DIR)/eco_inputs.sha1 $(ECO_RESULTS)/inputs.sha1; then \
	  echo "eco: inputs unchanged"; \
	else \
	  $(MAKE) --no-print-directory -f $(MIE_ROOT)/tools/tools.mk eco-stage; \
	fi

eco-stage:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_EXTRACT)
	cd $(MIE_ROOT) && $(SIGNOFF) run signoff/mie.toml --only parasitics -j $(THREADS) \
	  -D layout=$(RESULTS) -D syn=$(SYN_DIR) --out $(ECO_EXTRACT) > $(FLOW_DIR)/eco_extract.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/eco_extract.log; exit 1)
	test -r $(ECO_EXTRACT)/parasitics/SS.spef && test -r $(ECO_EXTRACT)/parasitics/FF.spef
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/scan_chains.txt $(RESULTS)/scan_groups.txt $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(MIE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_SPEF_SLOW=$(ECO_EXTRACT)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_EXTRACT)/parasitics/FF.spef > /dev/null \
	  || (tail -20 $(ECO_LOGS)/5_eco.log; exit 1)
	grep -E "FLW-095[0-5]" $(ECO_LOGS)/5_eco.log
	cp $(ECO_RESULTS)/5_eco_in.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_eco_in.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_eco_final.log 2>&1 || (tail -20 $(ECO_LOGS)/6_eco_final.log; exit 1)
	cp $(FLOW_DIR)/eco_inputs.sha1 $(ECO_RESULTS)/inputs.sha1

PLACED_DEF = $(RESULTS)/3_place.def
PLACED_ODB = $(RESULTS)/3_place.odb

# CI check after synthesis and placement for unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies
.PHONY: ci-place
ci-place: place
	! grep -H -E "SDC-002\] constraints/|WARNING STA-[0-9]+\].* not found" $(SYN_DIR)/synth.log $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log
	cd $(MIE_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) PLACED_ODB=$(PLACED_ODB) PLACED_SDC=$(RESULTS)/3_place.sdc \
	  $(LAYPNR) -exit flow/check_place.tcl > $(REPORTS)/check_place.log 2>&1 || (grep -E "FAULT|check" $(REPORTS)/check_place.log; exit 1)
	grep -E "^placement check" $(REPORTS)/check_place.log

# floorplan and scan targets on the placed design
.PHONY: floorplan-check
floorplan-check: place
	cd $(MIE_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(PLACED_DEF) SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
	  SCAN_GROUPS=$(RESULTS)/scan_groups.txt FLOW_CONFIG=flow/config.mk \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1 || (grep -E "FAULT|check" $(REPORTS)/check_floorplan.log; exit 1)
	grep -E "^check|^floorplan check" $(REPORTS)/check_floorplan.log

# layout picture of the placed design
.PHONY: placed-picture
placed-picture: place
	cd $(MIE_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE=$(REPORTS)/placed_full.png \
	  PICTURE_RESOLUTION=0.07 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(REPORTS)/picture.log 2>&1
	mkdir -p $(MIE_ROOT)/doc/images
	magick $(REPORTS)/placed_full.png -resize 800x $(MIE_ROOT)/doc/images/placed.png

# proof of the placed netlist against the RTL, scan_en held low, scan outputs
# taken off both sides
# The checker needs a real folder with its inputs one level below it.
EQ_DIR = $(realpath $(MIE_ROOT)/build)/eq
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS = $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
EQ_WALL ?= 1800

.PHONY: equivalence
equivalence: place
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top mie -G ROUNDS_PER_PASS=$(ROUNDS_PER_PASS) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || (tail $(EQ_DIR)/ref.log; exit 1)
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/in/stages
	env PLACED_ODB=$(PLACED_ODB) SCAN_GROUPS=$(RESULTS)/scan_groups.txt CANDIDATE=$(EQ_DIR)/in/net.v $(LAYPNR) -exit $(MIE_ROOT)/tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,]|]|; s|@WALL@|$(EQ_WALL)|; s|@THREADS@|$(THREADS)|" \
	  $(MIE_ROOT)/tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -E "Verdict" run.log; exit $$status

# clock latency by group and corner, Vt shares and hold buffers of the
# final layout, on its extracted parasitics
.PHONY: clock-figures
clock-figures: eco
	$(ECO_ORFS) run RUN_SCRIPT=$(MIE_ROOT)/flow/clock_figures.tcl RUN_LOG_NAME_STEM=clock_figures \
	  FIGURES_ODB=6_final.odb FIGURES_SDC=6_final.sdc FIGURES_SPEF=$(ECO_RESULTS)/6_final.spef \
	  SCAN_GROUPS=$(ECO_RESULTS)/scan_groups.txt > /dev/null
	grep -E "^latency|^  group|^cells|^hold|^(tns|wns|worst)" $(ECO_LOGS)/clock_figures.log

# layout picture of the routed design
.PHONY: routed-picture
routed-picture: eco
	cd $(MIE_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(ECO_REPORTS)/routed_full.png \
	  PICTURE_RESOLUTION=0.07 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(ECO_REPORTS)/routed_picture.log 2>&1
	mkdir -p $(MIE_ROOT)/doc/images
	magick $(ECO_REPORTS)/routed_full.png -resize 800x $(MIE_ROOT)/doc/images/routed.png

# hand-off views of the layout that ships, revision B's ECO layout
# The Liberty of the top is written at the slow and the fast corner, each in a
# session with that corner alone, beside the GDS, LEF abstract, netlist, SPEF
# and SDC.
# The timing views come from the constraints without their driving cells,
# which the model would otherwise count into every arc. Each mode's
# constraints are written out resolved, in a session with both corners. The IR
# maps are drawn from the drop check of the same layout, which make signoff
# runs.
VIEWS_DIR ?= $(MIE_ROOT)/build/views
VIEWS_MODES = func shift capture
VIEWS_RESULTS = $(SPARE_RESULTS)
VIEWS_ORFS = $(SPARE_ORFS)
VIEWS_CHECKS ?= $(MIE_ROOT)/build/checks_eco
.PHONY: views
views: spare
	test -r $(VIEWS_CHECKS)/ir/full/VDD.csv && test -r $(VIEWS_CHECKS)/ir/shift/VDD.csv \
	  || (echo "views: no drop results of the ECO layout in $(VIEWS_CHECKS)/ir, which make signoff writes"; exit 1)
	mkdir -p $(VIEWS_DIR)
	grep -v "^set_driving_cell" $(VIEWS_RESULTS)/6_final.sdc > $(VIEWS_RESULTS)/6_views.sdc
	for corner in slow fast; do \
	  $(VIEWS_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(MIE_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEWS_DIR=$(VIEWS_DIR) > /dev/null || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_ORFS) run VIEWS_MODE=$$mode RUN_SCRIPT=$(MIE_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode VIEWS_DIR=$(VIEWS_DIR) > /dev/null || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/mie.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/mie.v
	cp $(VIEWS_RESULTS)/6_final.def $(VIEWS_DIR)/mie.def
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/mie.spef
	cp $(VIEWS_RESULTS)/6_final.sdc $(VIEWS_DIR)/mie.sdc
	cp $(VIEWS_RESULTS)/scan_chains.txt $(VIEWS_RESULTS)/scan_groups.txt $(VIEWS_RESULTS)/spare_cells.txt $(VIEWS_DIR)/
	$(MAKE) --no-print-directory -f $(MIE_ROOT)/scripts/checks.mk ir-maps CHECK_VARIANT=$(SPARE_VARIANT) \
	  CHECK_DIR=$(VIEWS_CHECKS) IR_MAP_DIR=$(VIEWS_DIR)
	ls -l $(VIEWS_DIR)

# sign-off of the routed layout in every mode, after the whole flow
# The top Makefile's recipe runs it. Four cores keep the run within memory.
signoff: eco
signoff: CONFIG += -j 4
