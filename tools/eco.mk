# functional ECO on the spare cells of the routed layout, as the variant sweep
# The router's update_netlist finds the patch in a scratch session, synthesis
# maps it onto the spare kinds, and tools/spare_eco.tcl wires it with metal
# alone.
SPARE_VARIANT = sweep
SPARE_FLOW_DIR ?= $(FLOW_DIR)
SPARE_BASE ?= $(ECO_RESULTS)
SPARE_BASE_SPARES ?= $(RESULTS)/spare_cells.txt
SPARE_SYN_DIR ?= $(MIE_ROOT)/build/eco/syn
SPARE_RTL_DIR ?= $(MIE_ROOT)/build/eco/src/rtl
SPARE_SOURCES ?= eco-sources
SPARE_RESULTS = $(SPARE_FLOW_DIR)/results/asap7/mie/$(SPARE_VARIANT)
SPARE_LOGS = $(SPARE_FLOW_DIR)/logs/asap7/mie/$(SPARE_VARIANT)
SPARE_REPORTS = $(SPARE_FLOW_DIR)/reports/asap7/mie/$(SPARE_VARIANT)
SPARE_PATCH = $(SPARE_FLOW_DIR)/spare_patch
SPARE_CHECK = $(realpath $(SPARE_FLOW_DIR))/spare_check
SPARE_REMAPS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18
# The router's result hangs on its thread count, so the stage keeps its own.
SPARE_THREADS = 4
SPARE_STAMP := $(shell date +%Y%m%d_%H%M%S)
SPARE_EXTRACT ?= $(MIE_ROOT)/build/signoff/sweep_extract_$(SPARE_STAMP)
SPARE_MAKE = $(MAKE) --no-print-directory -f $(MIE_ROOT)/tools/tools.mk -f $(MIE_ROOT)/eco/eco.mk -f $(MIE_ROOT)/tools/eco.mk
SPARE_ORFS = cd $(MIE_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MIE_ROOT)/flow/config.mk WORK_HOME=$(SPARE_FLOW_DIR) FLOW_VARIANT=$(SPARE_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(SPARE_THREADS) MIE_ROOT=$(MIE_ROOT) MIE_NETLIST=$(SPARE_SYN_DIR)/mie.v \
  DONT_USE_CELLS='$(DONT_USE)' -o $(SPARE_RESULTS)/1_2_yosys.v -o $(SPARE_RESULTS)/1_2_yosys.sdc
SPARE_LIBS = $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

# synthesis of the patched RTL, held to the operators of the base
# The frozen RTL is built again to record its choices, and must give the
# base's netlist exactly, or the record would not be the base's.
SPARE_CHOICES_DIR ?= $(MIE_ROOT)/build/eco/syn_base
SPARE_CHOICES = $(SPARE_CHOICES_DIR)/choices.txt
.PHONY: spare-syn
spare-syn: $(SPARE_SOURCES)
	$(MAKE) --no-print-directory -f $(MIE_ROOT)/tools/tools.mk syn SYN_DIR=$(SPARE_CHOICES_DIR) THREADS=$(THREADS) \
	  SYNTH_SCRIPT=tools/eco_synth.tcl SYNTH_ENV="SYNTH_CHOICES=$(SPARE_CHOICES) SYNTH_CHOICES_MODE=record"
	cmp $(SPARE_CHOICES_DIR)/mie.v $(MIE_NETLIST)
	$(MAKE) --no-print-directory -f $(MIE_ROOT)/tools/tools.mk syn SYN_DIR=$(SPARE_SYN_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(sort $(wildcard $(SPARE_RTL_DIR)/*.sv))" \
	  SYNTH_SCRIPT=tools/eco_synth.tcl SYNTH_ENV="SYNTH_CHOICES=$(SPARE_CHOICES) SYNTH_CHOICES_MODE=follow"

# patch from the routed base and the new netlist, then mapped onto the spare
# kinds in each variant and proved against the extracted patch
.PHONY: spare-patch
spare-patch: spare-syn
	rm -rf $(SPARE_PATCH)
	mkdir -p $(SPARE_PATCH)/proof/in
	cd $(MIE_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) ECO_PATCH_DIR=$(SPARE_PATCH) ECO_BASE_ODB=$(SPARE_BASE)/6_final.odb \
	  ECO_BASE_SDC=$(SPARE_BASE)/6_final.sdc ECO_BASE_SPEF=$(SPARE_BASE)/6_final.spef \
	  ECO_NETLIST=$(SPARE_SYN_DIR)/mie.v ECO_REGISTERS=$(SPARE_SYN_DIR)/registers.tsv \
	  $(LAYPNR) -exit tools/eco_patch.tcl > $(SPARE_PATCH)/patch.log 2>&1 || (grep -E "ERROR|WARN" $(SPARE_PATCH)/patch.log; exit 1)
	grep -E "FLW-09(7[0-9]|8[0-9])" $(SPARE_PATCH)/patch.log
	cp $(SPARE_PATCH)/patch_cells.v $(SPARE_PATCH)/proof/in/
	for remap in $(SPARE_REMAPS); do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) ECO_PATCH_DIR=$(SPARE_PATCH) $(GATESYN) $(MIE_ROOT)/tools/eco_remap.tcl $$remap \
	    > $(SPARE_PATCH)/remap_$$remap.log 2>&1 || { tail -5 $(SPARE_PATCH)/remap_$$remap.log; exit 1; }; \
	  grep -E "PROOF-001|remapped" $(SPARE_PATCH)/remap_$$remap.log; \
	  cp $(SPARE_PATCH)/remap_$$remap/remap.v $(SPARE_PATCH)/proof/in/remap_$$remap.v; \
	  (cd $(SPARE_PATCH)/proof && $(EQCHECK) in/patch_cells.v in/remap_$$remap.v --top eco_patch $(addprefix --lib ,$(SPARE_LIBS)) \
	    --threads $(THREADS) --wall 600 --report remap_$$remap.json --log remap_$$remap.log > remap_$$remap.out 2>&1) \
	    || { cat $(SPARE_PATCH)/proof/remap_$$remap.out; exit 1; }; \
	  grep -E "^EQUIVALENT" $(SPARE_PATCH)/proof/remap_$$remap.out; \
	done

# The ECO on the routed base, then its sign-off extraction and timing. Hold
# misses on the patch's paths get spare buffers in a second round.
.PHONY: spare-eco
spare-eco: spare-patch
	rm -rf $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_REPORTS)
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE_BASE)/6_final.odb $(SPARE_RESULTS)/5_eco_in.odb
	cp $(SPARE_BASE)/6_final.sdc $(SPARE_RESULTS)/5_eco_in.sdc
	cp $(SPARE_SYN_DIR)/mie.v $(SPARE_RESULTS)/1_2_yosys.v
	cp $(SPARE_BASE)/1_2_yosys.sdc $(SPARE_BASE)/scan_chains.txt $(SPARE_BASE)/scan_groups.txt $(SPARE_RESULTS)/
	$(SPARE_ORFS) run RUN_SCRIPT=$(MIE_ROOT)/tools/spare_eco.tcl RUN_LOG_NAME_STEM=5_spare_eco \
	  ECO_PATCHES="$(foreach remap,$(SPARE_REMAPS),$(SPARE_PATCH)/remap_$(remap)/spare_patch.txt)" > /dev/null \
	  || (tail -20 $(SPARE_LOGS)/5_spare_eco.log; exit 1)
	grep -E "FLW-(099[2589]|100[0-9])|^spares used" $(SPARE_LOGS)/5_spare_eco.log
	$(SPARE_MAKE) spare-finish
	$(SPARE_MAKE) spare-timing SPARE_ROUND=1
	if grep -q "FLW-1013" $(SPARE_LOGS)/spare_timing_1.log; then \
	  $(SPARE_MAKE) spare-finish && \
	  $(SPARE_MAKE) spare-timing SPARE_ROUND=2 SPARE_HOLD_FIX=0; \
	fi
	python3 $(MIE_ROOT)/scripts/spare_list.py --spares $(SPARE_BASE_SPARES) --def $(SPARE_RESULTS)/6_final.def \
	  --out $(SPARE_RESULTS)/spare_cells.txt

.PHONY: spare-finish
spare-finish:
	cp $(SPARE_RESULTS)/5_eco_in.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/5_eco_in.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_ORFS) do-6_report do-gds > $(SPARE_LOGS)/6_spare_final.log 2>&1 || (tail -20 $(SPARE_LOGS)/6_spare_final.log; exit 1)

SPARE_ROUND ?= 1
SPARE_HOLD_FIX ?= 1
.PHONY: spare-timing
spare-timing:
	cd $(MIE_ROOT) && $(SIGNOFF) run signoff/mie.toml --only parasitics -j $(THREADS) \
	  -D layout=$(SPARE_RESULTS) -D syn=$(SPARE_SYN_DIR) --out $(SPARE_EXTRACT)_$(SPARE_ROUND) \
	  > $(SPARE_LOGS)/spare_extract_$(SPARE_ROUND).log 2>&1 || (tail -20 $(SPARE_LOGS)/spare_extract_$(SPARE_ROUND).log; exit 1)
	$(SPARE_ORFS) run RUN_SCRIPT=$(MIE_ROOT)/flow/spare_timing.tcl RUN_LOG_NAME_STEM=spare_timing_$(SPARE_ROUND) \
	  ECO_SPEF_SLOW=$(SPARE_EXTRACT)_$(SPARE_ROUND)/parasitics/SS.spef ECO_SPEF_FAST=$(SPARE_EXTRACT)_$(SPARE_ROUND)/parasitics/FF.spef \
	  ECO_HOLD_FIX=$(SPARE_HOLD_FIX) > /dev/null || (tail -20 $(SPARE_LOGS)/spare_timing_$(SPARE_ROUND).log; exit 1)
	grep -E "^(setup|hold|patch)|FLW-101[0-9]" $(SPARE_LOGS)/spare_timing_$(SPARE_ROUND).log

# checks of the result: the base cells, ports and outline unchanged in the
# DEFs, and the ECO netlist proved against the patched RTL
# The proof mirrors the target equivalence: scan_en held low, scan outputs
# off both sides, clock sinks back on their RTL group.
.PHONY: spare-check spare-frozen spare-equivalence
spare-check: spare-frozen spare-equivalence

# Nets are compared whole (pins, wires and vias); a net whose text differs
# was rerouted or rewired.
SPARE_NETS = awk '/^NETS /{f=1;next} /^END NETS/{f=0} f{ if ($$1=="-") {if(n!="")print n"\t"t; n=$$2; t=""} t=t" "$$0 } END{if(n!="")print n"\t"t}'
spare-frozen:
	mkdir -p $(SPARE_CHECK)
	for side in base sweep; do \
	  def=$$(test $$side = base && echo $(SPARE_BASE)/6_final.def || echo $(SPARE_RESULTS)/6_final.def); \
	  sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $$def | LC_ALL=C sort > $(SPARE_CHECK)/components_$$side.txt; \
	  sed -n '/^PINS/,/^END PINS/p' $$def > $(SPARE_CHECK)/pins_$$side.txt; \
	  grep -E "^(DIEAREA|ROW|TRACKS)" $$def > $(SPARE_CHECK)/outline_$$side.txt; \
	  $(SPARE_NETS) $$def | LC_ALL=C sort > $(SPARE_CHECK)/nets_$$side.txt; \
	done
	cmp $(SPARE_CHECK)/components_base.txt $(SPARE_CHECK)/components_sweep.txt
	cmp $(SPARE_CHECK)/pins_base.txt $(SPARE_CHECK)/pins_sweep.txt
	cmp $(SPARE_CHECK)/outline_base.txt $(SPARE_CHECK)/outline_sweep.txt
	cd $(SPARE_CHECK) && echo "frozen: $$(grep -c '^ *- ' components_sweep.txt) components, pins and outline as in the base;" \
	  "$$(LC_ALL=C join -t "$$(printf '\t')" nets_base.txt nets_sweep.txt | awk -F'\t' '$$2 != $$3' | wc -l) nets changed," \
	  "$$(LC_ALL=C join -t "$$(printf '\t')" -v 2 nets_base.txt nets_sweep.txt | wc -l) added," \
	  "$$(LC_ALL=C join -t "$$(printf '\t')" -v 1 nets_base.txt nets_sweep.txt | wc -l) removed"

SPARE_EQ = $(SPARE_CHECK)/eq
SPARE_JOB = sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,]|]|; s|@WALL@|$(EQ_WALL)|; s|@THREADS@|$(THREADS)|" \
  $(MIE_ROOT)/tools/eqcheck_job.yaml
spare-equivalence:
	rm -rf $(SPARE_EQ)
	mkdir -p $(SPARE_EQ)/rtl/in $(SPARE_EQ)/syn/in
	env ECO_ODB=$(SPARE_RESULTS)/6_final.odb ECO_SPARE_REGISTERS=$(SPARE_RESULTS)/spare_registers.txt \
	  SCAN_GROUPS=$(SPARE_RESULTS)/scan_groups.txt ECO_GROUPS=$(SPARE_EQ)/scan_groups.txt ECO_FREE_ODB=$(SPARE_EQ)/free.odb \
	  $(LAYPNR) -exit $(MIE_ROOT)/tools/eco_netlist.tcl > $(SPARE_EQ)/free.log 2>&1 || (tail $(SPARE_EQ)/free.log; exit 1)
	env PLACED_ODB=$(SPARE_EQ)/free.odb SCAN_GROUPS=$(SPARE_EQ)/scan_groups.txt CANDIDATE=$(SPARE_EQ)/rtl/in/net.v \
	  $(LAYPNR) -exit $(MIE_ROOT)/tools/eqcheck_netlist.tcl > $(SPARE_EQ)/netlist.log 2>&1 || (tail $(SPARE_EQ)/netlist.log; exit 1)
	rm $(SPARE_EQ)/free.odb
	cp $(SPARE_EQ)/rtl/in/net.v $(SPARE_EQ)/syn/in/net.v
	@echo "the ECO netlist against the new synthesis, as the sign-off's equiv compares them"
	$(GATESYN) ref --top mie $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(SPARE_EQ)/syn/in/syn.found -o $(SPARE_EQ)/syn/in/syn.v $(SPARE_SYN_DIR)/mie.v \
	  > $(SPARE_EQ)/syn/ref.log 2>&1 || (tail $(SPARE_EQ)/syn/ref.log; exit 1)
	$(SPARE_JOB) | sed -e "s|in/ref.v|in/syn.v|g; /^hints:/d" > $(SPARE_EQ)/syn/job.yaml
	cd $(SPARE_EQ)/syn && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -E "Verdict" run.log; exit $$status
	@echo "the ECO netlist against the patched RTL, as the target equivalence proves the placed netlist"
	$(GATESYN) ref --top mie -G ROUNDS_PER_PASS=$(ROUNDS_PER_PASS) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(SPARE_EQ)/rtl/in/ref.found -o $(SPARE_EQ)/rtl/in/ref.v $(sort $(wildcard $(SPARE_RTL_DIR)/*.sv)) \
	  > $(SPARE_EQ)/rtl/ref.log 2>&1 || (tail $(SPARE_EQ)/rtl/ref.log; exit 1)
	cp -r $(SPARE_SYN_DIR)/stages $(SPARE_EQ)/rtl/in/stages
	$(SPARE_JOB) > $(SPARE_EQ)/rtl/job.yaml
	cd $(SPARE_EQ)/rtl && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -E "Verdict" run.log; exit $$status

# The stage is redone only when the base layout, the new netlist or the
# stage's scripts change in content.
SPARE_INPUTS = $(SPARE_BASE)/6_final.odb $(SPARE_BASE)/6_final.sdc $(SPARE_SYN_DIR)/mie.v \
  $(addprefix $(MIE_ROOT)/,tools/eco.mk tools/eco_patch.tcl tools/eco_remap.tcl tools/spare_eco.tcl \
  tools/eco_netlist.tcl flow/spare_timing.tcl scripts/spare_list.py)
.PHONY: spare
spare: eco spare-syn
	mkdir -p $(SPARE_FLOW_DIR)
	sha1sum $(SPARE_INPUTS) > $(SPARE_FLOW_DIR)/spare_inputs.sha1
	if test -r $(SPARE_RESULTS)/6_final.gds && cmp -s $(SPARE_FLOW_DIR)/spare_inputs.sha1 $(SPARE_RESULTS)/inputs.sha1; then \
	  echo "spare: inputs unchanged"; \
	else \
	  $(SPARE_MAKE) spare-eco && $(SPARE_MAKE) spare-check && \
	  cp $(SPARE_FLOW_DIR)/spare_inputs.sha1 $(SPARE_RESULTS)/inputs.sha1; \
	fi

# sign-off of the ECO layout, after the base's
signoff: spare
signoff: ECO_CONFIG += -j 4
