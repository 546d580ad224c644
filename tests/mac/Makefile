ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/mac
CASES := $(ROOT)/tests/cases/mac
RTL := $(addprefix $(ROOT)/rtl/,mie_mac_chi.sv mie_mac_theta.sv mie_mac_stage.sv mie_mac.sv)
BENCH := $(ROOT)/tests/mac/mie_mac_tb.sv
VECTORS := $(CASES)/mac_blocks.hex $(CASES)/mac_tags.hex
ROUNDS := 3 2
THREADS ?= 4

.PHONY: all model vectors $(addprefix run-,$(ROUNDS)) overwrite

all: model $(addprefix run-,$(ROUNDS)) overwrite

model:
	python3 $(ROOT)/model/keccak.py

vectors: $(VECTORS)

$(VECTORS) &: gen_vectors.py $(ROOT)/model/keccak.py
	python3 gen_vectors.py --out $(CASES)

$(BUILD)/rounds%/Vmie_mac_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/rounds$*
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) -GROUNDS_PER_PASS=$* \
	  --top-module mie_mac_tb -Mdir $(BUILD)/rounds$* -o Vmie_mac_tb $(RTL) $(BENCH)

$(addprefix run-,$(ROUNDS)): run-%: $(BUILD)/rounds%/Vmie_mac_tb $(VECTORS)
	$< +vectors=$(CASES) > $(BUILD)/rounds$*/run.log 2>&1; status=$$?; cat $(BUILD)/rounds$*/run.log; \
	  test $$status -eq 0 && grep -q '^MAC PASS' $(BUILD)/rounds$*/run.log

# The core's assertion must stop a run that absorbs into a phase in use.
overwrite: $(BUILD)/rounds3/Vmie_mac_tb $(VECTORS)
	$< +vectors=$(CASES) +overwrite > $(BUILD)/rounds3/overwrite.log 2>&1; status=$$?; cat $(BUILD)/rounds3/overwrite.log; \
	  test $$status -ne 0 && grep -q 'absorb while stage 2 holds a line' $(BUILD)/rounds3/overwrite.log \
	  && ! grep -q '^MAC PASS' $(BUILD)/rounds3/overwrite.log
