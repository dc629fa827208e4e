# B stepping

ECO_DIR := build/eco
ECO_A ?= build
ECO_PATCHES ?= $(sort $(wildcard eco/*.rtl.patch))
ECO_TB_PATCH := eco/tb.patch
ECO_SOURCES := $(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard sim/*/*.v)

.PHONY: eco eco-rtl eco-a bench-b bench-b-on-a bench-b-sim eco-count eco-clean \
        eco-cone-slice eco-cone-top eco-slice eco-top eco-check

# Apply patches in a folder with patch -p1, and stop on any reject or fuzz
define eco_apply
	@for patch in $(1); do \
	    echo "eco: applying $$patch in $(2)"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2) -i $$(realpath $$patch) \
	        > $(2)/patch.log 2>&1 || { cat $(2)/patch.log; exit 1; }; \
	done
endef

# Copy the A sources and apply the RTL and testbench patches
$(ECO_DIR)/sources.sum: FORCE $(ECO_SOURCES) $(ECO_PATCHES) $(ECO_TB_PATCH)
	$(checksum)

$(ECO_DIR)/rtl/patched.txt: $(ECO_DIR)/sources.sum
	@echo "B stepping sources: $(words $(ECO_PATCHES)) RTL patches and the testbench patch"
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/sim
	cp -r rtl tb sim $(ECO_DIR)/
	$(call eco_apply,$(ECO_PATCHES) $(ECO_TB_PATCH),$(ECO_DIR))
	cd $(ECO_DIR) && sha256sum rtl/*.v > rtl/patched.txt

eco eco-rtl: $(ECO_DIR)/rtl/patched.txt

# Copy the A sources and patch only the testbench, to see the B runs fail on the A RTL
$(ECO_DIR)/a/.patched: $(ECO_SOURCES) $(ECO_TB_PATCH) eco/eco.mk
	rm -rf $(ECO_DIR)/a
	mkdir -p $(ECO_DIR)/a
	cp -r rtl tb sim $(ECO_DIR)/a/
	$(call eco_apply,$(ECO_TB_PATCH),$(ECO_DIR)/a)
	@touch $@

eco-a: $(ECO_DIR)/a/.patched

# Run the B bench as tb/bench.mk runs the A bench, from the patched copy
bench-b: eco
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f tb/bench.mk bench

# Run the B bench on the A RTL, where it must fail
bench-b-on-a: eco-a
	$(MAKE) --no-print-directory -C $(ECO_DIR)/a -f tb/bench.mk bench

bench-b-sim: eco
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f tb/bench.mk bench-sim SIM_RUN="$(SIM_RUN)" SIM_INCLUDE="$(SIM_INCLUDE)" SIM_TOP="$(SIM_TOP)"

# Count the cells behind the registers that the B changes reach, in both steppings' synthesized slice and top
ECO_CONES := python3 eco/netlist_cones.py

eco-count: build/slice/synth.v build/top/synth.v $(ECO_DIR)/slice/synth.v $(ECO_DIR)/top/synth.v
	@echo "eco: slice, S4 decision registers"
	$(ECO_CONES) build/slice/synth.v $(ECO_DIR)/slice/synth.v '^s4_(answer|miss|fault|rearm)\$$'
	@echo "eco: top, new status and mask flops beyond the other status and mask flops"
	$(ECO_CONES) $(ECO_DIR)/top/synth.v $(ECO_DIR)/top/synth.v '^u_regs\.(status|mask)_(no_context|high|low)' '^u_regs\.(status|mask)_(high|low)'
	@echo "eco: top, irq and read-back bits 0, 1 and 4, then unchanged bits 2, 3 and 5 for comparison"
	$(ECO_CONES) build/top/synth.v $(ECO_DIR)/top/synth.v '^u_regs\.irq\$$'
	$(ECO_CONES) build/top/synth.v $(ECO_DIR)/top/synth.v '^u_bridge\.held_rdata\[(0|1|4)\]'
	$(ECO_CONES) build/top/synth.v $(ECO_DIR)/top/synth.v '^u_bridge\.held_rdata\[(2|3|5)\]'

eco-clean:
	rm -rf $(ECO_DIR)

# The final netlist and DEF of an A level come with its final database
$(ECO_A)/%/11_finish.v $(ECO_A)/%/11_finish.def: $(ECO_A)/%/11_finish.odb ;

# Find the changed registers and their cones, mapped onto the spare functions
define eco_level

build/eco/$(1)/cone.sum: FORCE build/eco/$(1)/synth.v $(ECO_A)/$(1)/synth.v $(ECO_A)/$(1)/11_finish.v eco/cone.py
	$$(checksum)

build/eco/$(1)/cone/changes.tcl.txt: build/eco/$(1)/cone.sum
	@echo "changed cones of $(2)"
	python3 eco/cone.py --a $(ECO_A)/$(1)/synth.v --b build/eco/$(1)/synth.v --routed $(ECO_A)/$(1)/11_finish.v --out build/eco/$(1)/cone > build/eco/$(1)/cone.log 2>&1 || (tail -5 build/eco/$(1)/cone.log; exit 1)
	@grep -E "^cone: [0-9]+ (endpoints|gates)" build/eco/$(1)/cone.log

# Rewire the spares on the routed A database and route the changed nets
build/eco/$(1)/eco.sum: FORCE build/eco/$(1)/cone/changes.tcl.txt $(ECO_A)/$(1)/11_finish.odb eco/eco.tcl flow/open.tcl flow/$(2).tcl
	$$(checksum)

build/eco/$(1)/eco.odb: build/eco/$(1)/eco.sum
	@echo "ECO of $(2)"
	VIEWS=$(ECO_A) LEVEL=$(2) BUILD=$(ECO_A)/$(1) OUT=build/eco/$(1) CHANGES=build/eco/$(1)/cone/changes.tcl.txt \
	    $(ECO_SESSION) -log build/eco/$(1)/eco.log eco/eco.tcl > /dev/null || (grep -E "ERROR|Error" build/eco/$(1)/eco.log | head; exit 1)
	@grep -E "^eco: (routed|[0-9]+ gates)" build/eco/$(1)/eco.log

# Time the decision endpoints and each changed cell, before and after, at the slow and the fast corner
build/eco/$(1)/timing.txt: build/eco/$(1)/eco.odb eco/timing.tcl
	VIEWS=$(ECO_A) LEVEL=$(2) BUILD=$(ECO_A)/$(1) STAGE=11_finish REPORT=build/eco/$(1)/timing_a.txt \
	    $(ECO_SESSION) -log build/eco/$(1)/timing_a.log eco/timing.tcl > /dev/null
	VIEWS=$(ECO_A) CORNER=FF LEVEL=$(2) BUILD=$(ECO_A)/$(1) STAGE=11_finish REPORT=build/eco/$(1)/timing_a_ff.txt \
	    $(ECO_SESSION) -log build/eco/$(1)/timing_a_ff.log eco/timing.tcl > /dev/null
	VIEWS=$(ECO_A) CORNER=FF LEVEL=$(2) BUILD=build/eco/$(1) STAGE=eco REPORT=build/eco/$(1)/timing_ff.txt CHANGED=build/eco/$(1)/changed.txt \
	    $(ECO_SESSION) -log build/eco/$(1)/timing_ff.log eco/timing.tcl > /dev/null
	VIEWS=$(ECO_A) LEVEL=$(2) BUILD=build/eco/$(1) STAGE=eco REPORT=$$@ CHANGED=build/eco/$(1)/changed.txt \
	    $(ECO_SESSION) -log build/eco/$(1)/timing.log eco/timing.tcl > /dev/null
	@grep -hE "^(#|worst|decision worst)" build/eco/$(1)/timing_a.txt build/eco/$(1)/timing_a_ff.txt build/eco/$(1)/timing_ff.txt $$@

eco-cone-$(1): build/eco/$(1)/cone/changes.tcl.txt

endef

$(eval $(call eco_level,slice,atc_slice))
$(eval $(call eco_level,top,atc_top))

# Stream the B layouts. The tracker does not change, so its B layout is streamed again from the A database;
# the top takes the B partitions, with their A abstracts, since a metal-only change keeps their pins.
build/eco/slice/atc_slice.lef build/eco/tracker/atc_tracker.lef: build/eco/%: $(ECO_A)/%
	mkdir -p $(@D)
	cp $< $@

build/eco/tracker/11_finish.def: $(ECO_A)/tracker/11_finish.def
	mkdir -p $(@D)
	cp $< $@

build/eco/slice/atc_slice.gds: build/eco/slice/eco.odb flow/gds.py
	@echo "GDS of atc_slice, B stepping"
	LEVEL=atc_slice BUILD=build/eco/slice klayout -b -r flow/gds.py > build/eco/slice/gds.log 2>&1 || (tail -5 build/eco/slice/gds.log; exit 1)

build/eco/tracker/atc_tracker.gds: build/eco/tracker/11_finish.def flow/gds.py
	@echo "GDS of atc_tracker, B stepping"
	LEVEL=atc_tracker BUILD=build/eco/tracker klayout -b -r flow/gds.py > build/eco/tracker/gds.log 2>&1 || (tail -5 build/eco/tracker/gds.log; exit 1)

build/eco/top/atc_top.gds: build/eco/top/eco.odb flow/gds.py build/eco/slice/atc_slice.gds build/eco/slice/atc_slice.lef \
                           build/eco/tracker/atc_tracker.gds build/eco/tracker/atc_tracker.lef
	@echo "GDS of atc_top, B stepping"
	PARTITIONS="build/eco/slice/atc_slice build/eco/tracker/atc_tracker" LEVEL=atc_top BUILD=build/eco/top \
	    klayout -b -r flow/gds.py > build/eco/top/gds.log 2>&1 || (tail -5 build/eco/top/gds.log; exit 1)

eco-slice: build/eco/slice/atc_slice.gds build/eco/slice/timing.txt
eco-top: build/eco/top/atc_top.gds build/eco/top/timing.txt

# Hold each level to a metal-only change: spare cells, clock leaves and chains of the changed levels, and a
# layer XOR below V1 at every level
ECO_CHECK_LEVELS := slice top

eco-check: eco-slice eco-top build/eco/tracker/atc_tracker.gds $(ECO_A)/slice/atc_slice.gds $(ECO_A)/tracker/atc_tracker.gds \
           $(ECO_A)/top/atc_top.gds
	@failed=0; \
	for level in $(ECO_CHECK_LEVELS); do \
	    DUMP=build/eco/$$level/cells_a.txt BEFORE=$(ECO_A)/$$level/11_finish.odb LEVEL=atc_$$level \
	        $(ECO_SESSION) -log build/eco/$$level/cells_a.log flow/check_eco.tcl > /dev/null || failed=$$((failed + 1)); \
	    BEFORE_DUMP=build/eco/$$level/cells_a.txt AFTER=build/eco/$$level/eco.odb LEVEL=atc_$$level \
	        $(ECO_SESSION) -log build/eco/$$level/check.log flow/check_eco.tcl > /dev/null || failed=$$((failed + 1)); \
	    grep -hE "^check_eco: (atc|FAIL)" build/eco/$$level/check.log; \
	done; \
	for level in slice tracker top; do \
	    BEFORE=$(ECO_A)/$$level/atc_$$level.gds AFTER=build/eco/$$level/atc_$$level.gds REPORT=build/eco/$$level/xor.txt \
	        klayout -b -r eco/xor.py > build/eco/$$level/xor.log 2>&1 || failed=$$((failed + 1)); \
	    echo "atc_$$level: $$(tail -1 build/eco/$$level/xor.log)"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-check: $$failed checks failed"; exit 1; fi; \
	echo "eco-check: passed"

# Write a B level's hand-off views with the A flow's view script, from the ECO database, and keep the
# constraints of both modes beside them. The top reads the B slice's views and the A tracker's.
define eco_views

build/eco/$(1)/11_finish.odb: build/eco/$(1)/eco.odb
	ln -sfn eco.odb $$@

build/eco/$(1)/views/$(2).lef: build/eco/$(1)/11_finish.odb flow/views.tcl flow/open.tcl constraints/$(2).func.sdc $(3)
	@echo "hand-off views of $(2), B stepping"
	$$(foreach corner,$(FLOW_CORNERS),CORNER=$$(corner) VIEWS=build/eco LEVEL=$(2) BUILD=build/eco/$(1) \
	    $(ECO_SESSION) -log build/eco/$(1)/views.$$(corner).log flow/views.tcl > /dev/null &&) true
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc build/eco/$(1)/views/

endef

$(eval $(call eco_views,slice,atc_slice))
$(eval $(call eco_views,top,atc_top,build/eco/slice/views/atc_slice.lef build/eco/tracker/views/atc_tracker.lef))

build/eco/tracker/views/atc_tracker.lef: $(ECO_A)/tracker/views/atc_tracker.lef
	rm -rf build/eco/tracker/views
	mkdir -p build/eco/tracker
	cp -r $(ECO_A)/tracker/views build/eco/tracker/views
	cp constraints/atc_tracker.func.sdc constraints/atc_tracker.shift.sdc build/eco/tracker/views/

ECO_VIEWS := $(foreach level,slice tracker top,build/eco/$(level)/views/atc_$(level).lef)

.PHONY: eco-views handoff-b signoff-b checks-b frozen-except

# The project's own scripts on the B stepping: scan shift through every chain of the B slice and of the B top
# with its B slices and A tracker, against chain lengths that count the spare flops that the ECO stitched in, and flat timing of the B top over the B slices in both modes at every corner
build/eco/%/scan_chains.txt: $(ECO_A)/%/scan_chains.txt eco/chains.py FORCE
	python3 eco/chains.py $< build/eco/$*/eco.log build/eco/$*/check.log $@

