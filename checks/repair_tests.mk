# The runs for the four port faults of release 1.1 must each fail on that release's RTL, with the message of
# their fault. Outside ci, since they fail until the RTL is mended.
REPAIR_MK := $(lastword $(MAKEFILE_LIST))
REPAIR_HOME := $(abspath $(dir $(REPAIR_MK))..)
REPAIR_BUILD ?= $(REPAIR_HOME)/build/repair_tests
REPAIR_RELEASE = 035647e
REPAIR_RTL = $(REPAIR_BUILD)/release
repair_comma := ,

# expect NAME PATTERN MAKEFILE TARGET VARIABLES...
repair_expect = sh $(REPAIR_HOME)/checks/expect_fail.sh repair-$(1) "$(2)" $(REPAIR_BUILD)/$(1).log \
	$(MAKE) --no-print-directory -C $(REPAIR_HOME) -f checks/$(3) $(4) $(5)
repair_queue = $(call repair_expect,$(1),$(2),queue_bench.mk,queue-bench-$(1),QUEUE_BENCH_RTL=$(REPAIR_RTL) QUEUE_BENCH_BUILD=$(REPAIR_BUILD)/queue)
repair_chan = $(call repair_expect,chan_$(1),$(2),chan_bench.mk,chan-bench-$(1),CHAN_BENCH_RTL=$(REPAIR_RTL) CHAN_BENCH_BUILD=$(REPAIR_BUILD)/chan)

.PHONY: repair-tests-before repair-tests-release repair-tests-bad

repair-tests-release:
	rm -rf $(REPAIR_RTL) && mkdir -p $(REPAIR_RTL)
	git -C $(REPAIR_HOME) archive $(REPAIR_RELEASE) rtl | tar -x -C $(REPAIR_RTL)

repair-tests-before: repair-tests-release
	@status=0; \
	for seed in 11 12 16; do $(call repair_queue,reset_$$seed,while the block is in reset) || status=1; done; \
	$(call repair_queue,map_reloc_order,ahead of the RELOC of the page) || status=1; \
	$(call repair_queue,alloc_mixed,mixed-size ALLOC stream to u_chan0 answered) || status=1; \
	$(call repair_queue,alloc_fragmented,fragmented window$(repair_comma) k = 2 free runs of 16) || status=1; \
	for seed in 7 23 27; do $(call repair_chan,reset_$$seed,while the partition is in reset) || status=1; done; \
	$(call repair_chan,alloc_mixed_128,mixed-size ALLOC stream at search width 128) || status=1; \
	for width in 64 128 256; do $(call repair_chan,alloc_fragmented_$$width,fragmented window at search width $$width$(repair_comma) k = 2) || status=1; done; \
	exit $$status

# The check itself must refuse a run that passes on release 1.1, and a failing run whose message names another fault.
repair-tests-bad: repair-tests-release
	! $(call repair_queue,alloc_chan0,ALLOC stream to u_chan0 answered)
	! $(call repair_chan,alloc_mixed_128,fragmented window)

# The allocation-rate runs must each fail on the RTL of 3f20d86, before the allocator's mend, with the message of
# their case. The runs that already pass there (fragmented_window and freed_runs at 64 and 128) are left out.
RATE_RELEASE = 3f20d86
RATE_RTL = $(REPAIR_BUILD)/rate_rtl
rate_queue = $(call repair_expect,rate_$(1),$(2),queue_bench.mk,queue-bench-$(1),QUEUE_BENCH_RTL=$(RATE_RTL) QUEUE_BENCH_BUILD=$(REPAIR_BUILD)/rate_queue)
rate_chan = $(call repair_expect,rate_chan_$(1)$(3),$(2),chan_bench.mk,chan-bench-$(1),CHAN_BENCH_RTL=$(RATE_RTL) CHAN_BENCH_BUILD=$(REPAIR_BUILD)/rate_chan)

.PHONY: rate-tests-before rate-tests-rtl

rate-tests-rtl:
	rm -rf $(RATE_RTL) && mkdir -p $(RATE_RTL)
	git -C $(REPAIR_HOME) archive $(RATE_RELEASE) rtl | tar -x -C $(RATE_RTL)

