SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include checks/checks.mk
include flow/kit/kit.mk
include flow/eco/eco.mk
include checks/queue_bench.mk
include checks/chan_bench.mk
include checks/repair_tests.mk
include checks/link_depth.mk

.PHONY: all ci ci-function-chan ci-function-top ci-chan ci-top model lock bench bench-top bench-chan mutants mutants-top mutants-chan coverage coverage-chan coverage-top early early-chan early-top floorplan-bad clean

all: chan-place top-synth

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

mutants: mutants-chan mutants-top

coverage: coverage-chan coverage-top

coverage-chan:
	$(SIGNOFF) run signoff/crb_chan.toml --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_chan.coverage

coverage-top:
	$(SIGNOFF) run signoff/crb_top.toml --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_top.coverage

mutants-chan:
	$(SIGNOFF) run signoff/crb_chan.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_chan.mutants

mutants-top:
	$(SIGNOFF) run signoff/crb_top.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/crb_top.mutants

# constraints before routing: the placed partition, and the top from its netlist
early: early-chan early-top

early-chan: chan-place
	$(SIGNOFF) run signoff/crb_chan.toml --early $(CHAN_PLACED) --out $(SIGNOFF_OUT)/crb_chan.early

early-top: top-synth
	$(SIGNOFF) run signoff/crb_top.toml --early $(TOP_SYNTH) --out $(SIGNOFF_OUT)/crb_top.early

# the floorplan check must refuse a placed partition with a turned SRAM
floorplan-bad: chan-place
	! $(MAKE) --no-print-directory chan-check-rotated

# the test command: function checks of each level beside the partition's placement and the top's synthesis
ci: lock
	$(MAKE) -j 4 ci-function-chan ci-function-top ci-chan ci-top

ci-function-chan:
	$(MAKE) bench-chan
	$(MAKE) chan-bench
	$(MAKE) coverage-chan
	$(MAKE) mutants-chan

ci-function-top:
	$(MAKE) bench-top
	$(MAKE) queue-bench
	$(MAKE) coverage-top
	$(MAKE) mutants-top

ci-chan:
	$(MAKE) chan-place
	$(MAKE) early-chan floorplan-check floorplan-bad

ci-top:
	$(MAKE) top-synth
	$(MAKE) early-top

floorplan-check: chan-place
	$(CHAN_CHECK_ENV) PLACED_ODB=$(CHAN_PLACED) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# Every level from its RTL to GDS and the hand-off views, then the kit update's ECO of both levels on those
# databases, the sign-off command at each level and for each ECO, and the project's own checks on the final
# layouts of both. The partition's sign-off and its ECO run beside the top's flow, and the top's sign-off beside
# the top's ECO, each on threads of its own. A failing flow step stops the build, and a failing sign-off or
# check lets the rest run and fails the target at the end.
.PHONY: signoff signoff-chan signoff-chan-run signoff-top signoff-top-run signoff-chan-eco signoff-top-eco \
	signoff-checks signoff-eco-checks signoff-late signoff-all-checks signoff-top-eco-build signoff-top-eco-run
CHAN_THREADS = 12
SIGNOFF_THREADS = 8
ECO_THREADS = 4
# The layouts are named to the sign-off command inside the project, so that its runs count them among their
# inputs: the top's levels check found no run of the partition on its GDS when the folder was given as an
# absolute path outside the project.
SIGNOFF_FLOW = $(patsubst $(PROJECT_HOME)/%,%,$(FLOW_BUILD))
SIGNOFF_STATUS = $(SIGNOFF_OUT)/status
# make signoff writes each run's main figures to runs/signoff.csv (--record). RELEASE=1 judges each level by
# the release bars instead (an open item fails, an extra bench counts for no coverage or mutant, and the main
# figures must lie within 2% of the committed runs/signoff.csv), since signoff refuses --release beside
# --record: make signoff RELEASE=1 from a clean checkout is the release run, on the record that a make signoff
# of the same flow wrote. make release judges an existing build by the release bars after make signoff.
RELEASE =
signoff_run = $(SIGNOFF) run signoff/$(1).toml -D flow=$(SIGNOFF_FLOW) -j $(2) $(if $(RELEASE),--release,--record) \
	--out $(SIGNOFF_OUT)/$(1) || touch $(SIGNOFF_STATUS)/$(1)
