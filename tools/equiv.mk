# Equivalence of a level's placed netlist with its RTL

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_MEMORY_LIBS_slice := $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_MEMORY_LIBS_tracker := $(EQUIV_LIB_DIR)/fakeram_32x46.lib
EQUIV_STAGE ?= 6_global_place

.PHONY: equiv-slice equiv-tracker equiv-eco-slice equiv-eco-top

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

# Prove a level's B stepping layout equal to the patched RTL in build/eco/rtl, the same way. Scan is compared in
# functional mode only, so the chain ends that the RTL ties low are cut from scan_out; the top's partitions are
# black boxes, each proved at its own level.
EQUIV_ECO_CUT_slice := 0 1 2 3 4 5
EQUIV_ECO_CUT_top := 29 30 31 32 33 34 35 36
EQUIV_ECO_BOXES_top := --blackbox atc_slice --blackbox atc_tracker
EQUIV_ECO_CLOCKS_slice := 'clk'
EQUIV_ECO_CLOCKS_top := 'clk', 'hclk'

define equiv_eco
equiv-eco-$(1): build/eco/$(1)/eco.odb
	@echo "equivalence of atc_$(1), B stepping layout"
	@rm -rf build/eco/$(1)/equiv
	@mkdir -p build/eco/$(1)/equiv/in build/eco/$(1)/equiv/out
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); ends = sys.argv[3:]; \
	    text = re.sub(r'\\.Y\\(scan_out\\[(\\d+)\\]\\)', lambda m: '.Y(scan_chain_end_%s)' % m.group(1) if m.group(1) in ends else m.group(0), text); \
	    port = re.search(r'output\\s+\\[\\d+:\\d+\\]\\s+scan_out;\\n', text).end(); \
	    text = text[:port] + ''.join(' wire scan_chain_end_%s;\\n' % bit for bit in ends) + text[port:]; \
	    ties = ''.join(' assign scan_out[%s] = 1\\'b0;\\n' % bit for bit in ends); \
	    open(sys.argv[2], 'w').write(text[:text.rindex('endmodule')] + ties + 'endmodule\\n')" \
	    build/eco/$(1)/eco.v build/eco/$(1)/equiv/in/net.v $(EQUIV_ECO_CUT_$(1))
	gatesyn ref --top atc_$(1) --threads $(FLOW_THREADS) $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MEMORY_LIBS_$(1))) $(EQUIV_ECO_BOXES_$(1)) \
	    -o build/eco/$(1)/equiv/in/ref.v --findings build/eco/$(1)/equiv/in/findings.txt \
	    $$$$(python3 -c "import json; print(' '.join(f.replace('rtl/', 'build/eco/rtl/', 1) for f in json.load(open('designs/atc_$(1).json'))['files']))") > build/eco/$(1)/equiv/ref.log 2>&1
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
	   echo "clock: [$(EQUIV_ECO_CLOCKS_$(1))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['$$(realpath build/eco/$(1)/stages)']"; \
	   echo "budget_wall_s: 600"; \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > build/eco/$(1)/equiv/job.yaml
	cd $$$$(realpath build/eco/$(1)/equiv) && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$$$?; \
	    grep -E "Verdict" out/run.txt | cut -c1-300; \
	    [ $$$$status -eq 0 ] || { echo "equivalence of atc_$(1), B stepping, FAILED (exit $$$$status)"; exit 1; }
endef

$(eval $(call equiv_eco,slice))
$(eval $(call equiv_eco,top))
