# queue bench of crb_top, built and run as the sign-off command builds and runs benches
QUEUE_BENCH_MK := $(lastword $(MAKEFILE_LIST))
QUEUE_BENCH_HOME := $(abspath $(dir $(QUEUE_BENCH_MK))..)
QUEUE_BENCH_BUILD ?= $(QUEUE_BENCH_HOME)/build/queue_bench
QUEUE_BENCH_RTL ?= $(QUEUE_BENCH_HOME)
QUEUE_BENCH_JOBS ?= 2
QUEUE_BENCH_ARGS ?=
QUEUE_BENCH_RUNS = alloc_chan0 parked_hits meta_backpressure extent_rows map_reloc_order reloc_past_map alloc_mixed \
	alloc_fragmented sparse_groups short_runs single_run_groups runs_of_15 mixed_groups

# reset runs from random start states, one for each Verilator seed
QUEUE_RESET_SEEDS = 11 12 16
QUEUE_RESET_RUNS = $(addprefix reset_,$(QUEUE_RESET_SEEDS))

# the RTL list of design.json, the locked models and the bench
QUEUE_BENCH_FILES = $(addprefix $(QUEUE_BENCH_RTL)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QUEUE_BENCH_HOME)/design.json))
QUEUE_BENCH_TB = $(wildcard $(QUEUE_BENCH_HOME)/tb/models/*.sv) \
	$(addprefix $(QUEUE_BENCH_HOME)/tb/,crb_model.sv crb_meta_engine.sv crb_chan_ctrl.sv crb_queue_tb.sv)
QUEUE_BENCH_BIN = $(QUEUE_BENCH_BUILD)/obj/queue_bench

.PHONY: queue-bench queue-bench-build $(addprefix queue-bench-,$(QUEUE_BENCH_RUNS) $(QUEUE_RESET_RUNS)) queue-bench-bad

queue-bench: $(addprefix queue-bench-,$(QUEUE_BENCH_RUNS) $(QUEUE_RESET_RUNS))

queue-bench-build:
	mkdir -p $(QUEUE_BENCH_BUILD)
	cd $(QUEUE_BENCH_HOME) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j $(QUEUE_BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(QUEUE_BENCH_BUILD)/obj --top-module crb_queue_tb -o queue_bench \
	  $(QUEUE_BENCH_FILES) $(QUEUE_BENCH_TB) >$(QUEUE_BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(QUEUE_BENCH_BUILD)/build.log; false; }

# A run passes when its last line before the simulator's report is BENCH PASS, it exits with 0, and no line
# reports a failure or an error. The time-out fails it like any other exit. A run listed in QUEUE_BENCH_PENDING
# under queue-bench-NAME is a known miss, judged as the partition bench judges its listed runs.
QUEUE_BENCH_PENDING ?= $(QUEUE_BENCH_HOME)/signoff/pending
queue_bench_verdict = @grep -h "^FIGURE\|BENCH FAIL" $(QUEUE_BENCH_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	listed=$$(grep -c "^queue-bench-$(1)[[:space:]]" $(QUEUE_BENCH_PENDING) 2>/dev/null); \
	if grep -v "^- \|^exit \|^$$" $(QUEUE_BENCH_BUILD)/$(1).log | tail -n 1 | grep -qx "BENCH PASS" \
	  && tail -n 1 $(QUEUE_BENCH_BUILD)/$(1).log | grep -qx "exit 0" \
	  && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(QUEUE_BENCH_BUILD)/$(1).log; then \
	  if [ "$${listed:-0}" != 0 ]; then echo "$(1): BENCH PASS, but listed as a miss in signoff/pending"; false; \
	  else echo "$(1): BENCH PASS"; fi; \
	elif [ "$${listed:-0}" != 0 ]; then echo "$(1): BENCH FAIL, listed as a miss in signoff/pending, see $(QUEUE_BENCH_BUILD)/$(1).log"; \
	else echo "$(1): BENCH FAIL, see $(QUEUE_BENCH_BUILD)/$(1).log"; false; fi

$(addprefix queue-bench-,$(QUEUE_BENCH_RUNS)): queue-bench-%: queue-bench-build
	cd $(QUEUE_BENCH_HOME) && { timeout 300 $(QUEUE_BENCH_BIN) +test=$* +seed=1 $(QUEUE_BENCH_ARGS) +period_ns=1.25 \
	  >$(QUEUE_BENCH_BUILD)/$*.log 2>&1; echo "exit $$?" >>$(QUEUE_BENCH_BUILD)/$*.log; }
	$(call queue_bench_verdict,$*)

$(addprefix queue-bench-,$(QUEUE_RESET_RUNS)): queue-bench-reset_%: queue-bench-build
	cd $(QUEUE_BENCH_HOME) && { timeout 300 $(QUEUE_BENCH_BIN) +test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+$* \
	  $(QUEUE_BENCH_ARGS) +period_ns=1.25 >$(QUEUE_BENCH_BUILD)/reset_$*.log 2>&1; echo "exit $$?" >>$(QUEUE_BENCH_BUILD)/reset_$*.log; }
	$(call queue_bench_verdict,reset_$*)

# bad inputs
# Each run must fail on a copy of the RTL with the queue or limit that it covers made too small, and the hit
# stream also with one lookup more parked than the replay queue leaves room for. The extent run must fail with the
# miss condition of bank 1 of the extent table inverted.
QUEUE_BAD = $(QUEUE_BENCH_BUILD)/bad
queue_bad_copy = rm -rf $(QUEUE_BAD)/$(1) && mkdir -p $(QUEUE_BAD)/$(1) && cp -r $(QUEUE_BENCH_HOME)/rtl $(QUEUE_BAD)/$(1)/ \
	&& sed -i 's/$(3)/$(4)/' $(QUEUE_BAD)/$(1)/rtl/$(2) && grep -q '$(4)' $(QUEUE_BAD)/$(1)/rtl/$(2)
queue_bad_run = sh $(QUEUE_BENCH_HOME)/checks/expect_fail.sh queue-bench-bad-$(1) '$(3)' $(QUEUE_BAD)/$(1).log \
	$(MAKE) --no-print-directory -f $(QUEUE_BENCH_MK) queue-bench-$(2) QUEUE_BENCH_BUILD=$(QUEUE_BAD)/$(1) \
	QUEUE_BENCH_RTL=$(if $(4),$(QUEUE_BENCH_HOME),$(QUEUE_BAD)/$(1)) QUEUE_BENCH_ARGS='$(4)'

queue-bench-bad:
	$(call queue_bad_copy,response_16,crb_rsp_queue.sv,parameter int DEPTH = 32,parameter int DEPTH = 16)
	$(call queue_bad_run,response_16,alloc_chan0,ALLOC stream to u_chan0 answered)
	$(call queue_bad_copy,alloc_limit_17,crb_side_ops.sv,ALLOC_LIMIT = 32,ALLOC_LIMIT = 17)
	$(call queue_bad_run,alloc_limit_17,alloc_chan0,ALLOC stream to u_chan0 answered)
	$(call queue_bad_copy,replay_15,crb_replay_queue.sv,parameter int DEPTH = 16,parameter int DEPTH = 15)
	$(call queue_bad_run,replay_15,parked_hits,lookups parked answered)
	$(call queue_bad_run,parked_14,parked_hits,lookups parked answered,+parked=14)
	$(call queue_bad_copy,meta_2,crb_meta_queue.sv,parameter int DEPTH = 4,parameter int DEPTH = 2)
	$(call queue_bad_run,meta_2,meta_backpressure,metadata requests waiting answered)
	$(call queue_bad_copy,extent_bank1,chan_extent_table.sv,end else if (miss_here) begin,end else if (b == 1 ? !miss_here : miss_here) begin)
	$(call queue_bad_run,extent_bank1,extent_rows,of ch0 reads chunks)

# bad inputs of the list of known misses: a listed run that passes, and a failing run that is not listed, the
# latter on the allocator of 18b18d6, which misses the rate over groups with runs of 8 and no run of 16
QUEUE_PENDING_BAD = $(QUEUE_BENCH_BUILD)/pending_bad

.PHONY: queue-bench-pending-bad
queue-bench-pending-bad:
	mkdir -p $(QUEUE_PENDING_BAD)
	printf 'queue-bench-sparse_groups  listed to see the list refused\n' >$(QUEUE_PENDING_BAD)/listed
	: >$(QUEUE_PENDING_BAD)/empty
	sh $(QUEUE_BENCH_HOME)/checks/expect_fail.sh queue-bench-pending-listed 'listed as a miss in signoff/pending' \
	  $(QUEUE_PENDING_BAD)/listed.log $(MAKE) --no-print-directory -f $(QUEUE_BENCH_MK) queue-bench-sparse_groups \
	  QUEUE_BENCH_PENDING=$(QUEUE_PENDING_BAD)/listed
	rm -rf $(QUEUE_PENDING_BAD)/rtl_18b18d6 && mkdir -p $(QUEUE_PENDING_BAD)/rtl_18b18d6
	git -C $(QUEUE_BENCH_HOME) archive 18b18d6 rtl | tar -x -C $(QUEUE_PENDING_BAD)/rtl_18b18d6
	sh $(QUEUE_BENCH_HOME)/checks/expect_fail.sh queue-bench-pending-unlisted 'short_runs: BENCH FAIL, see' \
	  $(QUEUE_PENDING_BAD)/unlisted.log $(MAKE) --no-print-directory -f $(QUEUE_BENCH_MK) queue-bench-short_runs \
	  QUEUE_BENCH_PENDING=$(QUEUE_PENDING_BAD)/empty QUEUE_BENCH_RTL=$(QUEUE_PENDING_BAD)/rtl_18b18d6 \
	  QUEUE_BENCH_BUILD=$(QUEUE_PENDING_BAD)/build
