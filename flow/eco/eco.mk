# The kit update as an ECO on the frozen databases of both levels, each level in a folder of its own.
# flow/flow.mk and flow/kit/kit.mk come first.
CHAN_ECO_WORK ?= $(FLOW_BUILD)/crb_chan_eco
CHAN_ECO_RESULTS = $(CHAN_ECO_WORK)/results/asap7/crb_chan/base
CHAN_ECO_LOGS = $(CHAN_ECO_WORK)/logs/asap7/crb_chan/base
CHAN_ECO_REPORTS = $(CHAN_ECO_WORK)/reports/asap7/crb_chan/base
CHAN_ECO_FINAL = $(CHAN_ECO_RESULTS)/6_final.odb
CHAN_ECO_VIEWS = $(CHAN_ECO_WORK)/views
TOP_ECO_WORK ?= $(FLOW_BUILD)/crb_top_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/crb_top/base
TOP_ECO_LOGS = $(TOP_ECO_WORK)/logs/asap7/crb_top/base
TOP_ECO_REPORTS = $(TOP_ECO_WORK)/reports/asap7/crb_top/base
TOP_ECO_FINAL = $(TOP_ECO_RESULTS)/6_final.odb
TOP_ECO_VIEWS = $(TOP_ECO_WORK)/views

# repair settings; the frozen flow's cell list, and every flavour but the withdrawn cells
# The Vt twins (flow/common/vt_twins.tcl) take the frozen closure's guards and limits, at 15 ps of setup margin,
# in up to 16 rounds as the closure (on the partition of release 1.1 the eighth round still gained 0.9 ps).
ECO_RVT_SLACK ?= 100
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 0
ECO_HOLD_GUARD ?= 15
ECO_SETUP_GUARD ?= 40
ECO_ROUNDS ?= 16
ECO_SLVT_SHARE ?= 20
ECO_MAX_SLEW ?= 300
ECO_MAX_CLOCK_SLEW ?= 70
ECO_PARTITION_HOLD_MARGIN ?= 10
# clock slew target at TT for the top's clock leaf split (clock_slew.tcl, clock_leaves.tcl), 5 ps inside the
# limit of 60 ps that sign-off judges at TT
TOP_CLOCK_SLEW_TARGET ?= 55
ECO_SRAM_HOLD_MARGIN ?= 0
ECO_LEAF_HOLD_MARGIN ?= 0
ECO_REPAIR_VT ?= LVT RVT SLVT
ECO_STOP ?=
ECO_ENV = cd $(PROJECT_HOME) && ECO_PLATFORM=$(KIT_PLATFORM) ECO_DONT_USE='$(FLOW_DONT_USE)' \
	ECO_RVT_SLACK=$(ECO_RVT_SLACK) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_HOLD_GUARD=$(ECO_HOLD_GUARD) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) ECO_MAX_SLEW=$(ECO_MAX_SLEW) ECO_MAX_CLOCK_SLEW=$(ECO_MAX_CLOCK_SLEW) \
	ECO_PARTITION_HOLD_MARGIN=$(ECO_PARTITION_HOLD_MARGIN) ECO_SRAM_HOLD_MARGIN=$(ECO_SRAM_HOLD_MARGIN) \
	ECO_LEAF_HOLD_MARGIN=$(ECO_LEAF_HOLD_MARGIN) ECO_REPAIR_VT='$(ECO_REPAIR_VT)' ECO_STOP=$(ECO_STOP)

# Detailed route of the ECO, again after a stop on a pin without an access point (DRT-1231): route.tcl then
# takes the wires off the nets of the pins that the earlier attempts' logs name, and the router routes them
# anew along their guides. $(1) is the level's environment, $(2) its log folder.
ECO_ROUTE_ATTEMPTS ?= 6
define eco_route
	rm -f $(2)/6_0_route_*.log
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  if $(1) ECO_ROUTE_LOGS=$(2) $(ECO_OPENROAD) -log $(2)/6_0_route_$$attempt.log flow/eco/route.tcl; then \
	    exit 0; \
	  fi; \
	  grep -q 'DRT-1231' $(2)/6_0_route_$$attempt.log || exit 1; \
	done; \
	echo "eco route: still a pin without access point after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
endef
ECO_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

