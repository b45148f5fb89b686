# ==============================================================================
# model/Makefile    Murphi model checks with rumur
# ==============================================================================

MODELS  := ord_messages ord_pipeline
BUILD   := ../build/model
THREADS := 4
LIMIT   := 300

RUMUR       := rumur
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --colour off
CFLAGS      := -O2 -mcx16

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run that errs or passes LIMIT seconds fails, and its log keeps the trace
$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(grep 'rules fired in' $(BUILD)/$@.log | tail -1 | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules.*/\1 states, \2 rules/'); \
	if [ $$status -eq 124 ]; then \
		echo "$@: FAIL, time-out after $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
		echo "$@: FAIL after $$seconds s, $$result"; \
		grep -m1 -E 'failed|violated|deadlock|undefined|out-of-range|overflow' $(BUILD)/$@.log; \
		echo "trace in $(BUILD)/$@.log"; exit 1; \
	else \
		echo "$@: pass, $$result, $$seconds s"; \
	fi

clean:
	rm -rf $(BUILD)
