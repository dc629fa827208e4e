# Synthesis and placement flow

FLOW_LEVELS := slice tracker top
FLOW_THREADS := 4
FLOW_CORNERS := SS TT FF

GATESYN := gatesyn
LAYPNR := laypnr -threads $(FLOW_THREADS) -no_splash -exit
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_splash -exit

# Run one of the project's layout scripts with its log; $(1) is the log and $(2) the script
layout_script = $(LAYPNR) -log $(1) $(2) > /dev/null

# Layout sessions for the ECO stage
ECO_SESSION := $(LAYPNR)

.PHONY: FORCE eco-synth-slice eco-synth-top $(foreach level,$(FLOW_LEVELS),synth-$(level) floorplan-$(level) gplace-$(level) place-$(level) abstract-$(level) picture-$(level) check-$(level) cts-$(level) route-$(level) gds-$(level) views-$(level))

FORCE:

# Write the checksums of a stamp's inputs, touching the stamp only when they change
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

FLOW_RTL := $(sort $(wildcard rtl/*.v))
FLOW_COMMON := flow/open.tcl flow/settings.tcl

# Stages of one level; $(1) is the folder name and $(2) the module
define flow_level

build/$(1)/synth.sum: FORCE $(FLOW_RTL) constraints/$(2).func.sdc tools/synth.tcl
	$$(checksum)

build/$(1)/synth.v: build/$(1)/synth.sum
	@echo "synthesis of $(2)"
	$(GATESYN) tools/synth.tcl $(2) build/$(1) > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; exit 1)
	@grep -h FLOW-040 build/$(1)/synth.log || true

build/$(1)/1_floorplan.sum: FORCE build/$(1)/synth.v flow/floorplan_$(1).tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON) constraints/$(2).func.sdc $(3)
	$$(checksum)

build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.sum
	@echo "floorplan of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/1_floorplan.log flow/floorplan_$(1).tcl > /dev/null

build/$(1)/2_power.sum: FORCE build/$(1)/1_floorplan.odb flow/power.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/2_power.odb: build/$(1)/2_power.sum
	@echo "power grid of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/2_power.log flow/power.tcl > /dev/null

build/$(1)/3_taps.sum: FORCE build/$(1)/2_power.odb flow/taps.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/3_taps.odb: build/$(1)/3_taps.sum
	@echo "taps of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/3_taps.log flow/taps.tcl > /dev/null

build/$(1)/4_scan_swap.sum: FORCE build/$(1)/3_taps.odb flow/scan_swap.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/4_scan_swap.odb: build/$(1)/4_scan_swap.sum
	@echo "scan swap of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/4_scan_swap.log flow/scan_swap.tcl > /dev/null

build/$(1)/5_spares.sum: FORCE build/$(1)/4_scan_swap.odb flow/spares.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/5_spares.odb: build/$(1)/5_spares.sum
	@echo "spare cells of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/5_spares.log flow/spares.tcl > /dev/null

build/$(1)/6_global_place.sum: FORCE build/$(1)/5_spares.odb flow/global_place.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/6_global_place.odb: build/$(1)/6_global_place.sum
	@echo "global placement of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/6_global_place.log flow/global_place.tcl > /dev/null

# Stop on an open endpoint, a constraint that matches nothing, a bad macro or an open supply
build/$(1)/6_checks.sum: FORCE build/$(1)/6_global_place.odb flow/check_setup.tcl tools/strict_checks.tcl constraints/$(2).func.sdc $(FLOW_COMMON)
	$$(checksum)

build/$(1)/6_checks.ok: build/$(1)/6_checks.sum
	@echo "setup, macro and supply checks of $(2)"
	STAGE=6_global_place LEVEL=$(2) BUILD=build/$(1) laypnr --no-guess -threads $(FLOW_THREADS) -no_splash -exit -log build/$(1)/6_checks.log tools/strict_checks.tcl > /dev/null \
		|| (grep -E "ERROR|fail|macro|supply" build/$(1)/6_checks.log | head -20; exit 1)
	touch $$@

build/$(1)/7_scan_stitch.sum: FORCE build/$(1)/6_checks.ok build/$(1)/6_global_place.odb flow/scan_stitch.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/7_scan_stitch.odb: build/$(1)/7_scan_stitch.sum
	@echo "scan stitching of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/7_scan_stitch.log flow/scan_stitch.tcl > /dev/null

build/$(1)/8_detail_place.sum: FORCE build/$(1)/7_scan_stitch.odb flow/detail_place.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/8_detail_place.odb: build/$(1)/8_detail_place.sum
	@echo "detailed placement of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/8_detail_place.log flow/detail_place.tcl > /dev/null
	@head -3 build/$(1)/8_detail_place.timing.txt

build/$(1)/check.sum: FORCE build/$(1)/8_detail_place.odb flow/check_floorplan.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON)
	$$(checksum)

build/$(1)/check.txt: build/$(1)/check.sum
	@echo "floorplan and scan check of $(2)"
	LEVEL=$(2) BUILD=build/$(1) STAGE=8_detail_place $(LAYPNR) -log build/$(1)/check.log flow/check_floorplan.tcl > /dev/null \
		|| (grep -E "^(fail|FAIL)" build/$(1)/check.log; exit 1)

build/$(1)/picture.sum: FORCE build/$(1)/8_detail_place.odb flow/picture.tcl
	$$(checksum)

build/$(1)/layout.png: build/$(1)/picture.sum
	@echo "picture of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(OPENROAD) -log build/$(1)/picture.log flow/picture.tcl > /dev/null

synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/3_taps.odb
gplace-$(1): build/$(1)/6_checks.ok
place-$(1): build/$(1)/8_detail_place.odb
check-$(1): build/$(1)/check.txt
picture-$(1): build/$(1)/layout.png

endef

# Clock tree, routing, GDS and hand-off views of one level; $(3) holds the routed partitions' views and
# $(4) their layouts
define flow_finish

build/$(1)/9_clock_tree.sum: FORCE build/$(1)/8_detail_place.odb flow/clock_tree.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON) constraints/$(2).func.sdc $(3)
	$$(checksum)

build/$(1)/9_clock_tree.odb: build/$(1)/9_clock_tree.sum
	@echo "clock tree of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/9_clock_tree.log flow/clock_tree.tcl > /dev/null
	@grep -E "^(worst|tns)" build/$(1)/9_clock_tree.timing.txt | tail -3

build/$(1)/10_route.sum: FORCE build/$(1)/9_clock_tree.odb flow/route.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON) constraints/$(2).func.sdc
	$$(checksum)

build/$(1)/10_route.odb: build/$(1)/10_route.sum
	@echo "routing of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/10_route.log flow/route.tcl > /dev/null
	@grep -E "^global route" build/$(1)/10_route.log

build/$(1)/11_finish.sum: FORCE build/$(1)/10_route.odb flow/finish.tcl flow/$(2).tcl $(wildcard tools/hooks/$(2).tcl) $(FLOW_COMMON) constraints/$(2).func.sdc
	$$(checksum)

build/$(1)/11_finish.odb: build/$(1)/11_finish.sum
	@echo "fill and final checks of $(2)"
	LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/11_finish.log flow/finish.tcl > /dev/null
	@grep -E "^final" build/$(1)/11_finish.log

$(foreach corner,$(FLOW_CORNERS),build/$(1)/views/$(2).$(corner).lib): build/$(1)/views/$(2).lef

build/$(1)/views.sum: FORCE build/$(1)/11_finish.odb flow/views.tcl flow/timing.tcl $(FLOW_COMMON) constraints/$(2).func.sdc
	$$(checksum)

build/$(1)/views/$(2).lef: build/$(1)/views.sum
	@echo "hand-off views and corner timing of $(2)"
	$$(foreach corner,$(FLOW_CORNERS),CORNER=$$(corner) LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/views.$$(corner).log flow/views.tcl > /dev/null &&) true
	$$(foreach corner,$(FLOW_CORNERS),CORNER=$$(corner) LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/timing.$$(corner).log flow/timing.tcl > /dev/null &&) true
	@grep -hE "^(SS|TT|FF):" $$(foreach corner,$(FLOW_CORNERS),build/$(1)/timing.$$(corner).log)

build/$(1)/gds.sum: FORCE build/$(1)/11_finish.odb flow/gds.py $(4)
	$$(checksum)

build/$(1)/$(2).gds: build/$(1)/gds.sum
	@echo "GDS of $(2)"
	LEVEL=$(2) BUILD=build/$(1) klayout -b -r flow/gds.py > build/$(1)/gds.log 2>&1 || (tail -5 build/$(1)/gds.log; exit 1)
	@grep -h "^gds: wrote" build/$(1)/gds.log

build/$(1)/routed_picture.sum: FORCE build/$(1)/11_finish.odb flow/picture.tcl
	$$(checksum)

build/$(1)/routed.png: build/$(1)/routed_picture.sum
	@echo "routed picture of $(2)"
	STAGE=11_finish LEVEL=$(2) BUILD=build/$(1) $(OPENROAD) -log build/$(1)/routed_picture.log flow/picture.tcl > /dev/null

cts-$(1): build/$(1)/9_clock_tree.odb
route-$(1): build/$(1)/11_finish.odb
gds-$(1): build/$(1)/$(2).gds
views-$(1): build/$(1)/views/$(2).lef build/$(1)/$(2).gds build/$(1)/routed.png

endef

# Synthesis of a level's B stepping RTL, the copy of rtl/ that eco/eco.mk patches in build/eco/rtl.
# Registers keep their names, so the netlist can be compared with the A stepping's register by register.
define flow_eco_synth

build/eco/$(1)/synth.sum: FORCE build/eco/rtl/patched.txt constraints/$(2).func.sdc tools/synth.tcl
	$$(checksum)

build/eco/$(1)/synth.v: build/eco/$(1)/synth.sum
	@echo "synthesis of $(2), B stepping"
	$(GATESYN) tools/synth.tcl $(2) build/eco/$(1) build/eco/rtl > build/eco/$(1)/synth.log 2>&1 || (tail -20 build/eco/$(1)/synth.log; exit 1)
	@grep -h FLOW-040 build/eco/$(1)/synth.log || true

eco-synth-$(1): build/eco/$(1)/synth.v

endef

# Partition views for the top: the LEF of the placed block and one Liberty file per corner, each from its own session
define flow_abstract

build/$(1)/abstract.sum: FORCE build/$(1)/8_detail_place.odb flow/abstract.tcl constraints/$(2).func.sdc $(FLOW_COMMON)
	$$(checksum)

build/$(1)/$(2).lef: build/$(1)/abstract.sum
	@echo "abstract of $(2)"
	$$(foreach corner,$(FLOW_CORNERS),CORNER=$$(corner) LEVEL=$(2) BUILD=build/$(1) $(LAYPNR) -log build/$(1)/abstract.$$(corner).log flow/abstract.tcl > /dev/null &&) true

$(foreach corner,$(FLOW_CORNERS),build/$(1)/$(2).$(corner).lib): build/$(1)/$(2).lef

abstract-$(1): build/$(1)/$(2).lef

endef

FLOW_ABSTRACTS := build/slice/atc_slice.lef build/slice/atc_slice.SS.lib build/tracker/atc_tracker.lef build/tracker/atc_tracker.SS.lib

$(eval $(call flow_level,slice,atc_slice))
$(eval $(call flow_level,tracker,atc_tracker))
$(eval $(call flow_level,top,atc_top,$(FLOW_ABSTRACTS)))
$(eval $(call flow_eco_synth,slice,atc_slice))
$(eval $(call flow_eco_synth,top,atc_top))
$(eval $(call flow_abstract,slice,atc_slice))
$(eval $(call flow_abstract,tracker,atc_tracker))

FLOW_ROUTED_VIEWS := $(foreach corner,$(FLOW_CORNERS),build/slice/views/atc_slice.$(corner).lib build/tracker/views/atc_tracker.$(corner).lib)
FLOW_ROUTED_LAYOUTS := build/slice/atc_slice.gds build/tracker/atc_tracker.gds

$(eval $(call flow_finish,slice,atc_slice))
$(eval $(call flow_finish,tracker,atc_tracker))
$(eval $(call flow_finish,top,atc_top,$(FLOW_ROUTED_VIEWS),$(FLOW_ROUTED_LAYOUTS)))

# Hand-off views of every level
handoff: $(foreach level,$(FLOW_LEVELS),views-$(level))

# A trial of one level from a stage on, outside the make flow: make trial LEVEL=slice FROM=6_global_place
# NAME=name SETTINGS=file runs that stage and every later one to 11_finish in build/trial/NAME, from the
# checkpoint before it in build/LEVEL (or BASE), with the settings in the file over the level's own, then counts
# the placed cells by origin. The top's trials read the partitions' views from VIEWS (default build).
TRIAL_STAGES := 6_global_place:global_place 7_scan_stitch:scan_stitch 8_detail_place:detail_place \
    9_clock_tree:clock_tree 10_route:route 11_finish:finish
TRIAL_BEFORE := 6_global_place:5_spares 7_scan_stitch:6_global_place 8_detail_place:7_scan_stitch \
    9_clock_tree:8_detail_place 10_route:9_clock_tree 11_finish:10_route

.PHONY: trial
trial:
	@test -n "$(LEVEL)" -a -n "$(FROM)" -a -n "$(NAME)" || { echo "trial: give LEVEL, FROM and NAME"; exit 1; }
	@test -z "$(SETTINGS)" -o -f "$(SETTINGS)" || { echo "trial: no settings file $(SETTINGS)"; exit 1; }
	@before=$(patsubst $(FROM):%,%,$(filter $(FROM):%,$(TRIAL_BEFORE))); \
	test -n "$$before" || { echo "trial: no stage $(FROM)"; exit 1; }; \
	rm -rf build/trial/$(NAME); mkdir -p build/trial/$(NAME)/origins; \
	base=$(or $(BASE),build/$(LEVEL)); \
	cp $$base/origins/*.txt build/trial/$(NAME)/origins/ 2>/dev/null; \
	cp $$base/$$before.odb build/trial/$(NAME)/ || exit 1; \
	test ! -f $$base/scan_chains.txt || cp $$base/scan_chains.txt build/trial/$(NAME)/; \
	started=0; \
	for item in $(TRIAL_STAGES); do \
	    stage=$${item%%:*}; script=$${item##*:}; \
	    test "$$stage" = "$(FROM)" && started=1; \
	    test $$started = 1 || continue; \
	    echo "trial $(NAME): $$stage"; \
	    VIEWS=$(or $(VIEWS),build) TRIAL_SETTINGS=$(abspath $(SETTINGS)) LEVEL=atc_$(LEVEL) BUILD=build/trial/$(NAME) \
	        $(LAYPNR) -log build/trial/$(NAME)/$$stage.log flow/$$script.tcl > /dev/null \
	        || { tail -5 build/trial/$(NAME)/$$stage.log; exit 1; }; \
	    grep -hE "^(global route|detailed route|final|clock tree:|decision)" build/trial/$(NAME)/$$stage.log || true; \
	done; \
	for stage in 6_global_place 7_scan_stitch 8_detail_place 9_clock_tree 10_route; do \
	    test -f build/trial/$(NAME)/$$stage.odb || continue; \
	    STAGE=$$stage LEVEL=atc_$(LEVEL) BUILD=build/trial/$(NAME) \
	        $(call layout_script,build/trial/$(NAME)/origins/$$stage.log,flow/cell_origins.tcl) || exit 1; \
	done; \
	LEVEL=atc_$(LEVEL) BUILD=build/trial/$(NAME) \
	    $(call layout_script,build/trial/$(NAME)/cell_origins.log,flow/cell_origins.tcl) || exit 1; \
	cat build/trial/$(NAME)/cell_origins.txt
