ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/ctl/ring
KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
VERILATOR ?= verilator
JOBS ?= 4

UNITS := mie_clock_gate mie_clock_mux mie_sync mie_reset_sync mie_test \
         mie_sram_256x64 mie_sram_64x256 mie_ring_node mie_ring mie_keys
RTL := $(foreach unit,$(UNITS),$(ROOT)/rtl/$(unit).sv)
MODELS := $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/fakeram7_64x256.sv
SOURCES := verilator.vlt $(RTL) $(MODELS) $(KIT_CELLS)

LINT := --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps
FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
         -Wno-SPECIFYIGN -Wno-ZERODLY --x-assign unique --x-initial unique

.PHONY: all lint wrappers ring clean

all: lint wrappers ring

lint:
	$(foreach unit,$(UNITS),$(VERILATOR) $(LINT) --top-module $(unit) $(SOURCES) &&) true
	$(foreach model,fakeram_256x64 fakeram7_64x256,$(VERILATOR) $(LINT) --top-module $(model) $(MODELS) &&) true

$(BUILD)/wrappers/Vwrappers_tb: wrappers_tb.sv $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module wrappers_tb -Mdir $(BUILD)/wrappers $(SOURCES) wrappers_tb.sv

# a run passes when it prints BENCH PASS and neither a failure nor a simulator error
define run
	$(1) $(2) > $(3) 2>&1; status=$$?; cat $(3); test $$status -eq 0 && grep -q '^BENCH PASS' $(3) && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(3)
endef

wrappers: $(BUILD)/wrappers/Vwrappers_tb
	$(call run,$<,+verilator+rand+reset+2 +verilator+seed+1,$(BUILD)/wrappers.log)

$(BUILD)/ring/Vring_tb: ring_tb.sv $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module ring_tb -Mdir $(BUILD)/ring $(SOURCES) ring_tb.sv

RING_RUNS := frames commit ring_reset core_reset both_reset ring_reset_idle core_reset_idle \
             ring_handshake core_handshake \
             ratios-1 ratios-2 ratios-3 ratios-4 ratios-5 ratios-6

ring: $(foreach run,$(RING_RUNS),$(BUILD)/ring-$(run).pass)

# a run is named TEST or TEST-SEED
test_of = $(firstword $(subst -, ,$(1)))
seed_of = $(or $(word 2,$(subst -, ,$(1))),1)

$(BUILD)/ring-%.pass: $(BUILD)/ring/Vring_tb
	$(call run,$<,+verilator+rand+reset+2 +verilator+seed+$(call seed_of,$*) +test=$(call test_of,$*) +seed=$(call seed_of,$*),$(BUILD)/ring-$*.log)
	touch $@

clean:
	rm -rf $(BUILD)
