# ATS translation cache build

.PHONY: all ci ci-signoff ci-flow ci-early signoff check-lock handoff doc-picture exceptions cell-origins hold-buffers repair-buffers top-nets power-split bump-sources clean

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

# Check the lock, the design descriptions, the testbench, coverage and the mutants of every level, and the
# B stepping's design descriptions and testbench on its patched copy
ci-signoff: eco
	signoff run signoff/atc_top.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/atc_slice.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/atc_tracker.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/atc_slice_b.toml --only lock,design,bench
	signoff run signoff/atc_top_b.toml --only lock,design,bench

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

# Copy the top's bump sites from its power grid stage into both steppings' sign-off configurations
bump-sources: build/top/2_power.odb
	python3 flow/bump_sources.py build/top/bump_sources.toml signoff/atc_top.toml
	python3 flow/bump_sources.py build/top/bump_sources.toml signoff/atc_top_b.toml

# Rebuild every level of both steppings, sign each off, partitions first, and run the project's own scripts
signoff: handoff handoff-b
	python3 flow/bump_sources.py build/top/bump_sources.toml signoff/atc_top.toml --check
	@failed=0; \
	for level in atc_slice atc_tracker atc_top; do \
	    signoff run signoff/$$level.toml || failed=$$((failed + 1)); \
	done; \
	$(MAKE) checks || failed=$$((failed + 1)); \
	$(MAKE) signoff-b || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed of 5 steps failed"; exit 1; fi

# Draw the routed top's power grid from M5 up, with the M8 and M9 straps and the bump pads
build/top/routed_grid.png: build/top/11_finish.odb flow/picture.tcl
	GRID=1 STAGE=11_finish LEVEL=atc_top BUILD=build/top $(OPENROAD) -log build/top/grid_picture.log flow/picture.tcl > /dev/null

# Shrink the routed top's pictures for the README
doc-picture: build/top/routed.png build/top/routed_grid.png
	convert build/top/routed.png -resize 900x doc/atc_top.png
	convert build/top/routed_grid.png -resize 900x doc/atc_top_grid.png

# Count the endpoints under each of the top's timing exceptions, and check that the partitions' scan inputs
# reach only scan flops enabled by scan_en, which the top's false path on them rests on
exceptions:
	@test -f build/top/11_finish.odb || { echo "exceptions: no build/top/11_finish.odb"; exit 1; }
	@for mode in func shift; do \
	    echo "exceptions: $$mode mode"; \
	    MODE=$$mode LEVEL=atc_top BUILD=build/top \
	        $(call layout_script,build/top/exceptions.$$mode.log,flow/count_exceptions.tcl) \
	            || { grep "exceptions:" build/top/exceptions.$$mode.log; exit 1; }; \
	done
	@for level in slice tracker top; do \
	    LEVEL=atc_$$level BUILD=build/$$level \
	        $(call layout_script,build/$$level/scan_inputs.log,flow/check_scan_inputs.tcl) \
	            || { grep "scan inputs" build/$$level/scan_inputs.log; exit 1; }; \
	    grep -h "scan inputs: pass" build/$$level/scan_inputs.log; \
	done
	@grep -h "endpoints under" build/top/exceptions.func.txt build/top/exceptions.shift.txt

# Break the placed cells of every level down by origin, from the instances that each checkpoint adds
CELL_ORIGIN_STAGES := 1_floorplan 2_power 3_taps 4_scan_swap 5_spares 6_global_place 7_scan_stitch \
    8_detail_place 9_clock_tree 10_route