# Vt twins on the routed layout (flow/eco/twins_routed.tcl), on the parasitics that figures.tcl extracts from
# it with the updated rules, in a session of its own. $(1) is the level's environment, $(2) its results
# folder, $(3) its log folder.
define eco_routed_twins
	rm -f $(2)/6_1_routed.spef
	$(1) ECO_START=$(2)/6_1_fill.odb ECO_SPEF=$(2)/6_1_routed.spef ECO_STAGE=routed \
	  $(ECO_OPENROAD) -log $(3)/6_1_routed.log flow/eco/figures.tcl
	$(1) ECO_START=$(2)/6_1_fill.odb ECO_SPEF=$(2)/6_1_routed.spef \
	  $(ECO_OPENROAD) -log $(3)/6_1_twins.log flow/eco/twins_routed.tcl
endef

# Register clock pins over a clock slew target at TT (flow/eco/clock_slew.tcl), in a session of its own with
# the typical Liberty alone: before the ECO, whose session splits their leaves (flow/eco/clock_leaves.tcl),
# and after its route, for the record. $(1) is the level's environment with its target
# (ECO_CLOCK_SLEW_TARGET) and its macros' typical views (ECO_TYPICAL_LIBS), $(2) the database, $(3) its
# parasitics, $(4) the list written, $(5) the log.
define clock_slew_list
	$(1) ECO_START=$(2) ECO_SPEF=$(3) ECO_CLOCK_SLEW_LIST=$(4) $(ECO_OPENROAD) -log $(5) flow/eco/clock_slew.tcl
endef

CHAN_ECO_ENV = $(ECO_ENV) ECO_SDC=constraints/crb_chan_flow.sdc ECO_RESULTS=$(CHAN_ECO_RESULTS) \
	ECO_REPORTS=$(CHAN_ECO_REPORTS) ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 ECO_PLACEMENT_ARGS= \
	ECO_SLOW_LIBS='$(foreach macro,fakeram_256x128 fakeram_256x64,$(KIT_PLATFORM)/lib/NLDM/$(macro).lib)' \
	ECO_FAST_LIBS='$(foreach macro,fakeram_256x128 fakeram_256x64,$(KIT_PLATFORM)/lib/NLDM/$(macro).lib)'

TOP_ECO_MACROS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT_PLATFORM)/lib/NLDM/$(macro).lib)
TOP_ECO_ENV = $(ECO_ENV) ECO_SDC=constraints/crb_top_flow.sdc ECO_RESULTS=$(TOP_ECO_RESULTS) \
	ECO_REPORTS=$(TOP_ECO_REPORTS) ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M5-M7 \
	ECO_PLACEMENT_ARGS='-max_displacement {1100 220}' \
	ECO_SLOW_LIBS='$(TOP_ECO_MACROS) $(CHAN_ECO_VIEWS)/crb_chan_slow.lib' \
	ECO_FAST_LIBS='$(TOP_ECO_MACROS) $(CHAN_ECO_VIEWS)/crb_chan_fast.lib'

TOP_ECO_SLEW_ENV = $(TOP_ECO_ENV) ECO_CLOCK_SLEW_TARGET=$(TOP_CLOCK_SLEW_TARGET) \
	ECO_TYPICAL_LIBS='$(TOP_ECO_MACROS) $(CHAN_ECO_VIEWS)/crb_chan_typical.lib'

# the ORFS steps after the ECO: final report with extraction, then the GDS, all with the updated kit
CHAN_ECO_FLOW = cd $(PROJECT_HOME) && $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/crb_chan/config.mk FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(KIT_PLATFORM) \
	WORK_HOME=$(CHAN_ECO_WORK) PROJECT_HOME=$(PROJECT_HOME) NUM_CORES=$(NUM_CORES) ASAP7_USE_VT='LVT RVT SLVT' \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' CHAN_VERILOG_FILES='$(CHAN_VERILOG_FILES)'

TOP_ECO_FLOW = cd $(PROJECT_HOME) && $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/crb_top/config.mk FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(KIT_PLATFORM) \
	WORK_HOME=$(TOP_ECO_WORK) PROJECT_HOME=$(PROJECT_HOME) NUM_CORES=$(NUM_CORES) ASAP7_USE_VT='LVT RVT SLVT' \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' TOP_VERILOG_FILES='$(TOP_VERILOG_FILES)' CHAN_VIEWS=$(CHAN_ECO_VIEWS) \
	CHAN_GDS=$(CHAN_ECO_RESULTS)/6_final.gds

