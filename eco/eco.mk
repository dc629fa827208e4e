# B stepping: metal-only changes on the routed A databases

ECO_A ?= build
ECO_PATCHES ?= $(sort $(wildcard eco/*.rtl.patch))

.PHONY: eco-rtl eco-cone-slice eco-cone-top eco-slice eco-top eco-check

# Copy the RTL and apply the patches
build/eco/rtl.sum: FORCE $(FLOW_RTL) $(ECO_PATCHES)
	$(checksum)

build/eco/rtl/patched.txt: build/eco/rtl.sum
	@echo "B stepping RTL: $(words $(ECO_PATCHES)) patches"
	rm -rf build/eco/rtl
	mkdir -p build/eco/rtl
	cp rtl/*.v build/eco/rtl/
	$(foreach patch,$(ECO_PATCHES),patch -s -d build/eco -p1 < $(patch) &&) true
	echo $(ECO_PATCHES) > $@

eco-rtl: build/eco/rtl/patched.txt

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
