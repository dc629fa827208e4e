# Protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Rule switches whose removal each model must catch
MODEL_MESSAGES_RULES := STICKY_FLUSH_MARK STALE_MARK ACK_WAITS_FOR_MISS COMPARE_ALLOCATED
MODEL_PIPELINE_RULES := TWO_PASS_FILL VALID_BYPASS STALE_SAME_CYCLE EXPLICIT_VALID SERIAL_FILL \
                        PERMISSION_UNION REPLAY_REARM ENTRY_HELD_TO_S4 STALE_MARK \
                        FLUSHED_ENTRY_FAULTS ACK_BEHIND_PROBE COMPARE_SKIPS_RETIRING

MODEL_GENERATE = $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-check model-rules

model: model-check model-rules

# Check both models as written
model-check:
	@mkdir -p $(MODEL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@for m in atc_messages atc_pipeline; do \
	  echo "model: checking $$m"; \
	  $(MODEL_GENERATE) --output $(MODEL_DIR)/$$m.c model/$$m.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$m $(MODEL_DIR)/$$m.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_DIR)/$$m.log | sed 's/^[[:space:]]*/model:   /'; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$m.log; then \
	    echo "model: $$m FAILED (exit $$rc, $$((end - start)) s), see $(MODEL_DIR)/$$m.log"; exit 1; \
	  fi; \
	  echo "model: $$m passed in $$((end - start)) s"; \
	done

# Remove one rule at a time and expect a counterexample
model-rules:
	@mkdir -p $(MODEL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@for pair in $(addprefix atc_messages:,$(MODEL_MESSAGES_RULES)) \
	             $(addprefix atc_pipeline:,$(MODEL_PIPELINE_RULES)); do \
	  m=$${pair%%:*}; r=$${pair#*:}; v=$(MODEL_DIR)/$$m-without-$$r; \
	  sed "s/^\(  $$r:\) true;/\1 false;/" model/$$m.m > $$v.m; \
	  if [ "$$(grep -c "^  $$r: false;" $$v.m)" -ne 1 ]; then \
	    echo "model: no switch $$r in $$m"; exit 1; \
	  fi; \
	  $(MODEL_GENERATE) --output $$v.c $$v.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$v $$v.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $$v > $$v.log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  if [ $$rc -ne 1 ] || ! grep -q 'error trace' $$v.log; then \
	    echo "model: $$m without $$r found no counterexample (exit $$rc, $$((end - start)) s)"; exit 1; \
	  fi; \
	  echo "model: $$m without $$r: $$(grep -m1 -A2 'error trace for' $$v.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  grep -E '^[[:space:]]+[0-9]+ states,' $$v.log | sed 's/^[[:space:]]*/model:   /'; \
	done
