# Sign-off scripts of the project's own

CHECKS_DIR := build/checks
CHECKS_THREADS := 4
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_LAYPNR := laypnr -threads $(CHECKS_THREADS) -no_splash -exit
CHECKS_POPPY := poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
CHECKS_CORNERS := SS TT FF
CHECKS_MODES := func shift

CHECKS_FOLDER_atc_top := top
CHECKS_FOLDER_atc_slice := slice
CHECKS_FOLDER_atc_tracker := tracker

.PHONY: checks scan-slice scan-tracker scan-top xcheck flat-timing targets

checks: scan-slice scan-tracker scan-top xcheck flat-timing targets equiv-top

# Copy a build output into the checks folder when its content changed, and stop when it is missing
checks_copy = { { test -f $(1) && mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp $(1) $(2); }; } || { echo "checks: missing $(1)"; false; }; }

# Cell models made from the slow-corner Liberty of every threshold flavor
CHECKS_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(CHECKS_DIR)/cells/liberty_cells.v:
	@mkdir -p $(@D)
	@echo "checks: cell models from the kit's Liberty"
	yosys -q -p "$(foreach lib,$(CHECKS_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	    > $(@D)/liberty_cells.log 2>&1 || { tail -5 $(@D)/liberty_cells.log; exit 1; }
	mv $@.new $@