rate-tests-before: rate-tests-rtl
	@status=0; \
	$(call rate_queue,sparse_groups,ALLOC 4 past groups with single free sectors at search width 128) || status=1; \
	for width in 64 128 256; do $(call rate_chan,sparse_groups_$$width,ALLOC 4 past groups with single free sectors at search width $$width) || status=1; done; \
	for k in 2 3; do $(call rate_chan,fragmented_window_256,window fragmented in every group at search width 256$(repair_comma) k = $$k runs,_k$$k) || status=1; done; \
	$(call rate_chan,freed_runs_256,ALLOC 16 past groups whose run of 4 was made by FREE$(repair_comma) at search width 256) || status=1; \
	exit $$status

# The runs of the three allocation-rate cases that 18b18d6 misses must each fail on its RTL with the message of
# their case. kept_sectors at 64 and 128 sectors and its k = 3 variant a at 256 pass there and are left out. The
# list of known misses is emptied for these runs, since a listed failure would pass the target.
ALLOC_RATE_RELEASE = 18b18d6
ALLOC_RATE_RTL = $(REPAIR_BUILD)/alloc_rate_rtl
ALLOC_RATE_PENDING = $(REPAIR_BUILD)/alloc_rate_pending
alloc_rate_queue = $(call repair_expect,alloc_rate_$(1),$(2),queue_bench.mk,queue-bench-$(1),QUEUE_BENCH_RTL=$(ALLOC_RATE_RTL) \
	QUEUE_BENCH_BUILD=$(REPAIR_BUILD)/alloc_rate_queue QUEUE_BENCH_PENDING=$(ALLOC_RATE_PENDING))
alloc_rate_chan = $(call repair_expect,alloc_rate_chan_$(1)$(3),$(2),chan_bench.mk,chan-bench-$(1),CHAN_BENCH_RTL=$(ALLOC_RATE_RTL) \
	CHAN_BENCH_BUILD=$(REPAIR_BUILD)/alloc_rate_chan CHAN_BENCH_PENDING=$(ALLOC_RATE_PENDING))

.PHONY: alloc-rate-tests-before alloc-rate-tests-rtl

alloc-rate-tests-rtl:
	rm -rf $(ALLOC_RATE_RTL) && mkdir -p $(ALLOC_RATE_RTL)
	git -C $(REPAIR_HOME) archive $(ALLOC_RATE_RELEASE) rtl | tar -x -C $(ALLOC_RATE_RTL)
	: >$(ALLOC_RATE_PENDING)

