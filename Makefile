# ATS translation cache build

.PHONY: all ci ci-signoff ci-flow ci-early signoff check-lock handoff doc-picture clean

all: handoff

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/checks.mk
include tb/bench.mk
include model/model.mk
include eco/eco.mk

# Run the checks of every landing
ci: ci-signoff ci-flow ci-early
	@echo "ci: passed"

# Check the lock, the design descriptions, the testbench, coverage and the mutants
ci-signoff:
	signoff run signoff/atc_top.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/atc_slice.toml --only lock,design,bench,coverage
	signoff run signoff/atc_tracker.toml --only lock,design,bench,coverage

# Place the slice, hold it to the floorplan and scan targets, and prove it equal to the RTL
ci-flow:
	$(MAKE) gplace-slice
	$(MAKE) place-slice check-slice
	$(MAKE) equiv-slice

# Hold each level's constraints to its limits before routing
ci-early: ci-flow
	$(MAKE) abstract-slice place-tracker abstract-tracker synth-top
	signoff run signoff/atc_slice.toml --early build/slice/8_detail_place.def
	signoff run signoff/atc_tracker.toml --early build/tracker/8_detail_place.def
	signoff run signoff/atc_top.toml --early build/top/synth.v -D slice_views=build/slice -D tracker_views=build/tracker

# Rebuild every level to GDS, sign each off, partitions first, and run the project's own scripts
signoff: handoff
	@failed=0; \
	for level in atc_slice atc_tracker atc_top; do \
	    signoff run signoff/$$level.toml || failed=$$((failed + 1)); \
	done; \
	$(MAKE) checks || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed of 4 steps failed"; exit 1; fi

# Shrink the routed top's picture for the README
doc-picture: build/top/routed.png
	convert build/top/routed.png -resize 900x doc/atc_top.png

# Compare the locked limits
check-lock:
	signoff run signoff/atc_top.toml --only lock

clean:
	rm -rf build/*
