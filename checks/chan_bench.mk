# partition bench of crb_chan at each search width that the architecture accepts
CHAN_BENCH_MK := $(lastword $(MAKEFILE_LIST))
CHAN_BENCH_HOME := $(abspath $(dir $(CHAN_BENCH_MK))..)
CHAN_BENCH_BUILD ?= $(CHAN_BENCH_HOME)/build/chan_bench
CHAN_BENCH_RTL ?= $(CHAN_BENCH_HOME)
CHAN_BENCH_JOBS ?= 2
CHAN_BENCH_ARGS ?=
CHAN_BENCH_WIDTHS = 64 128 256

# The rate runs and the first-fit runs go at every width, the others at the planned width. Each reset run starts
# from the random state of its Verilator seed.
CHAN_RESET_SEEDS = 7 23 27
CHAN_WIDTH_TESTS = alloc_fragmented alloc_passed dense_groups alloc_random sparse_groups fragmented_window freed_runs \
	alloc_churn marks_in_stream short_runs single_run_groups kept_sectors wrapped_stream mixed_groups
CHAN_BENCH_RUNS = $(foreach test,$(CHAN_WIDTH_TESTS),$(addprefix $(test)_,$(CHAN_BENCH_WIDTHS))) alloc_mixed_128 link_128 \
	$(addprefix reset_,$(CHAN_RESET_SEEDS))

