# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := l2c_messages l2c_messages_list l2c_messages_pass l2c_messages_rows \
                 l2c_messages_sender l2c_messages_handover l2c_messages_collect \
                 l2c_bank_pipeline l2c_walk_fetch
FAIL_NAMES    := l2c_messages_row_unlisted l2c_messages_collect_uncounted \
                 l2c_messages_sender_uncounted l2c_messages_handover_held \
                 l2c_messages_sender_failed_join l2c_messages_sender_hold_ignored \
                 l2c_messages_marks_open \
                 l2c_walk_fetch_s1 l2c_walk_fetch_s2 l2c_walk_fetch_s3 l2c_walk_fetch_s4 \
                 l2c_walk_fetch_copy
MODEL_THREADS := 2

MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)
FAIL_LOGS     := $(FAIL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model model-pass model-fail
model: model-pass model-fail
model-pass: $(MODEL_LOGS)
model-fail: $(FAIL_LOGS)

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
	    -e '/^cover "write queues full"/d' \
	    -e '/^cover "leaf fetch held by pending writes"/d' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq $$(( $$(grep -c '^--list' $<) + 10 ))
	! grep -q -e '^--list' -e 'line kept out of the cache' -e 'stale slot refetched' \
	    -e 'write queues full' -e 'leaf fetch held' $@.tmp
	mv $@.tmp $@

# Rows configuration
# The main configuration's lines and groups with one entry, one close row
# and three waiters, so that a line of a row is listed before its marker.
# It keeps the list configurations' cuts. Lines marked --rows become live.
ROWS_EDITS := -e 's/^\(  ROWS *:\).*/\1 1;/' \
              -e 's/^\(  REQUESTS *:\).*/\1 3;/' \
              -e 's/^\(  SLOTS *:\).*/\1 1;/' \
              -e 's/^\(  VALUES *:\).*/\1 1;/' \
              -e 's/^\(  MISS_DEPTH *:\).*/\1 1;/' \
              -e 's/^\(  FILL_DEPTH *:\).*/\1 1;/' \
              -e 's/^  reset_used := false;/  reset_used := true;/' \
              -e '/^cover "line kept out of the cache"/d' \
              -e '/^cover "stale slot refetched"/d' \
              -e 's/^--rows //'

$(MODEL_DIR)/l2c_messages_rows.m: model/l2c_messages.m
	mkdir -p $(MODEL_DIR)
	sed $(ROWS_EDITS) $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq $$(( $$(grep -c '^--rows' $<) + 7 ))
	! grep -q -e '^--rows' -e 'line kept out of the cache' -e 'stale slot refetched' $@.tmp
	mv $@.tmp $@

# Sender configuration
# The main configuration's requests and lines with one close row, where the
# sender takes a line's waiters at its head and an entry may move to its row
# while that sequence is still being sent. A fetch's last beat may hand its
# line over, and a leaf fetch may fail. It has one hazard slot, one value,
# single-entry miss and fill queues and no core reset, to fit the time. Lines
# marked --rows and --sender become live, except the cover of a listed line
# of a row, which needs three requests.
SENDER_EDITS := -e 's/^\(  ROWS *:\).*/\1 1;/' \
                -e 's/^\(  SENDER_LIST *:\).*/\1 true;/' \
                -e 's/^\(  HANDOVER *:\).*/\1 true;/' \
                -e 's/^\(  FETCH_ERRORS *:\).*/\1 true;/' \
                -e 's/^\(  SLOTS *:\).*/\1 1;/' \
                -e 's/^\(  VALUES *:\).*/\1 1;/' \
                -e 's/^\(  MISS_DEPTH *:\).*/\1 1;/' \
                -e 's/^\(  FILL_DEPTH *:\).*/\1 1;/' \
                -e 's/^  reset_used := false;/  reset_used := true;/' \
                -e '/^cover "line kept out of the cache"/d' \
                -e '/^--rows cover "listed line of a row awaits its marker"/,+3d' \
                -e 's/^--rows //' \
                -e 's/^--sender //'

$(MODEL_DIR)/l2c_messages_sender.m: model/l2c_messages.m
	mkdir -p $(MODEL_DIR)
	sed $(SENDER_EDITS) $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq $$(( $$(grep -c -e '^--rows' -e '^--sender' $<) - 4 + 9 ))
	! grep -q -e '^--rows' -e '^--sender' -e '^cover "listed line of a row' $@.tmp
	mv $@.tmp $@

# Hand-over configuration
# The sender configuration with three requests and the two lines of group 0
# only. A fetch then lands while the sender holds its entry's list with a
# waiter of the other line, and a later miss of the fetched line has joined
# the entry. With one group the close rows are never all taken.
HANDOVER_EDITS := $(SENDER_EDITS) \
                  -e 's/^\(  REQUESTS *:\).*/\1 3;/' \
                  -e 's/^\(  LINES *:\).*/\1 2;/' \
                  -e '/^cover "close rows full with an open entry"/,+2d'

$(MODEL_DIR)/l2c_messages_handover.m: model/l2c_messages.m
	mkdir -p $(MODEL_DIR)
	sed $(HANDOVER_EDITS) $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq $$(( $$(grep -c -e '^--rows' -e '^--sender' $<) - 7 + 11 ))
	! grep -q -e '^--rows' -e '^--sender' -e '^cover "listed line of a row' \
	    -e 'close rows full' $@.tmp
	mv $@.tmp $@

# Collect configuration
# A miss of an open line is listed behind a collecting entry once the bank
# has sent four misses ahead of the line's marker: the one that takes the
# only entry, whose walk fails, two listed misses of the other line, and the
# miss itself. So it has four requests, a miss queue of four and two rows,
# and LOOKUPs of unmapped lines only. Lines marked --rows and --collect
# become live, except the full-row cover, which two rows for two groups
# never reach.
COLLECT_EDITS := -e 's/^\(  ROWS *:\).*/\1 2;/' \
                 -e 's/^\(  REQUESTS *:\).*/\1 4;/' \
                 -e 's/^\(  MAPPED_LINES *:\).*/\1 0;/' \
                 -e 's/^\(  SLOTS *:\).*/\1 1;/' \
                 -e 's/^\(  VALUES *:\).*/\1 1;/' \
                 -e 's/^\(  MISS_DEPTH *:\).*/\1 4;/' \
                 -e 's/^\(  FILL_DEPTH *:\).*/\1 1;/' \
                 -e 's/^\(  UPDATES *:\).*/\1 false;/' \
                 -e 's/^  reset_used := false;/  reset_used := true;/' \
                 -e '/^cover "line kept out of the cache"/d' \
                 -e '/^cover "stale slot refetched"/d' \
                 -e '/^cover "write queues full"/d' \
                 -e '/^cover "hazard slots full"/d' \
                 -e '/^cover "leaf fetch held by pending writes"/d' \
                 -e '/^--rows cover "close rows full with an open entry"/,+2d' \
                 -e 's/^--rows //' \
                 -e 's/^--collect //'

$(MODEL_DIR)/l2c_messages_collect.m: model/l2c_messages.m
	mkdir -p $(MODEL_DIR)
	sed $(COLLECT_EDITS) $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq $$(( $$(grep -c -e '^--rows' -e '^--collect' $<) - 3 + 9 ))
	! grep -q -e '^--rows' -e '^--collect' -e 'close rows full' -e 'leaf fetch held' $@.tmp
	mv $@.tmp $@

# Failing configurations
# Each changes one rule and must fail with the message named. The message
# model's trials take the full listed marks, so that only the rule changed
# is at fault, and the first three also drop the direct check of the close
# decision, so that the ordering checks find the fault.
FAIL_EXPECT_l2c_messages_row_unlisted        := fill for a line that is not pending
FAIL_EXPECT_l2c_messages_collect_uncounted   := fill for a line that is not pending
FAIL_EXPECT_l2c_messages_sender_uncounted    := fill for a line that is not pending
FAIL_EXPECT_l2c_messages_handover_held       := request lost
FAIL_EXPECT_l2c_messages_sender_failed_join  := access accepted after its walk failed ends in error
FAIL_EXPECT_l2c_messages_sender_hold_ignored := held leaf fetch overtaken by later UPDATEs
FAIL_EXPECT_l2c_messages_marks_open          := close decided against the waiters
FAIL_EXPECT_l2c_walk_fetch_s1                := deadlock
FAIL_EXPECT_l2c_walk_fetch_s2                := walk reads a slot replaced after its probe
FAIL_EXPECT_l2c_walk_fetch_s3                := group fetched twice while in flight
FAIL_EXPECT_l2c_walk_fetch_s4                := read ID reused before the last beat of its burst
FAIL_EXPECT_l2c_walk_fetch_copy              := sender copies a line overwritten by the next fetch

# A listed miss marks no line of a row, or no line of a collecting entry.
$(MODEL_DIR)/l2c_messages_row_unlisted.m: $(MODEL_DIR)/l2c_messages_rows.m
	sed -e 's/^    if row\[g\] then$$/    if false then/' \
	    -e '/close decided against the waiters/d' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 3
	mv $@.tmp $@

$(MODEL_DIR)/l2c_messages_collect_uncounted.m: $(MODEL_DIR)/l2c_messages_collect.m
	sed -e 's/^    elsif entry\[g\] & (walk_state/    elsif entry[g] \& failed[g] \& (walk_state/' \
	    -e '/close decided against the waiters/d' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 3
	mv $@.tmp $@

# A waiter that joins while its line is being sent is not counted.
$(MODEL_DIR)/l2c_messages_sender_uncounted.m: $(MODEL_DIR)/l2c_messages_sender.m
	sed -e 's/^\(    if walk_state\[l\] != WALK_SENDING\) | SENDER_LIST then/\1 then/' \
	    -e '/close decided against the waiters/d' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 3
	mv $@.tmp $@

# A fetch's last beat hands its line over while the sender holds the entry's
# list.
$(MODEL_DIR)/l2c_messages_handover_held.m: $(MODEL_DIR)/l2c_messages_handover.m
	sed -e 's/ & !holds_list(group_of(l))$$//' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 2
	mv $@.tmp $@

# A miss joins its group's entry after the walk has failed.
$(MODEL_DIR)/l2c_messages_sender_failed_join.m: $(MODEL_DIR)/l2c_messages_sender.m
	sed -e 's/^\(  if entry\[g\] & !collecting\[g\]\) & !failed\[g\] then$$/\1 then/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 2
	mv $@.tmp $@

# An entry whose leaf fetch is held by pending writes still sends sequences.
$(MODEL_DIR)/l2c_messages_sender_hold_ignored.m: $(MODEL_DIR)/l2c_messages_sender.m
	sed -e '/^    & !fetch_held\[group_of(l)\]$$/d' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 1
	mv $@.tmp $@

# A failed entry marks a listed miss's line only while it is open (case
# 5.13).
$(MODEL_DIR)/l2c_messages_marks_open.m: model/l2c_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  FULL_MARKS *:\).*/\1 false;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 2
	mv $@.tmp $@

