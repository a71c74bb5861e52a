PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_HOME)/build/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
SIGNOFF ?= signoff

# the platform's list plus DFFHQx4, which has no scan twin; the platform overwrites a list set in config.mk
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# crb_chan
CHAN_WORK = $(FLOW_BUILD)/crb_chan
CHAN_RESULTS = $(CHAN_WORK)/results/asap7/crb_chan/base
CHAN_LOGS = $(CHAN_WORK)/logs/asap7/crb_chan/base
CHAN_REPORTS = $(CHAN_WORK)/reports/asap7/crb_chan/base
CHAN_DESIGN = $(PROJECT_HOME)/designs/crb_chan.json
CHAN_VERILOG_FILES ?= $(addprefix $(PROJECT_HOME)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHAN_DESIGN)))
CHAN_SEARCH_WIDTH ?=
CHAN_CORE_SITES ?=
CHAN_SIGNOFF_CONFIG ?= signoff/crb_chan.toml
CHAN_PLACED = $(CHAN_RESULTS)/3_place.odb

CHAN_FLOW = cd $(PROJECT_HOME) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/crb_chan/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CHAN_WORK) PROJECT_HOME=$(PROJECT_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' CHAN_VERILOG_FILES='$(CHAN_VERILOG_FILES)' \
	$(if $(CHAN_SEARCH_WIDTH),VERILOG_TOP_PARAMS='SEARCH_WIDTH $(CHAN_SEARCH_WIDTH)') \
	$(if $(CHAN_CORE_SITES),CHAN_CORE_SITES=$(CHAN_CORE_SITES))

CHAN_CHECK_ENV = cd $(PROJECT_HOME) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLOW_CONFIG=flow/crb_chan/config.mk FLOW_SDC=constraints/crb_chan_flow.sdc

.PHONY: chan-synth chan-place chan-check chan-check-rotated chan-clean

chan-synth:
	test -n "$(CHAN_VERILOG_FILES)"
	$(CHAN_FLOW) synth
	awk '/design hierarchy/ {found = 1} found && $$3 == "crb_chan" {print "crb_chan: " $$1 " cells, " $$2 " um2 with the SRAMs"; exit}' \
	  $(CHAN_REPORTS)/synth_stat.txt

chan-place: chan-synth
	$(CHAN_FLOW) place
	$(CHAN_CHECK_ENV) PLACED_ODB=$(CHAN_PLACED) \
	  $(OPENROAD) -no_init -log $(CHAN_LOGS)/3_6_check_placed.log -exit flow/common/check_placed.tcl

chan-check:
	cd $(PROJECT_HOME) && $(SIGNOFF) run $(CHAN_SIGNOFF_CONFIG) --early $(CHAN_PLACED)
	$(CHAN_CHECK_ENV) PLACED_ODB=$(CHAN_PLACED) \
	  $(OPENROAD) -no_init -log $(CHAN_LOGS)/3_7_check_floorplan.log -exit flow/check_floorplan.tcl

# expected to fail: check_floorplan.tcl must refuse the placed database with its first SRAM turned R90
chan-check-rotated:
	$(CHAN_CHECK_ENV) PLACED_ODB=$(CHAN_PLACED) ROTATED_ODB=$(CHAN_RESULTS)/3_place_rotated.odb \
	  $(OPENROAD) -no_init -exit flow/common/rotate_macro.tcl
	$(CHAN_CHECK_ENV) PLACED_ODB=$(CHAN_RESULTS)/3_place_rotated.odb \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

chan-clean:
	rm -rf $(CHAN_WORK)

# crb_top
.PHONY: top-synth top-place
top-synth top-place:
	@echo "$@: the top level is not set up yet (flow/crb_top/config.mk)"; false