.PHONY: chan-eco chan-eco-views top-eco top-eco-views eco-swap-test check-macros-chan check-macros-top check-macros-bad

chan-eco: $(KIT_WITHDRAWN)
	@test -f $(CHAN_FINAL) || { echo "chan-eco: no frozen database $(CHAN_FINAL)"; false; }
	mkdir -p $(CHAN_ECO_LOGS)
	date +%s > $(CHAN_ECO_LOGS)/6_0_begin.stamp
	$(CHAN_ECO_ENV) ECO_START=$(CHAN_FINAL) ECO_SPEF=$(CHAN_ECO_RESULTS)/6_0_start.spef ECO_STAGE=start \
	  $(ECO_OPENROAD) -log $(CHAN_ECO_LOGS)/6_0_start.log flow/eco/figures.tcl
	$(CHAN_ECO_ENV) ECO_START=$(CHAN_FINAL) $(ECO_OPENROAD) -log $(CHAN_ECO_LOGS)/6_0_eco.log flow/eco/eco.tcl
	$(call eco_route,$(CHAN_ECO_ENV),$(CHAN_ECO_LOGS))
	$(call eco_routed_twins,$(CHAN_ECO_ENV),$(CHAN_ECO_RESULTS),$(CHAN_ECO_LOGS))
	$(CHAN_ECO_FLOW) do-6_final.sdc do-6_report do-gds
	$(CHAN_ECO_ENV) ECO_START=$(CHAN_ECO_FINAL) ECO_SPEF=$(CHAN_ECO_RESULTS)/6_final.spef ECO_STAGE=final \
	  $(ECO_OPENROAD) -log $(CHAN_ECO_LOGS)/6_4_final.log flow/eco/figures.tcl
	date +%s > $(CHAN_ECO_LOGS)/6_9_end.stamp

chan-eco-views:
	$(call hand_off_views,crb_chan,$(CHAN_ECO_FINAL),$(KIT_PLATFORM),$(CHAN_ECO_VIEWS))

top-eco-views:
	$(call hand_off_views,crb_top,$(TOP_ECO_FINAL),$(KIT_PLATFORM),$(TOP_ECO_VIEWS),CHAN_VIEWS=$(CHAN_ECO_VIEWS))

top-eco: $(KIT_WITHDRAWN)
	@test -f $(TOP_FINAL) || { echo "top-eco: no frozen database $(TOP_FINAL)"; false; }
	@test -f $(CHAN_ECO_VIEWS)/crb_chan_slow.lib || { echo "top-eco: no partition views of the ECO, run chan-eco-views"; false; }
	mkdir -p $(TOP_ECO_LOGS)
	date +%s > $(TOP_ECO_LOGS)/6_0_begin.stamp
	$(TOP_ECO_ENV) ECO_START=$(TOP_FINAL) ECO_SPEF=$(TOP_ECO_RESULTS)/6_0_start.spef ECO_STAGE=start \
	  $(ECO_OPENROAD) -log $(TOP_ECO_LOGS)/6_0_start.log flow/eco/figures.tcl
	$(call clock_slew_list,$(TOP_ECO_SLEW_ENV),$(TOP_FINAL),$(TOP_ECO_RESULTS)/6_0_start.spef,$(TOP_ECO_RESULTS)/6_0_clock_slew.txt,$(TOP_ECO_LOGS)/6_0_clock_slew.log)
	$(TOP_ECO_ENV) ECO_START=$(TOP_FINAL) ECO_CLOCK_SLEW_LIST=$(TOP_ECO_RESULTS)/6_0_clock_slew.txt \
	  $(ECO_OPENROAD) -log $(TOP_ECO_LOGS)/6_0_eco.log flow/eco/eco.tcl
	$(call eco_route,$(TOP_ECO_ENV),$(TOP_ECO_LOGS))
	$(call eco_routed_twins,$(TOP_ECO_ENV),$(TOP_ECO_RESULTS),$(TOP_ECO_LOGS))
	$(call clock_slew_list,$(TOP_ECO_SLEW_ENV),$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_ECO_RESULTS)/6_1_routed.spef,$(TOP_ECO_RESULTS)/6_1_clock_slew.txt,$(TOP_ECO_LOGS)/6_1_clock_slew.log)
	$(TOP_ECO_FLOW) do-6_final.sdc do-6_report do-gds
	$(TOP_ECO_ENV) ECO_START=$(TOP_ECO_FINAL) ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef ECO_STAGE=final \
	  $(ECO_OPENROAD) -log $(TOP_ECO_LOGS)/6_4_final.log flow/eco/figures.tcl
	date +%s > $(TOP_ECO_LOGS)/6_9_end.stamp