SCAN_NETLIST_b_slice_atc_slice := build/eco/slice/eco.v
SCAN_CHAINS_b_slice_atc_slice := build/eco/slice/scan_chains.txt
SCAN_NETLIST_b_top_atc_top := build/eco/top/eco.v
SCAN_NETLIST_b_top_atc_slice := build/eco/slice/eco.v
SCAN_NETLIST_b_top_atc_tracker := $(ECO_A)/tracker/11_finish.v
SCAN_CHAINS_b_top_atc_top := build/eco/top/scan_chains.txt
SCAN_CHAINS_b_top_atc_slice := build/eco/slice/scan_chains.txt
SCAN_CHAINS_b_top_atc_tracker := $(ECO_A)/tracker/scan_chains.txt
SCAN_DEFINES_b_top := -DSCAN_TWO_CLOCKS

scan-b_slice: build/eco/slice/scan_chains.txt
scan-b_top: build/eco/slice/scan_chains.txt build/eco/top/scan_chains.txt

$(eval $(call scan_level,b_slice,atc_slice))
$(eval $(call scan_level,b_top,atc_top atc_slice atc_tracker))

ECO_FLAT_INPUTS := $(foreach level,top slice tracker,build/eco/$(level)/views/atc_$(level).v \
    $(foreach corner,$(CHECKS_CORNERS),build/eco/$(level)/views/atc_$(level).$(corner).spef))