# S1 needs more read IDs than slots, so it has one slot and two IDs, and
# every miss knows its leaf address.
$(MODEL_DIR)/l2c_walk_fetch_s1.m: model/l2c_walk_fetch.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  SLOT_AT_FIRST_BEAT *:\).*/\1 true;/' \
	    -e 's/^\(  INTERIOR_WALKS *:\).*/\1 false;/' \
	    -e 's/^\(  SLOTS *:\).*/\1 1;/' \
	    -e 's/^\(  IDS *:\).*/\1 2;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 4
	mv $@.tmp $@

fetch_trial = sed -e 's/^\(  $(1) *:\).*/\1 true;/' $(2) > $(3).tmp && \
              test $$(diff $(2) $(3).tmp | grep -c '^>') -eq 1 && mv $(3).tmp $(3)

$(MODEL_DIR)/l2c_walk_fetch_s2.m: model/l2c_walk_fetch.m
	mkdir -p $(MODEL_DIR)
	$(call fetch_trial,PASS_TAKES_RESIDENT,$<,$@)

$(MODEL_DIR)/l2c_walk_fetch_s3.m: model/l2c_walk_fetch.m
	mkdir -p $(MODEL_DIR)
	$(call fetch_trial,INTERIOR_KEY_AT_END,$<,$@)