# Hold repair of the top on its routed and extracted layout, between the setup closure (5_4_close.odb) and
# the final report, by the ECO's steps with the frozen kit: extraction, Vt twins, hold buffers where a miss
# is left, the ECO's detailed route and the twins again on the routed layout. The flow repairs hold at global
# route on the estimate, and a capture clock can arrive later on the extracted layout than that estimate has
# it (see the flow SDC's hold margin behind far clock leaves). The margins of the flow SDC that stand for that
# loss are those of the kit update's ECO. Buffers are added only for a hold miss left after the twins, to
# TOP_HOLD_MARGIN, because each detailed route of the top takes 20 to 45 minutes. The repaired layout is
# written as 5_route.odb.
TOP_HOLD_MARGIN ?= 5
TOP_HOLD_TRIGGER ?= 0
TOP_HOLD_RESULTS = $(TOP_WORK)/hold
TOP_HOLD_MACROS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
TOP_HOLD_ENV = $(ECO_ENV) ECO_PLATFORM=$(FLOW_HOME)/platforms/asap7 ECO_KIT=frozen ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	ECO_HOLD_TRIGGER=$(TOP_HOLD_TRIGGER) ECO_SDC=constraints/crb_top_flow.sdc ECO_RESULTS=$(TOP_HOLD_RESULTS) ECO_REPORTS=$(TOP_HOLD_RESULTS) \
	ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M5-M7 ECO_PLACEMENT_ARGS='-max_displacement {1100 220}' \
	ECO_SLOW_LIBS='$(TOP_HOLD_MACROS) $(CHAN_VIEWS)/crb_chan_slow.lib' \
	ECO_FAST_LIBS='$(TOP_HOLD_MACROS) $(CHAN_VIEWS)/crb_chan_fast.lib'

TOP_HOLD_SLEW_ENV = $(TOP_HOLD_ENV) ECO_CLOCK_SLEW_TARGET=$(TOP_CLOCK_SLEW_TARGET) \
	ECO_TYPICAL_LIBS='$(TOP_HOLD_MACROS) $(CHAN_VIEWS)/crb_chan_typical.lib'