release_run = $(SIGNOFF) run signoff/$(1).toml -D flow=$(SIGNOFF_FLOW) -j $(2) --release --out $(SIGNOFF_OUT)/$(1).release \
	|| touch $(SIGNOFF_STATUS)/$(1).release

signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) signoff-chan NUM_CORES=$(CHAN_THREADS)
	$(MAKE) -j3 signoff-chan-run signoff-top signoff-chan-eco
	$(MAKE) -j3 signoff-late
	@! ls $(SIGNOFF_STATUS)/* >/dev/null 2>&1 || { echo "signoff: failed: $$(ls $(SIGNOFF_STATUS))"; false; }

# After the top's flow: the top's sign-off beside the top's ECO and its sign-off; the project's checks start
# when the top's sign-off has ended and the ECO's layout exists, beside the ECO's sign-off (closure_5 ran them
# after both sign-off runs, 49 minutes at the end of the critical path).
signoff-late: signoff-top-eco-run signoff-all-checks

signoff-all-checks: signoff-top-run signoff-top-eco-build
	$(MAKE) -j2 signoff-checks signoff-eco-checks

# the project's checks on the frozen layouts and on the ECO's, side by side, two jobs each
signoff-checks:
	$(MAKE) -j2 -k checks || touch $(SIGNOFF_STATUS)/checks

signoff-eco-checks:
	$(MAKE) -j2 -k eco-checks || touch $(SIGNOFF_STATUS)/eco-checks

signoff-chan:
	$(MAKE) chan-place
	$(MAKE) chan-cts
	$(MAKE) chan-grt
	$(MAKE) chan-route
	$(MAKE) chan-close
	$(MAKE) chan-final
	$(MAKE) chan-views

signoff-chan-run:
	$(call signoff_run,crb_chan,4)

signoff-top:
	$(MAKE) top-place NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-cts NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-global-route NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-route NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-close NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-hold NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-final NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-gds NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-views NUM_CORES=$(SIGNOFF_THREADS)

signoff-top-run:
	$(call signoff_run,crb_top,6)

signoff-chan-eco:
	$(MAKE) kit-update
	$(MAKE) chan-eco NUM_CORES=$(ECO_THREADS)
	$(MAKE) chan-eco-views
	$(call signoff_run,crb_chan_eco,4)

signoff-top-eco: signoff-top-eco-run

signoff-top-eco-build:
	$(MAKE) top-eco NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) top-eco-views

signoff-top-eco-run: signoff-top-eco-build
	$(call signoff_run,crb_top_eco,6)

# the release run: the four configurations by the release bars, after make signoff
# The two top runs do not go side by side: each holds about 9 GB in the sign-off command's own process during
# its rtl check and up to 10 GB in an OpenROAD session of its layout checks, and with all four runs at once the
# kernel ended the top ECO's run when the machine's 47 GB ran out. The top ECO goes first beside both
# partition runs, then the top alone. Each run leaves one core for the command's own process, which keeps most
# of a core busy (3, 3 and 6 jobs, then 8, on 15 cores).
.PHONY: release release-chan release-top release-chan-eco release-top-eco
RELEASE_CORES ?= $(shell nproc)
release_jobs = $(shell echo $$(( ($(RELEASE_CORES) - $(1)) / $(2) > 0 ? ($(RELEASE_CORES) - $(1)) / $(2) : 1 )))
release:
	rm -f $(SIGNOFF_STATUS)/*.release && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j3 release-chan release-chan-eco release-top-eco
	$(MAKE) release-top
	@! ls $(SIGNOFF_STATUS)/*.release >/dev/null 2>&1 || { echo "release: failed: $$(ls $(SIGNOFF_STATUS))"; false; }

release-chan:
	$(call release_run,crb_chan,$(call release_jobs,3,4))

release-chan-eco:
	$(call release_run,crb_chan_eco,$(call release_jobs,3,4))

release-top-eco:
	$(call release_run,crb_top_eco,$(call release_jobs,3,2))

release-top:
	$(call release_run,crb_top,$(call release_jobs,-1,2))

clean:
	rm -rf build/*