$(eval $(call flat_timing,flat-timing-b,$(ECO_FLAT_INPUTS),flat_b,flat_timing_b.txt))

# The project's own scripts on the B stepping: scan shift, flat timing, and both B layouts' equivalence proofs
checks-b:
	@failed=0; \
	for target in scan-b_slice scan-b_top flat-timing-b equiv-eco-slice equiv-eco-top; do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks-b: $$failed of 5 failed"; exit 1; fi; \
	echo "checks-b: passed"

eco-views: $(ECO_VIEWS)

# Build the B stepping from the routed A databases: both ECOs, their checks, and every level's GDS and views
handoff-b: eco-check eco-views
	@echo "handoff-b: B stepping layouts and views in build/eco"

# The ECO stage writes the B layout's DEF and netlist with its database
build/eco/slice/11_finish.def build/eco/slice/eco.v: build/eco/slice/eco.odb ;
build/eco/top/11_finish.def build/eco/top/eco.v: build/eco/top/eco.odb ;

# Copy the nets whose M1 or V1 each ECO changed into its B configuration's frozen exceptions
frozen-except: build/eco/slice/11_finish.def build/eco/top/11_finish.def
	python3 eco/frozen_except.py $(ECO_A)/slice/11_finish.def build/eco/slice/11_finish.def signoff/atc_slice_b.toml
	python3 eco/frozen_except.py $(ECO_A)/top/11_finish.def build/eco/top/11_finish.def signoff/atc_top_b.toml

# Sign off both B levels, slice first, and run the ECO check and the B stepping's own scripts, counting every
# failure
signoff-b: eco-slice eco-top eco-views build/eco/tracker/atc_tracker.gds
	python3 flow/bump_sources.py $(ECO_A)/top/bump_sources.toml signoff/atc_top_b.toml --check
	python3 eco/frozen_except.py $(ECO_A)/slice/11_finish.def build/eco/slice/11_finish.def signoff/atc_slice_b.toml --check
	python3 eco/frozen_except.py $(ECO_A)/top/11_finish.def build/eco/top/11_finish.def signoff/atc_top_b.toml --check
	@failed=0; \
	for level in atc_slice_b atc_top_b; do \
	    signoff run signoff/$$level.toml -D a_build=$(ECO_A) || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory eco-check || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks-b || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "signoff-b: $$failed of 4 steps failed"; exit 1; fi