.PHONY: top-hold
top-hold:
	@test -f $(TOP_RESULTS)/5_4_close.odb || { echo "top-hold: no closed database, run top-close"; false; }
	rm -rf $(TOP_HOLD_RESULTS) && mkdir -p $(TOP_HOLD_RESULTS)
	$(TOP_HOLD_ENV) ECO_START=$(TOP_RESULTS)/5_4_close.odb ECO_SPEF=$(TOP_HOLD_RESULTS)/6_0_start.spef ECO_STAGE=start \
	  $(ECO_OPENROAD) -log $(TOP_HOLD_RESULTS)/6_0_start.log flow/eco/figures.tcl
	$(call clock_slew_list,$(TOP_HOLD_SLEW_ENV),$(TOP_RESULTS)/5_4_close.odb,$(TOP_HOLD_RESULTS)/6_0_start.spef,$(TOP_HOLD_RESULTS)/6_0_clock_slew.txt,$(TOP_HOLD_RESULTS)/6_0_clock_slew.log)
	$(TOP_HOLD_ENV) ECO_START=$(TOP_RESULTS)/5_4_close.odb ECO_CLOCK_SLEW_LIST=$(TOP_HOLD_RESULTS)/6_0_clock_slew.txt \
	  $(ECO_OPENROAD) -log $(TOP_HOLD_RESULTS)/6_0_eco.log flow/eco/eco.tcl
	$(call eco_route,$(TOP_HOLD_ENV),$(TOP_HOLD_RESULTS))
	$(call eco_routed_twins,$(TOP_HOLD_ENV),$(TOP_HOLD_RESULTS),$(TOP_HOLD_RESULTS))
	$(call clock_slew_list,$(TOP_HOLD_SLEW_ENV),$(TOP_HOLD_RESULTS)/6_1_fill.odb,$(TOP_HOLD_RESULTS)/6_1_routed.spef,$(TOP_HOLD_RESULTS)/6_1_clock_slew.txt,$(TOP_HOLD_RESULTS)/6_1_clock_slew.log)
	cp $(TOP_HOLD_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/5_route.odb
	grep -h "^eco \|FLW-043[1-7]" $(TOP_HOLD_RESULTS)/6_0_start.log $(TOP_HOLD_RESULTS)/6_0_clock_slew.log $(TOP_HOLD_RESULTS)/6_0_eco.log \
	  $(TOP_HOLD_RESULTS)/6_1_twins.log $(TOP_HOLD_RESULTS)/6_1_clock_slew.log

# Trial of the clock leaf split on the partition's frozen layout: the steps of make top-hold with the frozen
# kit, no setup margin and a clock slew target of CHAN_SPLIT_TARGET at TT, below the partition's own clock
# slew, so that some of its leaves are split, routed and measured again. It writes nothing outside its folder
# and is not part of make signoff.
CHAN_SPLIT_TARGET ?= 45
CHAN_SPLIT_RESULTS = $(FLOW_BUILD)/crb_chan_split_trial
CHAN_SPLIT_MACROS = $(foreach macro,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
CHAN_SPLIT_ENV = $(ECO_ENV) ECO_PLATFORM=$(FLOW_HOME)/platforms/asap7 ECO_KIT=frozen ECO_SETUP_MARGIN=0 \
	ECO_SDC=constraints/crb_chan_flow.sdc ECO_RESULTS=$(CHAN_SPLIT_RESULTS) ECO_REPORTS=$(CHAN_SPLIT_RESULTS) \
	ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 ECO_PLACEMENT_ARGS= \
	ECO_SLOW_LIBS='$(CHAN_SPLIT_MACROS)' ECO_FAST_LIBS='$(CHAN_SPLIT_MACROS)'
CHAN_SPLIT_SLEW_ENV = $(CHAN_SPLIT_ENV) ECO_CLOCK_SLEW_TARGET=$(CHAN_SPLIT_TARGET) ECO_TYPICAL_LIBS='$(CHAN_SPLIT_MACROS)'

.PHONY: chan-clock-split-trial
chan-clock-split-trial:
	@test -f $(CHAN_FINAL) || { echo "chan-clock-split-trial: no frozen database $(CHAN_FINAL)"; false; }
	rm -rf $(CHAN_SPLIT_RESULTS) && mkdir -p $(CHAN_SPLIT_RESULTS)
	$(CHAN_SPLIT_ENV) ECO_START=$(CHAN_FINAL) ECO_SPEF=$(CHAN_SPLIT_RESULTS)/6_0_start.spef ECO_STAGE=start \
	  $(ECO_OPENROAD) -log $(CHAN_SPLIT_RESULTS)/6_0_start.log flow/eco/figures.tcl
	$(call clock_slew_list,$(CHAN_SPLIT_SLEW_ENV),$(CHAN_FINAL),$(CHAN_SPLIT_RESULTS)/6_0_start.spef,$(CHAN_SPLIT_RESULTS)/6_0_clock_slew.txt,$(CHAN_SPLIT_RESULTS)/6_0_clock_slew.log)
	$(CHAN_SPLIT_ENV) ECO_START=$(CHAN_FINAL) ECO_CLOCK_SLEW_LIST=$(CHAN_SPLIT_RESULTS)/6_0_clock_slew.txt \
	  $(ECO_OPENROAD) -log $(CHAN_SPLIT_RESULTS)/6_0_eco.log flow/eco/eco.tcl
	$(call eco_route,$(CHAN_SPLIT_ENV),$(CHAN_SPLIT_RESULTS))
	$(call eco_routed_twins,$(CHAN_SPLIT_ENV),$(CHAN_SPLIT_RESULTS),$(CHAN_SPLIT_RESULTS))
	$(call clock_slew_list,$(CHAN_SPLIT_SLEW_ENV),$(CHAN_SPLIT_RESULTS)/6_1_fill.odb,$(CHAN_SPLIT_RESULTS)/6_1_routed.spef,$(CHAN_SPLIT_RESULTS)/6_1_clock_slew.txt,$(CHAN_SPLIT_RESULTS)/6_1_clock_slew.log)
	grep -h "^eco \|FLW-043[1-7]" $(CHAN_SPLIT_RESULTS)/6_0_start.log $(CHAN_SPLIT_RESULTS)/6_0_clock_slew.log \
	  $(CHAN_SPLIT_RESULTS)/6_0_eco.log $(CHAN_SPLIT_RESULTS)/6_1_twins.log $(CHAN_SPLIT_RESULTS)/6_1_clock_slew.log

# The swap alone on the partition with its cells turned to their SLVT twins (check-banned-bad), which must
# leave no withdrawn cell behind.
ECO_SWAP_TEST = $(KIT_BUILD)/swap_test
eco-swap-test: check-banned-bad
	rm -rf $(ECO_SWAP_TEST)
	$(CHAN_ECO_ENV) ECO_RESULTS=$(ECO_SWAP_TEST) ECO_REPORTS=$(ECO_SWAP_TEST) ECO_START=$(KIT_BUILD)/bad/crb_chan_slvt.odb \
	  ECO_SPEF=$(ECO_SWAP_TEST)/6_0_start.spef ECO_STAGE=start $(ECO_OPENROAD) -log $(ECO_SWAP_TEST)/6_0_start.log flow/eco/figures.tcl
	$(CHAN_ECO_ENV) ECO_RESULTS=$(ECO_SWAP_TEST) ECO_REPORTS=$(ECO_SWAP_TEST) ECO_START=$(KIT_BUILD)/bad/crb_chan_slvt.odb \
	  ECO_STOP=swap $(ECO_OPENROAD) -log $(ECO_SWAP_TEST)/6_0_eco.log flow/eco/eco.tcl
	$(KIT_BANNED_ENV) CHECK_ODB=$(ECO_SWAP_TEST)/6_0_swapped.odb $(KIT_CHECK_OPENROAD) checks/kit_banned.tcl

# macros where the frozen databases hold them
check-macros-chan:
	cd $(PROJECT_HOME) && CHECK_START=$(CHAN_FINAL) CHECK_ODB=$(CHAN_ECO_FINAL) $(KIT_CHECK_OPENROAD) checks/kit_macros.tcl

check-macros-top:
	cd $(PROJECT_HOME) && CHECK_START=$(TOP_FINAL) CHECK_ODB=$(TOP_ECO_FINAL) $(KIT_CHECK_OPENROAD) checks/kit_macros.tcl

# expected to fail: the frozen partition with its first SRAM turned R90
check-macros-bad:
	mkdir -p $(KIT_BUILD)/bad
	cd $(PROJECT_HOME) && PLACED_ODB=$(CHAN_FINAL) ROTATED_ODB=$(KIT_BUILD)/bad/crb_chan_rotated.odb \
	  $(KIT_CHECK_OPENROAD) flow/common/rotate_macro.tcl
	cd $(PROJECT_HOME) && sh checks/expect_fail.sh $@ "check-macros: FAIL" $(KIT_BUILD)/bad/macros.log \
	  env CHECK_START=$(CHAN_FINAL) CHECK_ODB=$(KIT_BUILD)/bad/crb_chan_rotated.odb $(KIT_CHECK_OPENROAD) checks/kit_macros.tcl

# The project's checks on the ECO's layouts at both levels with the updated kit, in a folder of their own, and
# the ECO's own: the kit copy, no withdrawn instance at either level, and the SRAMs where the frozen databases
# hold them.
# Each is a prerequisite of its own, so that make -k runs the rest after a failure.
.PHONY: eco-checks eco-project-checks
eco-checks: eco-project-checks check-kit check-banned-chan check-banned-top check-macros-chan check-macros-top

eco-project-checks:
	$(MAKE) -k checks CHAN_RESULTS=$(CHAN_ECO_RESULTS) TOP_RESULTS=$(TOP_ECO_RESULTS) CHECK_PLATFORM=$(KIT_PLATFORM) \
	  CHECKS_BUILD=$(PROJECT_HOME)/build/checks_eco
