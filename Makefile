THREADS ?= 8
SIGNOFF ?= signoff
CONFIG = signoff/mie.toml
ECO_CONFIG = signoff/mie_eco.toml

# recipes that name the tools
include tools/tools.mk
include scripts/checks.mk
include eco/eco.mk
include tools/eco.mk

.PHONY: all ci ci-steps model unit bench function eco-bench ci-function early signoff clean

all: place

# steps of every CI landing run, in order
CI_STEPS = eco-sources unit ci-function ci-place early floorplan-check equivalence
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

model:
	python3 model/keccak.py
	python3 model/mie_model.py
	$(MAKE) -C model/murphi

unit:
	$(MAKE) -C tests/mac
	$(MAKE) -C tests/ring
	$(MAKE) -C tests/datapath all

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff/bench

# the ECO revision's bench on the patched copies, beside the base's checks of
# function in CI
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco_bench

ci-function:
	mkdir -p build
	$(MAKE) --no-print-directory eco-bench > build/eco-bench.log 2>&1 & eco=$$!; \
	  $(MAKE) --no-print-directory function; status=$$?; \
	  wait $$eco; eco_status=$$?; cat build/eco-bench.log; \
	  test $$status -eq 0 && test $$eco_status -eq 0

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# Both sign-off runs, of the base and of the ECO layout, and the project's own
# checks of both layouts run side by side, each drop check after the run whose
# power table it reads. Any of them failing fails the target.
ECO_CHECKS = CHECK_VARIANT=sweep CHECK_DIR=$(CURDIR)/build/checks_eco \
  CHECK_SYNTH_NETLIST=$(CURDIR)/build/eco/syn/mie.v XSTATE_RTL=$(CURDIR)/build/eco/src/rtl \
  CHECK_LOG_DIRS="$(addprefix $(CURDIR)/build/flow/logs/asap7/mie/,base eco sweep)" \
  IR_POWER_TABLE=$(CURDIR)/build/signoff/mie_eco/power/instances.tsv
signoff:
	mkdir -p build/checks build/checks_eco
	$(MAKE) --no-print-directory checks-beside > build/checks/checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory checks-beside $(ECO_CHECKS) > build/checks_eco/checks.log 2>&1 & eco_checks=$$!; \
	  ( $(SIGNOFF) run $(ECO_CONFIG) --out build/signoff/mie_eco > build/checks_eco/signoff.log 2>&1; status=$$?; \
	    $(MAKE) --no-print-directory check-ir $(ECO_CHECKS) > build/checks_eco/ir.log 2>&1 && exit $$status ) & eco_run=$$!; \
	  $(SIGNOFF) run $(CONFIG) --out build/signoff/mie; status=$$?; \
	  $(MAKE) --no-print-directory check-ir > build/checks/ir.log 2>&1; ir_status=$$?; \
	  wait $$eco_run; eco_status=$$?; wait $$checks; checks_status=$$?; wait $$eco_checks; eco_checks_status=$$?; \
	  cat build/checks_eco/signoff.log; \
	  echo "own checks of the base layout"; cat build/checks/checks.log build/checks/ir.log; \
	  echo "own checks of the ECO layout"; cat build/checks_eco/checks.log build/checks_eco/ir.log; \
	  test $$status -eq 0 && test $$ir_status -eq 0 && test $$checks_status -eq 0 && \
	  test $$eco_status -eq 0 && test $$eco_checks_status -eq 0

clean:
	rm -rf build/syn build/flow build/signoff
