# ATS translation cache build

LEVELS := slice tracker top

.PHONY: all ci check-lock lint bench model signoff signoff-% early-% handoff clean

all: handoff

include tools/flow.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk

# Compare the locked limits
check-lock:
	signoff run signoff/atc_top.toml --only lock

clean:
	rm -rf build/*
