# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := l2c_messages l2c_messages_list l2c_messages_pass l2c_bank_pipeline
MODEL_THREADS := 2

MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

# List configurations
# Both have three waiters and two entries, one hazard slot, one value,
# single-entry miss and fill queues and no core reset, to fit the time. The
# list configuration has three groups, one of them mapped. The pass
# configuration has four unmapped groups, so that a pass can give an entry
# after it has kept a waiter. Lines marked --list in the model become live.
LIST_EDITS := -e 's/^\(  SHARED_LINES *:\).*/\1 1;/' \
              -e 's/^\(  REQUESTS *:\).*/\1 3;/' \
              -e 's/^\(  SLOTS *:\).*/\1 1;/' \
              -e 's/^\(  ENTRIES *:\).*/\1 2;/' \
              -e 's/^\(  VALUES *:\).*/\1 1;/' \
              -e 's/^\(  MISS_DEPTH *:\).*/\1 1;/' \
              -e 's/^\(  FILL_DEPTH *:\).*/\1 1;/' \
              -e 's/^  reset_used := false;/  reset_used := true;/' \
              -e '/^cover "line kept out of the cache"/d' \
              -e '/^cover "stale slot refetched"/d' \
              -e 's/^--list //'

$(MODEL_DIR)/l2c_messages_list.m: model/l2c_messages.m
	mkdir -p $(MODEL_DIR)
	sed $(LIST_EDITS) -e 's/^\(  MAPPED_LINES *:\).*/\1 1;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq $$(( $$(grep -c '^--list' $<) + 9 ))
	! grep -q -e '^--list' -e 'line kept out of the cache' -e 'stale slot refetched' $@.tmp
	mv $@.tmp $@

$(MODEL_DIR)/l2c_messages_pass.m: model/l2c_messages.m
	mkdir -p $(MODEL_DIR)
	sed $(LIST_EDITS) -e 's/^\(  MAPPED_LINES *:\).*/\1 0;/' \
	    -e 's/^\(  LINES *:\).*/\1 4;/' \
	    -e '/^cover "write queues full"/d' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq $$(( $$(grep -c '^--list' $<) + 10 ))
	! grep -q -e '^--list' -e 'line kept out of the cache' -e 'stale slot refetched' \
	    -e 'write queues full' $@.tmp
	mv $@.tmp $@

# Generate verifiers
$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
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
