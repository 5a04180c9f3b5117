# Murphi protocol models (make model), kept out of CI

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16
MODELS := rob_messages rob_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, a deadlock or a cover point never hit.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.part 2>&1 || { grep -v "^	 thread" $@.part | tail -60; exit 1; }
	mv $@.part $@
	grep -E "states, .* rules fired" $@