CHAN_BENCH_FILES = $(addprefix $(CHAN_BENCH_RTL)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHAN_BENCH_HOME)/designs/crb_chan.json))
CHAN_BENCH_TB = $(wildcard $(CHAN_BENCH_HOME)/tb/models/*.sv) $(addprefix $(CHAN_BENCH_HOME)/tb/,crb_chan_ctrl.sv crb_chan_tb.sv)

.PHONY: chan-bench $(addprefix chan-bench-build-,$(CHAN_BENCH_WIDTHS)) $(addprefix chan-bench-,$(CHAN_BENCH_RUNS))

chan-bench: $(addprefix chan-bench-,$(CHAN_BENCH_RUNS))

$(addprefix chan-bench-build-,$(CHAN_BENCH_WIDTHS)): chan-bench-build-%:
	mkdir -p $(CHAN_BENCH_BUILD)/w$*
	cd $(CHAN_BENCH_HOME) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DCHAN_SEARCH_WIDTH=$* \
	  --x-initial unique --x-assign unique -j $(CHAN_BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(CHAN_BENCH_BUILD)/w$*/obj --top-module crb_chan_tb -o chan_bench \
	  $(CHAN_BENCH_FILES) $(CHAN_BENCH_TB) >$(CHAN_BENCH_BUILD)/w$*/build.log 2>&1 \
	  || { tail -n 20 $(CHAN_BENCH_BUILD)/w$*/build.log; false; }

# run NAME WIDTH PLUSARGS, judged as the queue bench's runs are
# A run listed in CHAN_BENCH_PENDING under chan-bench-NAME is a known miss: its failure is printed and does not
# stop the target, and the target fails if such a run passes, so that the list never outlives the miss.
CHAN_BENCH_PENDING ?= $(CHAN_BENCH_HOME)/signoff/pending
chan_bench_run = cd $(CHAN_BENCH_HOME) && { timeout 300 $(CHAN_BENCH_BUILD)/w$(2)/obj/chan_bench $(3) $(CHAN_BENCH_ARGS) \
	  +period_ns=1.25 >$(CHAN_BENCH_BUILD)/$(1).log 2>&1; echo "exit $$?" >>$(CHAN_BENCH_BUILD)/$(1).log; }; \
	grep -h "^FIGURE\|BENCH FAIL" $(CHAN_BENCH_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	listed=$$(grep -c "^chan-bench-$(1)[[:space:]]" $(CHAN_BENCH_PENDING) 2>/dev/null); \
	if grep -v "^- \|^exit \|^$$" $(CHAN_BENCH_BUILD)/$(1).log | tail -n 1 | grep -qx "BENCH PASS" \
	  && tail -n 1 $(CHAN_BENCH_BUILD)/$(1).log | grep -qx "exit 0" \
	  && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(CHAN_BENCH_BUILD)/$(1).log; then \
	  if [ "$${listed:-0}" != 0 ]; then echo "$(1): BENCH PASS, but listed as a miss in signoff/pending"; false; \
	  else echo "$(1): BENCH PASS"; fi; \
	elif [ "$${listed:-0}" != 0 ]; then echo "$(1): BENCH FAIL, listed as a miss in signoff/pending, see $(CHAN_BENCH_BUILD)/$(1).log"; \
	else echo "$(1): BENCH FAIL, see $(CHAN_BENCH_BUILD)/$(1).log"; false; fi

$(addprefix chan-bench-alloc_fragmented_,$(CHAN_BENCH_WIDTHS)): chan-bench-alloc_fragmented_%: chan-bench-build-%
	@$(call chan_bench_run,alloc_fragmented_$*,$*,+test=alloc_fragmented +seed=1)

$(addprefix chan-bench-alloc_passed_,$(CHAN_BENCH_WIDTHS)): chan-bench-alloc_passed_%: chan-bench-build-%
	@$(call chan_bench_run,alloc_passed_$*,$*,+test=alloc_passed +seed=1)

$(addprefix chan-bench-dense_groups_,$(CHAN_BENCH_WIDTHS)): chan-bench-dense_groups_%: chan-bench-build-%
	@$(call chan_bench_run,dense_groups_$*,$*,+test=dense_groups +seed=1)

$(addprefix chan-bench-alloc_random_,$(CHAN_BENCH_WIDTHS)): chan-bench-alloc_random_%: chan-bench-build-%
	@$(call chan_bench_run,alloc_random_$*,$*,+test=alloc_random +seed=1)

$(addprefix chan-bench-sparse_groups_,$(CHAN_BENCH_WIDTHS)): chan-bench-sparse_groups_%: chan-bench-build-%
	@$(call chan_bench_run,sparse_groups_$*,$*,+test=sparse_groups +seed=1)

$(addprefix chan-bench-fragmented_window_,$(CHAN_BENCH_WIDTHS)): chan-bench-fragmented_window_%: chan-bench-build-%
	@$(call chan_bench_run,fragmented_window_$*,$*,+test=fragmented_window +seed=1)

$(addprefix chan-bench-freed_runs_,$(CHAN_BENCH_WIDTHS)): chan-bench-freed_runs_%: chan-bench-build-%
	@$(call chan_bench_run,freed_runs_$*,$*,+test=freed_runs +seed=1)

$(addprefix chan-bench-alloc_churn_,$(CHAN_BENCH_WIDTHS)): chan-bench-alloc_churn_%: chan-bench-build-%
	@$(call chan_bench_run,alloc_churn_$*,$*,+test=alloc_churn +seed=1)

$(addprefix chan-bench-marks_in_stream_,$(CHAN_BENCH_WIDTHS)): chan-bench-marks_in_stream_%: chan-bench-build-%
	@$(call chan_bench_run,marks_in_stream_$*,$*,+test=marks_in_stream +seed=1)

$(addprefix chan-bench-short_runs_,$(CHAN_BENCH_WIDTHS)): chan-bench-short_runs_%: chan-bench-build-%
	@$(call chan_bench_run,short_runs_$*,$*,+test=short_runs +seed=1)

$(addprefix chan-bench-single_run_groups_,$(CHAN_BENCH_WIDTHS)): chan-bench-single_run_groups_%: chan-bench-build-%
	@$(call chan_bench_run,single_run_groups_$*,$*,+test=single_run_groups +seed=1)

$(addprefix chan-bench-kept_sectors_,$(CHAN_BENCH_WIDTHS)): chan-bench-kept_sectors_%: chan-bench-build-%
	@$(call chan_bench_run,kept_sectors_$*,$*,+test=kept_sectors +seed=1)

$(addprefix chan-bench-wrapped_stream_,$(CHAN_BENCH_WIDTHS)): chan-bench-wrapped_stream_%: chan-bench-build-%
	@$(call chan_bench_run,wrapped_stream_$*,$*,+test=wrapped_stream +seed=1)

$(addprefix chan-bench-mixed_groups_,$(CHAN_BENCH_WIDTHS)): chan-bench-mixed_groups_%: chan-bench-build-%
	@$(call chan_bench_run,mixed_groups_$*,$*,+test=mixed_groups +seed=1)

chan-bench-alloc_mixed_128: chan-bench-build-128
	@$(call chan_bench_run,alloc_mixed_128,128,+test=alloc_mixed +seed=1)

chan-bench-link_128: chan-bench-build-128
	@$(call chan_bench_run,link_128,128,+test=link +seed=1)

$(addprefix chan-bench-reset_,$(CHAN_RESET_SEEDS)): chan-bench-reset_%: chan-bench-build-128
	@$(call chan_bench_run,reset_$*,128,+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+$*)

# bad inputs of the list of known misses: a listed run that passes, and a failing run that is not listed, the
# latter on the allocator of 3f20d86, which misses the rate past short runs made by FREE at 256 sectors
PENDING_BAD_RTL = $(CHAN_BENCH_BUILD)/pending_bad/rtl_3f20d86

.PHONY: chan-bench-pending-bad
chan-bench-pending-bad: chan-bench-build-128
	mkdir -p $(CHAN_BENCH_BUILD)/pending_bad
	printf 'chan-bench-alloc_passed_128  listed to see the list refused\n' >$(CHAN_BENCH_BUILD)/pending_bad/listed
	: >$(CHAN_BENCH_BUILD)/pending_bad/empty
	sh $(CHAN_BENCH_HOME)/checks/expect_fail.sh chan-bench-pending-listed 'listed as a miss in signoff/pending' \
	  $(CHAN_BENCH_BUILD)/pending_bad/listed.log $(MAKE) --no-print-directory -f $(CHAN_BENCH_MK) chan-bench-alloc_passed_128 \
	  CHAN_BENCH_PENDING=$(CHAN_BENCH_BUILD)/pending_bad/listed
	rm -rf $(PENDING_BAD_RTL) && mkdir -p $(PENDING_BAD_RTL)
	git -C $(CHAN_BENCH_HOME) archive 3f20d86 rtl | tar -x -C $(PENDING_BAD_RTL)
	sh $(CHAN_BENCH_HOME)/checks/expect_fail.sh chan-bench-pending-unlisted 'freed_runs_256: BENCH FAIL, see' \
	  $(CHAN_BENCH_BUILD)/pending_bad/unlisted.log $(MAKE) --no-print-directory -f $(CHAN_BENCH_MK) chan-bench-freed_runs_256 \
	  CHAN_BENCH_PENDING=$(CHAN_BENCH_BUILD)/pending_bad/empty CHAN_BENCH_RTL=$(PENDING_BAD_RTL) \
	  CHAN_BENCH_BUILD=$(CHAN_BENCH_BUILD)/pending_bad/build
