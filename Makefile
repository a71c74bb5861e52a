SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

include flow/flow.mk

.PHONY: all ci model lock bench bench-top bench-chan mutants early clean

all: chan-place

# protocol models, run outside ci
model:
	$(MAKE) -C model

lock:
	$(SIGNOFF) lock

# function checks on the rtl
bench: bench-chan bench-top

bench-chan:
	$(SIGNOFF) run signoff/crb_chan.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_chan.bench

bench-top:
	$(SIGNOFF) run signoff/crb_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_top.bench

mutants:
	$(SIGNOFF) run signoff/crb_chan.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_chan.mutants
	$(SIGNOFF) run signoff/crb_top.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_top.mutants

# constraints before routing: the placed partition, and the top from its netlist
early: chan-place top-synth
	$(SIGNOFF) run signoff/crb_chan.toml --early $(CHAN_PLACED) --out $(SIGNOFF_OUT)/crb_chan.early
	$(SIGNOFF) run signoff/crb_top.toml --early $(TOP_SYNTH) --out $(SIGNOFF_OUT)/crb_top.early

ci: lock bench mutants chan-place chan-check early

clean:
	rm -rf build/*