cell-origins:
	@for level in slice tracker top; do \
	    test -f build/$$level/11_finish.odb || { echo "cell-origins: no build/$$level/11_finish.odb"; exit 1; }; \
	    mkdir -p build/$$level/origins; \
	    echo "cell-origins: $$level"; \
	    for stage in $(CELL_ORIGIN_STAGES); do \
	        STAGE=$$stage LEVEL=atc_$$level BUILD=build/$$level \
	            $(call layout_script,build/$$level/origins/$$stage.log,flow/cell_origins.tcl) \
	            || { tail -3 build/$$level/origins/$$stage.log; exit 1; }; \
	    done; \
	    LEVEL=atc_$$level BUILD=build/$$level \
	        $(call layout_script,build/$$level/cell_origins.log,flow/cell_origins.tcl) \
	            || { tail -3 build/$$level/cell_origins.log; exit 1; }; \
	done
	@awk '$$1 == "placed" { split(FILENAME, part, "/"); placed[part[2]] = $$2 } \
	    END { printf "cell-origins: slice %d, tracker %d, top %d, %d placed with four slices\n", \
	        placed["slice"], placed["tracker"], placed["top"], 4 * placed["slice"] + placed["tracker"] + placed["top"] }' \
	    build/slice/cell_origins.txt build/tracker/cell_origins.txt build/top/cell_origins.txt

# Sort every level's hold buffers by the paths they sit on, at the fast and the slow corner, after make cell-origins
hold-buffers:
	@for level in slice tracker top; do \
	    test -f build/$$level/origins/10_route.txt || { echo "hold-buffers: no build/$$level/origins, run make cell-origins first"; exit 1; }; \
	    for corner in FF SS; do \
	        CORNER=$$corner LEVEL=atc_$$level BUILD=build/$$level \
	            $(call layout_script,build/$$level/hold_buffers.$$corner.log,flow/hold_buffers.tcl) \
	                || { tail -3 build/$$level/hold_buffers.$$corner.log; exit 1; }; \
	        echo "$$level $$corner: `grep -h "hold buffers:" build/$$level/hold_buffers.$$corner.log | tail -1`"; \
	    done; \
	done

# Sort the top's slew, capacitance and length repair buffers, and every level's placement buffers and the tie
# cells that repair split, by the nets they were added on, after make cell-origins
repair-buffers:
	@test -f build/top/11_finish.odb || { echo "repair-buffers: no build/top/11_finish.odb"; exit 1; }
	@LEVEL=atc_top BUILD=build/top $(call layout_script,build/top/repair_buffers.log,flow/repair_buffers.tcl) \
	    || { tail -3 build/top/repair_buffers.log; exit 1; }
	@cat build/top/repair_buffers.txt
	@for level in slice tracker top; do \
	    test -f build/$$level/origins/6_global_place.txt || { echo "repair-buffers: no build/$$level/origins, run make cell-origins first"; exit 1; }; \
	    KIND=placement LEVEL=atc_$$level BUILD=build/$$level \
	        $(call layout_script,build/$$level/placement_buffers.log,flow/repair_buffers.tcl) \
	            || { tail -3 build/$$level/placement_buffers.log; exit 1; }; \
	    cat build/$$level/placement_buffers.txt; \
	done

# List the top's signal nets that run over or beside the partitions, with their length and slew margin
top-nets:
	@test -f build/top/11_finish.odb || { echo "top-nets: no build/top/11_finish.odb"; exit 1; }
	@LEVEL=atc_top BUILD=build/top $(call layout_script,build/top/top_nets.log,flow/top_nets.tcl) \
	    || { tail -3 build/top/top_nets.log; exit 1; }
	@cat build/top/top_nets.txt

# Split each level's sign-off power on the workload by the kind of cell, from the sign-off runs in build/signoff
power-split:
	@for level in atc_slice atc_tracker atc_top atc_slice_b atc_top_b; do \
	    test -d build/signoff/$$level || { echo "power-split: no build/signoff/$$level, not split"; continue; }; \
	    echo "power-split: $$level"; \
	    python3 flow/power_split.py build/signoff/$$level --check || exit 1; \
	done

# Compare the locked limits
check-lock:
	signoff run signoff/atc_top.toml --only lock

clean:
	rm -rf build/*
