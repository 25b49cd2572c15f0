# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := l2c_messages l2c_bank_pipeline
MODEL_THREADS := 2

MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

# Generate verifiers
$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Compile verifiers
$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run verifiers
# The verifier exits with 1 on any error, and its log is kept only on a pass.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.run 2>&1 || { tail -n 40 $@.run ; exit 1 ; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -E "states,|cover" $@
