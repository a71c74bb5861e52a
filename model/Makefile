RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
BUILD := $(abspath $(CURDIR)/../build/model)

# deadlock is checked as no rule enabled in the message model, and by liveness alone in
# the pipeline model, whose idle clock cycle is always enabled
RUMURFLAGS_crb_messages := --threads 4 --deadlock-detection stuck
RUMURFLAGS_crb_pipeline := --threads 4 --deadlock-detection off

# one thread gives the shortest trace, and the same one on every run
VARIANT_THREADS := --threads 1

MODELS := crb_messages crb_pipeline

# broken variants: model/name/constants to set/a word of the expected failure
VARIANTS := \
  crb_messages/compactor_uses_replay/BUG_COMPACTOR_USES_REPLAY=true/deadlock \
  crb_messages/full_keeps_entry/BUG_FULL_KEEPS_ENTRY=true/liveness \
  crb_messages/map_not_busy/BUG_MAP_NOT_BUSY=true/source \
  crb_messages/reloc_not_busy_overlap/BUG_RELOC_NOT_BUSY=true,COMPACTOR_OVERLAP=true/source \
  crb_messages/no_stale_mark/BUG_NO_STALE_MARK=true/stale \
  crb_messages/split_meta_queues/BUG_SPLIT_META_QUEUES=true/stale \
  crb_messages/done_on_last_sent/BUG_DONE_ON_LAST_SENT=true/beat \
  crb_messages/done_per_beat/BUG_DONE_PER_BEAT=true/WRITE_DONE \
  crb_messages/reread_at_mark/BUG_REREAD_AT_MARK=true/outstanding \
  crb_messages/free_at_commit/BUG_FREE_AT_COMMIT=true/intact \
  crb_pipeline/no_replay_on_write/BUG_NO_REPLAY_ON_WRITE=true/stale \
  crb_pipeline/no_reuse_no_replay/BUG_NO_REPLAY_ON_WRITE=true,BUG_FILL_NO_REUSE=true,MAPS=0,RELOCS=0/ways \
  crb_pipeline/no_wake_check/BUG_NO_WAKE_CHECK=true/liveness \
  crb_pipeline/no_set_hold/BUG_NO_SET_HOLD=true/undone \
  crb_pipeline/no_set_hold_no_map/BUG_NO_SET_HOLD=true,INVALIDATES=0,MAPS=0/another \
  crb_pipeline/no_stale_mark/BUG_NO_STALE_MARK=true/undone \
  crb_pipeline/no_stale_mark_no_invalidate/BUG_NO_STALE_MARK=true,INVALIDATES=0/stale \
  crb_pipeline/split_meta_queues/BUG_SPLIT_META_QUEUES=true/stale \
  crb_pipeline/compactor_uses_replay/BUG_COMPACTOR_USES_REPLAY=true/liveness \
  crb_pipeline/admit_on_one_slot/BUG_ADMIT_ON_ONE_SLOT=true/lost \
  crb_pipeline/no_miss_retry/BUG_NO_MISS_RETRY=true/liveness \
  crb_pipeline/no_meta_credit/BUG_NO_META_CREDIT=true/overflow \
  crb_pipeline/replay_any_order/BUG_REPLAY_ANY_ORDER=true/replaced

.PHONY: all run check-bugs clean
.SECONDARY:

all: run

# a model passes only on the verifier's own verdict
run: $(MODELS:%=$(BUILD)/%.log)
	@status=0; \
	for log in $^; do \
	  grep -H "states, " $$log; \
	  grep -q "No error found" $$log || { echo "$$log: model check failed"; status=1; }; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	$< > $@ 2>&1 || true

# each variant must fail, and on the expected property
check-bugs: | $(BUILD)
	@for variant in $(VARIANTS); do \
	  set -- $$(echo $$variant | tr / ' '); \
	  model=$$1; name=$$2; expect=$$4; \
	  target=$(BUILD)/$${model}_$$name; \
	  cp $$model.m $$target.m; \
	  for setting in $$(echo $$3 | tr , ' '); do \
	    key=$${setting%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$key : .*;/  $$key : $$value;/" $$target.m; \
	    grep -q "^  $$key : $$value;" $$target.m || { echo "$$name: no constant $$key"; exit 1; }; \
	  done; \
	  if [ $$model = crb_messages ]; then flags="$(RUMURFLAGS_crb_messages)"; else flags="$(RUMURFLAGS_crb_pipeline)"; fi; \
	  $(RUMUR) $$flags $(VARIANT_THREADS) --output $$target.c $$target.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$target $$target.c -lpthread || exit 1; \
	  $$target > $$target.log 2>&1; \
	  if grep -q "No error found" $$target.log; then echo "$$name: passed, but must fail"; exit 1; fi; \
	  grep -A2 "error trace for\|liveness property" $$target.log | grep -q "$$expect" \
	    || { echo "$$name: failed, but not on $$expect, see $$target.log"; exit 1; }; \
	  echo "$$model $$name: fails on $$expect, $$(grep "states, " $$target.log | tail -1 | tr -s ' \t' ' ')"; \
	done

clean:
	rm -rf $(BUILD)
