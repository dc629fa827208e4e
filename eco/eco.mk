# B stepping sources and testbench

ECO_DIR       := build/eco
ECO_RTL_PATCH := eco/slice.rtl.patch eco/top.rtl.patch
ECO_TB_PATCH  := eco/tb.patch
ECO_SOURCES   := $(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard sim/*/*.v)

.PHONY: eco eco-a bench-b bench-b-on-a bench-b-sim eco-count eco-clean

eco: $(ECO_DIR)/.patched
eco-a: $(ECO_DIR)/a/.patched

# Apply one patch with patch -p1 in a folder, and stop on any reject or fuzz
define eco_apply
	@if [ ! -s $(1) ]; then \
	    echo "eco: $(1) is empty, nothing to apply"; \
	else \
	    echo "eco: applying $(1) in $(2)"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2) -i $(CURDIR)/$(1) \
	        > $(2)/patch.log 2>&1 || { cat $(2)/patch.log; exit 1; }; \
	fi
endef

# Copy the A sources and patch the RTL and the testbench
$(ECO_DIR)/.patched: $(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) eco/eco.mk
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/sim $(ECO_DIR)/.patched
	@mkdir -p $(ECO_DIR)
	cp -r rtl tb sim $(ECO_DIR)/
	$(call eco_apply,eco/slice.rtl.patch,$(ECO_DIR))
	$(call eco_apply,eco/top.rtl.patch,$(ECO_DIR))
	$(call eco_apply,eco/tb.patch,$(ECO_DIR))
	@touch $@

# Copy the A sources and patch only the testbench, to see the B runs fail on the A RTL
$(ECO_DIR)/a/.patched: $(ECO_SOURCES) $(ECO_TB_PATCH) eco/eco.mk
	@rm -rf $(ECO_DIR)/a
	@mkdir -p $(ECO_DIR)/a
	cp -r rtl tb sim $(ECO_DIR)/a/
	$(call eco_apply,$(ECO_TB_PATCH),$(ECO_DIR)/a)
	@touch $@

# Run the B bench as tb/bench.mk runs the A bench, from the patched copy
bench-b: eco
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f tb/bench.mk bench

# Run the B bench on the A RTL, where it must fail
bench-b-on-a: eco-a
	$(MAKE) --no-print-directory -C $(ECO_DIR)/a -f tb/bench.mk bench

bench-b-sim: eco
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f tb/bench.mk bench-sim SIM_RUN="$(SIM_RUN)" SIM_INCLUDE="$(SIM_INCLUDE)" SIM_TOP="$(SIM_TOP)"

# Synthesize both steppings of the slice and the top, and count the cells behind the changed registers
ECO_CONES := python3 eco/netlist_cones.py

eco-count: eco
	ln -sfn ../../tools $(ECO_DIR)/tools
	ln -sfn ../../constraints $(ECO_DIR)/constraints
	ln -sfn ../../flow $(ECO_DIR)/flow
	$(MAKE) build/slice/synth.v build/top/synth.v
	$(MAKE) -C $(ECO_DIR) -f tools/flow.mk build/slice/synth.v build/top/synth.v
	@echo "eco: slice, S4 decision registers"
	$(ECO_CONES) build/slice/synth.v $(ECO_DIR)/build/slice/synth.v '^s4_(answer|miss|fault|rearm)\$$'
	@echo "eco: top, new status and mask flops beyond the other status and mask flops"
	$(ECO_CONES) $(ECO_DIR)/build/top/synth.v $(ECO_DIR)/build/top/synth.v '^u_regs\.(status|mask)_(no_context|high|low)' '^u_regs\.(status|mask)_(high|low)'
	@echo "eco: top, irq and read-back bits 0, 1 and 4, then unchanged bits 2, 3 and 5 for comparison"
	$(ECO_CONES) build/top/synth.v $(ECO_DIR)/build/top/synth.v '^u_regs\.irq\$$'
	$(ECO_CONES) build/top/synth.v $(ECO_DIR)/build/top/synth.v '^u_bridge\.held_rdata\[(0|1|4)\]'
	$(ECO_CONES) build/top/synth.v $(ECO_DIR)/build/top/synth.v '^u_bridge\.held_rdata\[(2|3|5)\]'

eco-clean:
	rm -rf $(ECO_DIR)
