RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2

# deadlock is checked as no rule enabled in the message model, and by liveness alone in
# the pipeline model, whose idle clock cycle is always enabled
RUMURFLAGS_crb_messages := --threads $(THREADS) --deadlock-detection stuck
RUMURFLAGS_crb_pipeline := --threads $(THREADS) --deadlock-detection off

# one thread gives the shortest trace, and the same one on every run
VARIANT_THREADS := --threads 1

MODELS := crb_messages crb_pipeline

# further sizes of the pipeline model, each set in a copy of it
SIZES := crb_pipeline_invalidate crb_pipeline_one_miss
SIZE_crb_pipeline_invalidate := INVALIDATES=1,LOOKUPS=2
SIZE_crb_pipeline_one_miss := LINES=3,SET0_LINES=2,WAYS=1,MISS_ENTRIES=1,REPLAY_DEPTH=3

# the liveness variants run on one set, where the liveness pass is shorter
ONE_SET := LINES=3

# broken variants: model/name/constants to set/a word of the expected failure
VARIANTS := \
  crb_messages/compactor_uses_replay/BUG_COMPACTOR_USES_REPLAY=true/deadlock \
  crb_messages/full_keeps_entry/BUG_FULL_KEEPS_ENTRY=true/liveness \
  crb_messages/map_not_busy/BUG_MAP_NOT_BUSY=true/source \
  crb_messages/reloc_passes_map/BUG_RELOC_PASSES_MAP=true/BUSY \
  crb_messages/reloc_not_busy_overlap/BUG_RELOC_NOT_BUSY=true,COMPACTOR_OVERLAP=true/source \
  crb_messages/no_stale_mark/BUG_NO_STALE_MARK=true/stale \
  crb_messages/split_meta_queues/BUG_SPLIT_META_QUEUES=true/stale \
  crb_messages/done_on_last_sent/BUG_DONE_ON_LAST_SENT=true/beat \
  crb_messages/done_per_beat/BUG_DONE_PER_BEAT=true/WRITE_DONE \
  crb_messages/reread_at_mark/BUG_REREAD_AT_MARK=true/outstanding \
  crb_messages/free_at_commit/BUG_FREE_AT_COMMIT=true/intact \
  crb_pipeline/no_replay_on_write/BUG_NO_REPLAY_ON_WRITE=true/stale \
  crb_pipeline/no_reuse_no_replay/BUG_NO_REPLAY_ON_WRITE=true,BUG_FILL_NO_REUSE=true,MAPS=0,RELOCS=0/ways \
  crb_pipeline/no_wake_check/BUG_NO_WAKE_CHECK=true,$(ONE_SET)/liveness \
  crb_pipeline/no_set_hold/BUG_NO_SET_HOLD=true,$(SIZE_crb_pipeline_invalidate)/undone \
  crb_pipeline/no_set_hold_no_map/BUG_NO_SET_HOLD=true,MAPS=0/another \
  crb_pipeline/no_stale_mark/BUG_NO_STALE_MARK=true,$(SIZE_crb_pipeline_invalidate)/undone \
  crb_pipeline/no_stale_mark_no_invalidate/BUG_NO_STALE_MARK=true/stale \
  crb_pipeline/split_meta_queues/BUG_SPLIT_META_QUEUES=true/stale \
  crb_pipeline/compactor_uses_replay/BUG_COMPACTOR_USES_REPLAY=true,$(ONE_SET)/liveness \
  crb_pipeline/admit_on_one_slot/BUG_ADMIT_ON_ONE_SLOT=true/lost \
  crb_pipeline/no_miss_retry/BUG_NO_MISS_RETRY=true,$(ONE_SET)/liveness \
  crb_pipeline/no_meta_credit/BUG_NO_META_CREDIT=true/overflow \
  crb_pipeline/replay_any_order/BUG_REPLAY_ANY_ORDER=true/replaced \
  crb_pipeline/park_order_age/BUG_PARK_ORDER_AGE=true,$(SIZE_crb_pipeline_one_miss)/replaced \
  crb_pipeline/hazard_at_l1/BUG_HAZARD_AT_L1=true/ended \
  crb_pipeline/no_l0_busy/BUG_NO_L0_BUSY=true/accepted \
  crb_pipeline/reloc_passes_map/BUG_RELOC_PASSES_MAP=true/ahead

# copy a model and set its constants: source, target, settings separated by commas
configure = cp $(1) $(2) && \
  for setting in $$(echo $(3) | tr , ' '); do \
    key=$$(echo $$setting | cut -d= -f1); value=$$(echo $$setting | cut -d= -f2); \
    sed -i "s/^  $$key : .*;/  $$key : $$value;/" $(2); \
    grep -q "^  $$key : $$value;" $(2) || { echo "$(2): no constant $$key"; exit 1; }; \
  done

flags = $(if $(filter crb_messages%,$(1)),$(RUMURFLAGS_crb_messages),$(RUMURFLAGS_crb_pipeline))

.PHONY: all run check-bugs clean
.SECONDARY:

all: run

# a model passes only on the verifier's own verdict
run: $(MODELS:%=$(BUILD)/%.log) $(SIZES:%=$(BUILD)/%.log)
	@status=0; \
	for log in $^; do \
	  grep -H "states, " $$log; \
	  grep -q "No error found" $$log || { echo "$$log: model check failed"; status=1; }; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/crb_pipeline_%.m: crb_pipeline.m | $(BUILD)
	@$(call configure,$<,$@,$(SIZE_crb_pipeline_$*))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(call flags,$*) --output $@ $<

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
	  $(call configure,$$model.m,$$target.m,$$3); \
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