# The kit's Verilog models exist for RVT only. Give each flavor its own copy, with names on the primitive
# instances, which the simulator requires.
$(CHECKS_DIR)/cells/kit/models.done:
	@mkdir -p $(@D)
	@echo "checks: the kit's cell models for every threshold flavor"
	@for file in $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	    test -f $$file || { echo "checks: no cell models in $(CHECKS_PLATFORM)/verilog/stdcell"; exit 1; }; \
	    for flavor in R:RVT L:LVT SL:SLVT; do \
	        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavor%%:*}/g" -e 's/^(\s*)(altos_[a-z0-9_]+)\s*\(/\1\2 u_\2 (/' \
	            $$file > $(@D)/$$(basename $$file | sed "s/RVT/$${flavor##*:}/"); \
	    done; \
	done
	touch $@

# Scan shift through every chain of a level's final netlist, in Verilator; $(1) is the level and $(2) its modules,
# the first of them on top. SCAN_NETLIST_$(1)_MODULE and SCAN_CHAINS_$(1)_MODULE name other inputs than the A
# build's final netlist and chain lengths, as the B stepping's checks do.
scan_netlist = $(or $(SCAN_NETLIST_$(1)_$(2)),build/$(CHECKS_FOLDER_$(2))/11_finish.v)
scan_chains = $(or $(SCAN_CHAINS_$(1)_$(2)),build/$(CHECKS_FOLDER_$(2))/scan_chains.txt)

define scan_level
scan-$(1): $(CHECKS_DIR)/cells/liberty_cells.v
	@echo "scan: $(1), copying the final netlists"
	@rm -f $(CHECKS_DIR)/scan_$(1).txt
	@mkdir -p $(CHECKS_DIR)/scan_$(1)/net
	@$(foreach module,$(2),$(call checks_copy,$(call scan_netlist,$(1),$(module)),$(CHECKS_DIR)/scan_$(1)/in/$(module).v) && \
	    $(call checks_copy,$(call scan_chains,$(1),$(module)),$(CHECKS_DIR)/scan_$(1)/in/$(module).chains.txt) &&) true \
	    || { echo "fail   scan_$(1)  missing input" > $(CHECKS_DIR)/scan_$(1).txt; exit 1; }
	python3 tb/atc_scan_prep.py --top $(firstword $(2)) --out $(CHECKS_DIR)/scan_$(1) \
	    --cells $(CHECKS_DIR)/cells/liberty_cells.v $(foreach model,$(wildcard sim/cells/ICG*.v),--cells $(model)) \
	    $(foreach model,$(wildcard sim/models/*.v),--cells $(model)) \
	    $(foreach module,$(2),--netlist $(CHECKS_DIR)/scan_$(1)/in/$(module).v=$(CHECKS_DIR)/scan_$(1)/net/$(module).v \
	        --lengths $(module)=$(CHECKS_DIR)/scan_$(1)/in/$(module).chains.txt) \
	    || { echo "fail   scan_$(1)  chains disagree with the netlist" > $(CHECKS_DIR)/scan_$(1).txt; exit 1; }
	@binary=$(CHECKS_DIR)/scan_$(1)/obj/Vatc_scan_tb; \
	if [ ! -x $$$$binary ] || [ -n "$$$$(find $(CHECKS_DIR)/scan_$(1)/net tb/atc_scan_tb.sv $(CHECKS_DIR)/cells/liberty_cells.v -newer $$$$binary)" ]; then \
	    echo "scan: building $(firstword $(2)) in Verilator, several minutes at the top"; \
	    timeout 3600 verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	        --x-assign unique --x-initial unique --top-module atc_scan_tb \
	        -DSCAN_DUT=$(firstword $(2)) $(SCAN_DEFINES_$(1)) -f $(CHECKS_DIR)/scan_$(1)/chains.f \
	        --Mdir $(CHECKS_DIR)/scan_$(1)/obj tb/atc_scan_tb.sv $(foreach module,$(2),$(CHECKS_DIR)/scan_$(1)/net/$(module).v) \
	        $(CHECKS_DIR)/cells/liberty_cells.v $(wildcard sim/cells/ICG*.v) $(wildcard sim/models/*.v) \
	        > $(CHECKS_DIR)/scan_$(1)/build.log 2>&1 \
	        || { tail -20 $(CHECKS_DIR)/scan_$(1)/build.log; echo "fail   scan_$(1)  no build" > $(CHECKS_DIR)/scan_$(1).txt; exit 1; }; \
	fi
	@echo "scan: shifting $(1) at the 10 ns shift period"
	@timeout 600 $(CHECKS_DIR)/scan_$(1)/obj/Vatc_scan_tb +lengths=$(CHECKS_DIR)/scan_$(1)/lengths.memh \
	    +polarity=$(CHECKS_DIR)/scan_$(1)/polarity.memh +verilator+rand+reset+2 +verilator+seed+1 \
	    > $(CHECKS_DIR)/scan_$(1)/run.log 2>&1; status=$$$$?; \
	grep -E "^scan: chain|^  chain" $(CHECKS_DIR)/scan_$(1)/run.log; \
	verdict=$$$$(grep -E "^SCAN" $(CHECKS_DIR)/scan_$(1)/run.log | tail -n 1); \
	if [ $$$$status -eq 0 ] && echo "$$$$verdict" | grep -q "^SCAN PASS"; then \
	    echo "pass   scan_$(1)  $$$${verdict#SCAN PASS: }" > $(CHECKS_DIR)/scan_$(1).txt; echo "scan: $(1) passed"; \
	else \
	    echo "fail   scan_$(1)  exit $$$$status, $$$${verdict:-no verdict}" > $(CHECKS_DIR)/scan_$(1).txt; \
	    echo "scan: $(1) FAILED, see $(CHECKS_DIR)/scan_$(1)/run.log"; exit 1; \
	fi
endef

SCAN_DEFINES_top := -DSCAN_TWO_CLOCKS

$(eval $(call scan_level,slice,atc_slice))
$(eval $(call scan_level,tracker,atc_tracker))
$(eval $(call scan_level,top,atc_top atc_slice atc_tracker))

# Judge a four-state run by its exit and its last verdict line; $(1) is the log
define xcheck_verdict
status=$$?; \
grep -E "^xcheck: [0-9]+ cycles|^XCHECK" $(1); \
if [ $$status -eq 0 ] && [ "$$(grep -E '^XCHECK' $(1) | tail -n 1)" = "XCHECK PASS" ]; then \
    echo "pass   $(2)" >> $(CHECKS_DIR)/xcheck.txt; \
else \
    echo "fail   $(2)  exit $$status, see $(1)" >> $(CHECKS_DIR)/xcheck.txt; failed=1; \
fi
endef

# Four-state reset check of the top, on its RTL and on its final netlist with the kit's cell models
xcheck: $(CHECKS_DIR)/cells/kit/models.done
	@mkdir -p $(CHECKS_DIR)/xcheck/net
	@rm -f $(CHECKS_DIR)/xcheck.txt
	@$(foreach module,atc_top atc_slice atc_tracker,$(call checks_copy,build/$(CHECKS_FOLDER_$(module))/11_finish.v,$(CHECKS_DIR)/xcheck/in/$(module).v) && \
	    grep -vE '^ (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(CHECKS_DIR)/xcheck/in/$(module).v > $(CHECKS_DIR)/xcheck/net/$(module).v &&) true \
	    || { echo "fail   xcheck_netlist  missing input" > $(CHECKS_DIR)/xcheck.txt; exit 1; }
	@failed=0; \
	echo "xcheck: RTL of atc_top in four states"; \
	timeout 900 $(CHECKS_POPPY) -I tb -top atc_xcheck_tb tb/atc_xcheck_tb.sv $(wildcard rtl/*.v) $(wildcard sim/models/*.v) \
	    $(wildcard sim/cells/*.v) > $(CHECKS_DIR)/xcheck/rtl.log 2>&1; \
	$(call xcheck_verdict,$(CHECKS_DIR)/xcheck/rtl.log,xcheck_rtl); \
	echo "xcheck: final netlist of atc_top in four states"; \
	timeout 1800 $(CHECKS_POPPY) -nospecify -top atc_xcheck_tb tb/atc_xcheck_tb.sv \
	    $(CHECKS_DIR)/xcheck/net/atc_top.v $(CHECKS_DIR)/xcheck/net/atc_slice.v $(CHECKS_DIR)/xcheck/net/atc_tracker.v \
	    $(CHECKS_DIR)/cells/kit/*.v $(wildcard sim/models/*.v) > $(CHECKS_DIR)/xcheck/netlist.log 2>&1; \
	$(call xcheck_verdict,$(CHECKS_DIR)/xcheck/netlist.log,xcheck_netlist); \
	cat $(CHECKS_DIR)/xcheck.txt; \
	[ $$failed -eq 0 ] || { echo "xcheck: FAILED"; exit 1; }

# Flat timing of the top over the partitions' netlists and parasitics, one session for each mode and corner;
# $(1) is the target, $(2) the hand-off views, $(3) the checks subfolder and $(4) the results file
CHECKS_FLAT_INPUTS := $(foreach level,top slice tracker,build/$(level)/views/atc_$(level).v \
    $(foreach corner,$(CHECKS_CORNERS),build/$(level)/views/atc_$(level).$(corner).spef))

define flat_timing
$(1):
	@echo "flat timing: copying the hand-off views"
	@rm -f $(CHECKS_DIR)/$(4)
	@$$(foreach file,$(2),$$(call checks_copy,$$(file),$(CHECKS_DIR)/$(3)/in/$$(notdir $$(file))) &&) true \
	    || { echo "fail   flat_inputs  missing hand-off views" > $(CHECKS_DIR)/$(4); exit 1; }
	@for mode in $(CHECKS_MODES); do \
	    for corner in $(CHECKS_CORNERS); do \
	        report=$(CHECKS_DIR)/$(3)/$$$$mode.$$$$corner.txt; \
	        rm -f $$$$report; \
	        echo "flat timing: $$$$mode mode at $$$$corner"; \
	        CORNER=$$$$corner MODE=$$$$mode INPUTS=$(CHECKS_DIR)/$(3)/in REPORT=$$$$report timeout 1800 \
	            $(CHECKS_LAYPNR) -log $(CHECKS_DIR)/$(3)/$$$$mode.$$$$corner.log flow/flat_timing.tcl > /dev/null; \
	        status=$$$$?; \
	        if [ -s $$$$report ]; then \
	            cat $$$$report >> $(CHECKS_DIR)/$(4); \
	        else \
	            echo "fail   flat_session_$$$${mode}_$$$$corner  exit $$$$status, no results" >> $(CHECKS_DIR)/$(4); \
	        fi; \
	        if [ $$$$status -ne 0 ] && ! grep -q "^fail" $$$$report 2>/dev/null; then \
	            echo "fail   flat_session_$$$${mode}_$$$$corner  exit $$$$status" >> $(CHECKS_DIR)/$(4); \
	        fi; \
	    done; \
	done
	@cat $(CHECKS_DIR)/$(4)
	@! grep -q "^fail" $(CHECKS_DIR)/$(4) || { echo "flat timing: FAILED"; exit 1; }
endef

$(eval $(call flat_timing,flat-timing,$(CHECKS_FLAT_INPUTS),flat,flat_timing.txt))

# Targets that sign-off does not measure: the floorplan check on each final layout without its fill, then the
# outline, the channels and the IR-drop shares
targets:
	@rm -f $(CHECKS_DIR)/targets.txt $(CHECKS_DIR)/targets/targets.txt
	@for level in slice tracker top; do \
	    folder=$(CHECKS_DIR)/targets/$$level; \
	    mkdir -p $$folder; \
	    rm -f $$folder/check.txt $$folder/final.odb; \
	    echo "targets: $$level, copying the final layout"; \
	    test -f build/$$level/11_finish.odb || { echo "targets: missing build/$$level/11_finish.odb"; continue; }; \
	    cmp -s build/$$level/11_finish.odb $$folder/11_finish.odb || cp build/$$level/11_finish.odb $$folder/11_finish.odb; \
	    STRIP=$$folder/11_finish.odb STRIPPED=$$folder/final.odb TARGETS=$(CHECKS_DIR)/targets \
	        timeout 900 $(CHECKS_LAYPNR) -log $$folder/strip.log flow/check_targets.tcl > /dev/null \
	        || { echo "targets: could not strip the fill of $$level"; continue; }; \
	    echo "targets: floorplan check of $$level"; \
	    LEVEL=atc_$$level BUILD=$$folder STAGE=final timeout 1800 \
	        $(CHECKS_LAYPNR) -log $$folder/check.log flow/check_floorplan.tcl > /dev/null || true; \
	done
	@TARGETS=$(CHECKS_DIR)/targets timeout 900 $(CHECKS_LAYPNR) -log $(CHECKS_DIR)/targets/targets.log \
	    flow/check_targets.tcl > /dev/null; status=$$?; \
	if [ -s $(CHECKS_DIR)/targets/targets.txt ]; then \
	    cp $(CHECKS_DIR)/targets/targets.txt $(CHECKS_DIR)/targets.txt; \
	else \
	    echo "fail   targets_session  exit $$status, no results" > $(CHECKS_DIR)/targets.txt; \
	fi; \
	cat $(CHECKS_DIR)/targets.txt; \
	[ $$status -eq 0 ] && ! grep -q "^fail" $(CHECKS_DIR)/targets.txt || { echo "targets: FAILED"; exit 1; }
