# patched copies of the RTL and the bench for the ECO revision
# Every patch in eco/ applies to a copy of rtl/ and tb/ in build/, and the
# design file of the copy names those files and the added runs.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_SOURCES = build/eco/src
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_DESIGN = $(ECO_SOURCES)/design.json

.PHONY: eco-sources
eco-sources: $(ECO_ROOT)/$(ECO_DESIGN)

$(ECO_ROOT)/$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_ROOT)/eco/runs.txt $(ECO_ROOT)/design.json \
  $(wildcard $(ECO_ROOT)/rtl/*.sv) $(wildcard $(ECO_ROOT)/tb/*.sv) $(ECO_ROOT)/scripts/eco_design.py
	rm -rf $(ECO_ROOT)/$(ECO_SOURCES)
	mkdir -p $(ECO_ROOT)/$(ECO_SOURCES)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/$(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -d $(ECO_ROOT)/$(ECO_SOURCES) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_ROOT) && python3 scripts/eco_design.py design.json --sources $(ECO_SOURCES) --runs eco/runs.txt > $(ECO_DESIGN).tmp
	mv $(ECO_ROOT)/$(ECO_DESIGN).tmp $(ECO_ROOT)/$(ECO_DESIGN)
