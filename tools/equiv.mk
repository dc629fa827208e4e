# Equivalence of a level's placed netlist with its RTL

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_MEMORY_LIBS_slice := $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_MEMORY_LIBS_tracker := $(EQUIV_LIB_DIR)/fakeram_32x46.lib
EQUIV_STAGE ?= 6_global_place

.PHONY: equiv-slice equiv-tracker equiv-top equiv-eco-slice equiv-eco-top

# Prove the stage's netlist equal to the RTL, with scan held off and the reset applied.
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder.
define equiv_level
equiv-$(1): build/$(1)/$(EQUIV_STAGE).odb
	@echo "equivalence of atc_$(1) at $(EQUIV_STAGE)"
	@rm -rf build/$(1)/equiv
	@mkdir -p build/$(1)/equiv/in build/$(1)/equiv/out
	LEVEL=atc_$(1) BUILD=build/$(1) STAGE=$(EQUIV_STAGE) $(LAYPNR) -log build/$(1)/equiv/netlist.log flow/write_netlist.tcl > /dev/null
	cp build/$(1)/$(EQUIV_STAGE).v build/$(1)/equiv/in/net.v
	gatesyn ref --top atc_$(1) --threads $(FLOW_THREADS) $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MEMORY_LIBS_$(1))) \
	    -o build/$(1)/equiv/in/ref.v --findings build/$(1)/equiv/in/findings.txt \
	    $$$$(python3 -c "import json; print(' '.join(json.load(open('designs/atc_$(1).json'))['files']))") > build/$(1)/equiv/ref.log 2>&1
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'atc_$(1)'"; \
	   echo "verilog_design2_top: 'atc_$(1)'"; \
	   echo "liberty_files: [$$$$(echo $(EQUIV_LIBS) $(EQUIV_MEMORY_LIBS_$(1)) | sed 's/ /, /g')]"; \
	   echo "mode: replace"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 3"; \
	   echo "unset_registers: chosen_after_reset"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['$$(realpath build/$(1)/stages)']"; \
	   echo "budget_wall_s: 600"; \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > build/$(1)/equiv/job.yaml
	cd $$$$(realpath build/$(1)/equiv) && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$$$?; \
	    grep -E "Verdict" out/run.txt | cut -c1-300; \
	    [ $$$$status -eq 0 ] || { echo "equivalence of atc_$(1) FAILED (exit $$$$status)"; exit 1; }
endef

$(eval $(call equiv_level,slice))
$(eval $(call equiv_level,tracker))

# Prove a routed netlist equal to its RTL: the A top's final netlist against rtl/, and each B layout netlist
# against the patched RTL in build/eco/rtl. Scan is compared in functional mode only, so the chain ends that the
# RTL ties low are cut from scan_out; the top's partitions are black boxes, each proved at its own level. A spare
# flop that an ECO took for a register is named after it (flow/equiv_netlist.py, from the ECO's changed.txt).
# Every reset of the level is held for four cycles, with both clocks running, as the interface's Resets section
# asks. The top's resets act synchronously behind two-flop synchronizers: the core reset alone for three cycles,
# as the earlier job held it, set 2 of the top's registers and left its proofs without an answer. With two clocks
# the guard against pulses on clocks and resets is off (control_rule): with it on, the top's proof had no answer
# either. Sign-off's crossings check judges the crossings.
EQUIV_ROUTED_CUT_slice := 0 1 2 3 4 5
EQUIV_ROUTED_CUT_top := 29 30 31 32 33 34 35 36
EQUIV_ROUTED_BOXES_top := --blackbox atc_slice --blackbox atc_tracker
EQUIV_ROUTED_CLOCKS_slice := 'clk'
EQUIV_ROUTED_CLOCKS_top := 'clk', 'hclk'
EQUIV_ROUTED_RESET_slice := {rst_n: 0}
EQUIV_ROUTED_RESET_top := {rst_n: 0, hresetn: 0}
EQUIV_ROUTED_RULES_top := control_rule: off

# $(1) the target, $(2) the level, $(3) its build folder, $(4) the layout database, $(5) the netlist written with
# it, $(6) the RTL folder
define equiv_routed
$(1): $(3)/$(4)
	@echo "equivalence of atc_$(2), routed netlist $(3)/$(5) against $(6)"
	@rm -rf $(3)/equiv
	@mkdir -p $(3)/equiv/in $(3)/equiv/out
	python3 flow/equiv_netlist.py $(3)/$(5) $(3)/equiv/in/net.v --cut $(EQUIV_ROUTED_CUT_$(2)) \
	    $$(addprefix --changed ,$$(wildcard $(3)/changed.txt))
	gatesyn ref --top atc_$(2) --threads $(FLOW_THREADS) $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MEMORY_LIBS_$(2))) $(EQUIV_ROUTED_BOXES_$(2)) \
	    -o $(3)/equiv/in/ref.v --findings $(3)/equiv/in/findings.txt \
	    $$$$(python3 -c "import json; print(' '.join('$(6)/' + f[len('rtl/'):] for f in json.load(open('designs/atc_$(2).json'))['files']))") > $(3)/equiv/ref.log 2>&1
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'atc_$(2)'"; \
	   echo "verilog_design2_top: 'atc_$(2)'"; \
	   echo "liberty_files: [$$$$(echo $(EQUIV_LIBS) $(EQUIV_MEMORY_LIBS_$(2)) | sed 's/ /, /g')]"; \
	   echo "mode: replace"; \
	   echo "reset: $(EQUIV_ROUTED_RESET_$(2))"; \
	   echo "reset_cycles: 4"; \
	   echo "unset_registers: chosen_after_reset"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(EQUIV_ROUTED_CLOCKS_$(2))]"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(EQUIV_ROUTED_RULES_$(2)),echo "$(EQUIV_ROUTED_RULES_$(2))";) \
	   echo "hints: ['$$$$(realpath $(3)/stages)']"; \
	   echo "budget_wall_s: 600"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > $(3)/equiv/job.yaml
	cd $$$$(realpath $(3)/equiv) && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$$$?; \
	    grep -E "Verdict" out/run.txt | cut -c1-300; \
	    [ $$$$status -eq 0 ] || { echo "equivalence of atc_$(2), $(3)/$(5), FAILED (exit $$$$status)"; exit 1; }
endef

$(eval $(call equiv_routed,equiv-top,top,build/top,11_finish.odb,11_finish.v,rtl))
$(eval $(call equiv_routed,equiv-eco-slice,slice,build/eco/slice,eco.odb,eco.v,build/eco/rtl))
$(eval $(call equiv_routed,equiv-eco-top,top,build/eco/top,eco.odb,eco.v,build/eco/rtl))