$(MODEL_DIR)/l2c_walk_fetch_s4.m: model/l2c_walk_fetch.m
	mkdir -p $(MODEL_DIR)
	$(call fetch_trial,FREE_AT_ERROR,$<,$@)

$(MODEL_DIR)/l2c_walk_fetch_copy.m: model/l2c_walk_fetch.m
	mkdir -p $(MODEL_DIR)
	$(call fetch_trial,FREE_BEFORE_COPY,$<,$@)

# Generate verifiers
# Failing configurations run on one thread, so that the trace is the
# shortest.
$(FAIL_NAMES:%=$(MODEL_DIR)/%.c): MODEL_THREADS := 1

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Compile verifiers
$(MODEL_NAMES:%=$(MODEL_DIR)/%) $(FAIL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run verifiers
# The verifier exits with 1 on any error, and its log is kept only on a pass.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.run 2>&1 || { tail -n 40 $@.run ; exit 1 ; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -E "states,|cover" $@

# A failing configuration passes when its verifier fails with the expected
# message.
$(FAIL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	! $< > $@.run 2>&1
	grep -F "$(FAIL_EXPECT_$*)" $@.run || { tail -n 40 $@.run ; exit 1 ; }
	mv $@.run $@
	grep -E "[0-9] states, [0-9]+ rules fired" $@