alloc-rate-tests-before: alloc-rate-tests-rtl
	@status=0; \
	$(call alloc_rate_queue,short_runs,ALLOC 4 over groups with runs of 8 and no run of 16 at search width 128: stream to u_chan0) || status=1; \
	$(call alloc_rate_queue,single_run_groups,ALLOC 4 over groups with one free run of 16 at search width 128: stream to u_chan0) || status=1; \
	for width in 64 128 256; do \
	  $(call alloc_rate_chan,short_runs_$$width,ALLOC 4 over groups with runs of 8 and no run of 16 at search width $$width:) || status=1; \
	  $(call alloc_rate_chan,single_run_groups_$$width,ALLOC 4 over groups with one free run of 16 at search width $$width:) || status=1; \
	done; \
	for case in 2a 2b 2c 3b 3c; do k=$${case%?}; variant=$${case#?}; \
	  $(call alloc_rate_chan,kept_sectors_256,variant $$variant$(repair_comma) at search width 256$(repair_comma) k = $$k runs,_k$$case) || status=1; \
	done; \
	exit $$status

# Two mutants that survived the sign-off command's draw on the allocator of 7df16df, each applied to a copy of the
# RTL, must fail the run written for it: the write-back's summary measured at the wrong beat (wrapped_stream) and
# a summary bit of one group stuck low (runs_of_15).
SURVIVOR_BUILD = $(REPAIR_BUILD)/survivors

.PHONY: survivor-tests
survivor-tests:
	rm -rf $(SURVIVOR_BUILD) && mkdir -p $(SURVIVOR_BUILD)/writeback $(SURVIVOR_BUILD)/bound
	cp -r $(REPAIR_HOME)/rtl $(SURVIVOR_BUILD)/writeback/rtl
	cp -r $(REPAIR_HOME)/rtl $(SURVIVOR_BUILD)/bound/rtl
	sed -i "s/owed_skip) \&\& transfer_beat == '0;/owed_skip) \&\& transfer_beat != '0;/" $(SURVIVOR_BUILD)/writeback/rtl/chan_run_allocator.sv
	grep -q "owed_skip) && transfer_beat != '0;" $(SURVIVOR_BUILD)/writeback/rtl/chan_run_allocator.sv
	perl -0pi -e 's/\.q\(bounds\[5\*g \+: 5\]\)\n    \);/.q(bound_raw)\n    );\n    logic [4:0] bound_raw;\n    assign bounds[5*g +: 5] = g == 110 ? bound_raw & 5'"'"'b11011 : bound_raw;/' \
	  $(SURVIVOR_BUILD)/bound/rtl/chan_run_allocator.sv
	grep -q "bound_raw & 5'b11011" $(SURVIVOR_BUILD)/bound/rtl/chan_run_allocator.sv
	$(call repair_expect,survivor_writeback,ALLOC 16 across the end of the window past full groups$(repair_comma) at search width 128,chan_bench.mk,chan-bench-wrapped_stream_128,CHAN_BENCH_RTL=$(SURVIVOR_BUILD)/writeback CHAN_BENCH_BUILD=$(SURVIVOR_BUILD)/writeback/bench)
	$(call repair_expect,survivor_bound,but the free run at offset 14080 comes first,queue_bench.mk,queue-bench-runs_of_15,QUEUE_BENCH_RTL=$(SURVIVOR_BUILD)/bound QUEUE_BENCH_BUILD=$(SURVIVOR_BUILD)/bound/bench)

# The runs of the mixed-size case over groups with runs of 3 and of 8 must each fail on the RTL of 979b0ec with the
# message of their case, with the list of known misses emptied as above.
MIXED_GROUPS_RELEASE = 979b0ec
MIXED_GROUPS_RTL = $(REPAIR_BUILD)/mixed_groups_rtl
MIXED_GROUPS_PENDING = $(REPAIR_BUILD)/mixed_groups_pending
MIXED_GROUPS_CASE = ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8 at search width
mixed_groups_queue = $(call repair_expect,mixed_groups,$(MIXED_GROUPS_CASE) 128: stream to u_chan0,queue_bench.mk,queue-bench-mixed_groups, \
	QUEUE_BENCH_RTL=$(MIXED_GROUPS_RTL) QUEUE_BENCH_BUILD=$(REPAIR_BUILD)/mixed_groups_queue QUEUE_BENCH_PENDING=$(MIXED_GROUPS_PENDING))
mixed_groups_chan = $(call repair_expect,mixed_groups_chan_$(1),$(MIXED_GROUPS_CASE) $(1):,chan_bench.mk,chan-bench-mixed_groups_$(1), \
	CHAN_BENCH_RTL=$(MIXED_GROUPS_RTL) CHAN_BENCH_BUILD=$(REPAIR_BUILD)/mixed_groups_chan CHAN_BENCH_PENDING=$(MIXED_GROUPS_PENDING))

.PHONY: mixed-groups-tests-before mixed-groups-tests-rtl

mixed-groups-tests-rtl:
	rm -rf $(MIXED_GROUPS_RTL) && mkdir -p $(MIXED_GROUPS_RTL)
	git -C $(REPAIR_HOME) archive $(MIXED_GROUPS_RELEASE) rtl | tar -x -C $(MIXED_GROUPS_RTL)
	: >$(MIXED_GROUPS_PENDING)

mixed-groups-tests-before: mixed-groups-tests-rtl
	@status=0; \
	$(call mixed_groups_queue) || status=1; \
	for width in 64 128 256; do $(call mixed_groups_chan,$$width) || status=1; done; \
	exit $$status
