THREADS ?= 8
SIGNOFF ?= signoff
CONFIG = signoff/mie.toml

# recipes that name the tools
include tools/tools.mk
include scripts/checks.mk
include eco/eco.mk
include tools/eco.mk

.PHONY: all ci ci-steps model unit bench function early signoff clean

all: place

# steps of every CI landing run, in order
CI_STEPS = eco-sources unit function ci-place early floorplan-check equivalence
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

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The sign-off run and the project's own checks of the same layout run side
# by side, the drop check after the run whose power table it reads. Any of
# them failing fails the target.
signoff:
	mkdir -p build/checks
	$(MAKE) --no-print-directory checks-beside > build/checks/checks.log 2>&1 & checks=$$!; \
	  $(SIGNOFF) run $(CONFIG) --out build/signoff/mie; status=$$?; \
	  $(MAKE) --no-print-directory check-ir > build/checks/ir.log 2>&1; ir_status=$$?; \
	  wait $$checks; checks_status=$$?; cat build/checks/checks.log build/checks/ir.log; \
	  test $$status -eq 0 && test $$checks_status -eq 0 && test $$ir_status -eq 0

clean:
	rm -rf build/syn build/flow build/signoff
