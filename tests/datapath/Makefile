ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/rtl/datapath
KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
VERILATOR ?= verilator
JOBS ?= 4

# the ring and key units are replaced by stand-ins that the bench controls
UNITS := mie mie_test mie_clock_gate mie_clock_mux mie_reset_sync mie_sync mie_sram_256x64 mie_sram_64x256 \
         mie_slot mie_table mie_refresh mie_refresh_window mie_read_path mie_write_path mie_fault \
         mie_mac mie_mac_stage mie_mac_theta mie_mac_chi
RTL := $(foreach unit,$(UNITS),$(ROOT)/rtl/$(unit).sv)
MODELS := $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/fakeram7_64x256.sv
BENCH := datapath_control.sv ring_stand_in.sv keys_stand_in.sv datapath_tb.sv
KEYS_BENCH := datapath_control.sv ring_stand_in.sv $(ROOT)/rtl/mie_keys.sv datapath_tb.sv
SOURCES := verilator.vlt $(RTL) $(MODELS) $(KIT_CELLS)
TESTS := latency traffic throughput throughput_read throughput_write throughput_mixed backpressure sweep sweep_idle sweep_burst sweep_demand wrap faults reset
# the wrap bit of the queue pointers shows only at some seeds
FULL_QUEUE_SEEDS := 1 3 4 6
TWO_ROUND_TESTS := latency traffic throughput
SEED ?= 1

LINT := --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps
FLAGS := --binary --timing --assert --timescale 1ns/1ps --build-jobs $(JOBS) -O3 -Wno-fatal -Wno-lint -Wno-style \
         -Wno-SPECIFYIGN --x-assign unique --x-initial unique

.PHONY: all lint $(TESTS) full_queue two-rounds commit clean

all: lint $(TESTS) full_queue two-rounds commit

lint:
	$(VERILATOR) $(LINT) --top-module mie $(SOURCES) $(ROOT)/rtl/mie_ring.sv $(ROOT)/rtl/mie_ring_node.sv $(ROOT)/rtl/mie_keys.sv

$(BUILD)/Vdatapath_tb: $(SOURCES) $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module datapath_tb -Mdir $(BUILD) $(SOURCES) $(BENCH)

# a run passes when it prints BENCH PASS and neither a failure nor a simulator error
$(TESTS): %: $(BUILD)/Vdatapath_tb
	$< +test=$* +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) > $(BUILD)/$*.log 2>&1; status=$$?; \
	  tail -n 30 $(BUILD)/$*.log; test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/$*.log \
	  && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BUILD)/$*.log

full_queue: $(BUILD)/Vdatapath_tb
	for seed in $(FULL_QUEUE_SEEDS); do \
	  $< +test=full_queue +seed=$$seed > $(BUILD)/full_queue.$$seed.log 2>&1; status=$$?; tail -n 3 $(BUILD)/full_queue.$$seed.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/full_queue.$$seed.log \
	    && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BUILD)/full_queue.$$seed.log || exit 1; \
	done

# two rounds a pass: 6 cycles a line and an 18-cycle latency
$(BUILD)/rounds2/Vdatapath_tb: $(SOURCES) $(BENCH)
	mkdir -p $(BUILD)/rounds2
	$(VERILATOR) $(FLAGS) -GENGINE_ROUNDS=2 --top-module datapath_tb -Mdir $(BUILD)/rounds2 $(SOURCES) $(BENCH)

two-rounds: $(BUILD)/rounds2/Vdatapath_tb
	for test in $(TWO_ROUND_TESTS); do \
	  $< +test=$$test +seed=$(SEED) > $(BUILD)/rounds2/$$test.log 2>&1; status=$$?; tail -n 5 $(BUILD)/rounds2/$$test.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/rounds2/$$test.log \
	    && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BUILD)/rounds2/$$test.log || exit 1; \
	done

# the key unit itself, with the ring's core side driven by the bench
$(BUILD)/keys/Vdatapath_tb: $(SOURCES) $(KEYS_BENCH)
	mkdir -p $(BUILD)/keys
	$(VERILATOR) $(FLAGS) -GREAL_KEYS=1 --top-module datapath_tb -Mdir $(BUILD)/keys $(SOURCES) $(KEYS_BENCH)

commit: $(BUILD)/keys/Vdatapath_tb
	$< +test=commit +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) > $(BUILD)/keys/commit.log 2>&1; status=$$?; \
	  tail -n 30 $(BUILD)/keys/commit.log; test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/keys/commit.log \
	  && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BUILD)/keys/commit.log

clean:
	rm -rf $(BUILD)
