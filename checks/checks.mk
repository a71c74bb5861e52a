# the level paths come from flow/flow.mk, which is included first
CHECKS_BUILD ?= $(PROJECT_HOME)/build/checks
CHECK_STAGE ?= 6_final
CHAN_CHECK_ODB ?= $(CHAN_RESULTS)/$(CHECK_STAGE).odb
TOP_CHECK_ODB ?= $(TOP_RESULTS)/$(CHECK_STAGE).odb
STA ?= sta
PYTHON ?= python3

# the kit that the checked layouts were built with; the ECO's checks give the updated copy
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_ENV = cd $(PROJECT_HOME) && PLATFORM_DIR=$(CHECK_PLATFORM) FLOW_HOME=$(FLOW_HOME)
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit
CHECK_MODELS = $(wildcard $(PROJECT_HOME)/tb/models/fakeram*.sv)
CHECK_CELLS = $(CHECKS_BUILD)/cells

.PHONY: checks checks-bad

checks: check-scan check-xprop check-vt check-util check-channels check-pin-order check-flat-timing check-bumps

checks-bad: check-scan-bad check-xprop-bad check-vt-bad check-util-bad check-channels-bad check-pin-order-bad \
	check-flat-timing-bad check-bumps-bad

# netlists of each level, written from its database
CHAN_CHECK_NETLIST = $(CHECKS_BUILD)/crb_chan/$(CHECK_STAGE).v
TOP_CHECK_NETLIST = $(CHECKS_BUILD)/crb_top/$(CHECK_STAGE).v

.PHONY: check-netlist-chan check-netlist-top

check-netlist-chan:
	mkdir -p $(dir $(CHAN_CHECK_NETLIST))
	$(CHECK_ENV) CHECK_ODB=$(CHAN_CHECK_ODB) CHECK_NETLIST=$(CHAN_CHECK_NETLIST) $(CHECK_OPENROAD) checks/write_netlist.tcl

check-netlist-top: check-netlist-chan
	mkdir -p $(dir $(TOP_CHECK_NETLIST))
	$(CHECK_ENV) CHECK_ODB=$(TOP_CHECK_ODB) CHECK_NETLIST=$(TOP_CHECK_NETLIST) $(CHECK_OPENROAD) checks/write_netlist.tcl

# scan shift through every chain
.PHONY: check-scan check-scan-chan check-scan-top

check-scan: check-scan-chan check-scan-top

check-scan-chan: check-netlist-chan
	$(CHECK_ENV) $(PYTHON) checks/scan_shift.py --top crb_chan --netlist $(CHAN_CHECK_NETLIST) \
	  --models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(CHECKS_BUILD)/crb_chan/scan

check-scan-top: check-netlist-top
	$(CHECK_ENV) $(PYTHON) checks/scan_shift.py --top crb_top --netlist $(TOP_CHECK_NETLIST) $(CHAN_CHECK_NETLIST) \
	  --models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(CHECKS_BUILD)/crb_top/scan

# four-state simulation of the control outputs after reset
.PHONY: check-xprop check-xprop-chan check-xprop-top

check-xprop: check-xprop-chan check-xprop-top

# an inner partition, so that its relay lanes carry traffic
check-xprop-chan: check-netlist-chan
	$(CHECK_ENV) $(PYTHON) checks/xprop.py --top crb_chan --netlist $(CHAN_CHECK_NETLIST) --tie part_id=1 \
	  --models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(CHECKS_BUILD)/crb_chan/xprop

check-xprop-top: check-netlist-top
	$(CHECK_ENV) $(PYTHON) checks/xprop.py --top crb_top --netlist $(TOP_CHECK_NETLIST) $(CHAN_CHECK_NETLIST) \
	  --respond 'meta_rsp=line' 'ch?_rd=burst' --send host_req=tests/cases/crb_top_xprop_host.txt --models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(CHECKS_BUILD)/crb_top/xprop

# SLVT share
VT_LIMIT ?= 28

.PHONY: check-vt check-vt-chan check-vt-top

check-vt: check-vt-chan check-vt-top

check-vt-chan:
	$(CHECK_ENV) CHECK_ODB=$(CHAN_CHECK_ODB) VT_LIMIT=$(VT_LIMIT) $(CHECK_OPENROAD) checks/vt_share.tcl

check-vt-top:
	$(CHECK_ENV) CHECK_ODB=$(TOP_CHECK_ODB) VT_LIMIT=$(VT_LIMIT) $(CHECK_OPENROAD) checks/vt_share.tcl

# utilization by level
UTIL_TOLERANCE ?= 2
CHAN_UTIL_TARGET ?= 54
TOP_UTIL_TARGET ?= 52

.PHONY: check-util check-util-chan check-util-top

check-util: check-util-chan check-util-top

check-util-chan:
	$(CHECK_ENV) CHECK_ODB=$(CHAN_CHECK_ODB) UTIL_TARGET=$(CHAN_UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
	  $(CHECK_OPENROAD) checks/utilization.tcl

check-util-top:
	$(CHECK_ENV) CHECK_ODB=$(TOP_CHECK_ODB) UTIL_TARGET=$(TOP_UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
	  UTIL_PARTITIONS=crb_chan $(CHECK_OPENROAD) checks/utilization.tcl

# plain channels between the partitions of each pair
CHANNEL_LIMIT ?= 10
CHANNEL_PAIRS ?= u_chan0 u_chan1 u_chan2 u_chan3

.PHONY: check-channels

check-channels:
	$(CHECK_ENV) CHECK_ODB=$(TOP_CHECK_ODB) CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHANNEL_PAIRS='$(CHANNEL_PAIRS)' \
	  $(CHECK_OPENROAD) checks/channels.tcl

# south edge pin order of the top
PIN_ORDER ?= flow/crb_top/pin_order.txt

.PHONY: check-pin-order

check-pin-order:
	$(CHECK_ENV) CHECK_ODB=$(TOP_CHECK_ODB) PIN_ORDER=$(PIN_ORDER) $(CHECK_OPENROAD) checks/pin_order.tcl

# supply sources of the IR analysis on the top's bump pad landings
BUMP_SOURCES ?= signoff/crb_top_bumps.toml

.PHONY: check-bumps

check-bumps:
	$(CHECK_ENV) CHECK_ODB=$(TOP_CHECK_ODB) BUMP_SOURCES=$(BUMP_SOURCES) $(CHECK_OPENROAD) checks/bumps.tcl

# flat timing across the hierarchy, one session for each mode and corner
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_CHAN_NETLIST ?= $(CHAN_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_CHAN_SPEF ?= $(CHAN_RESULTS)/6_final.spef
FLAT_SPEFS = $(FLAT_TOP_SPEF) $(foreach copy,0 1 2 3,u_chan$(copy)=$(FLAT_CHAN_SPEF))
FLAT_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
FLAT_SESSIONS = func-slow func-fast shift-slow shift-fast
FLAT_THREADS ?= 2

.PHONY: check-flat-timing $(addprefix check-flat-timing-,$(FLAT_SESSIONS))

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_SESSIONS))

$(addprefix check-flat-timing-,$(FLAT_SESSIONS)): check-flat-timing-%:
	mkdir -p $(CHECKS_BUILD)/flat
	$(CHECK_ENV) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_SDC=constraints/crb_top_$(word 1,$(subst -, ,$*)).sdc FLAT_TOP=crb_top \
	  FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST)' FLAT_SPEFS='$(FLAT_SPEFS)' FLAT_MACROS='$(FLAT_MACROS)' \
	  FLAT_CLOCK_TREE_BUILT=1 FLAT_THREADS=$(FLAT_THREADS) FLAT_REPORT=$(CHECKS_BUILD)/flat/$*.rpt \
	  $(STA) -no_init -no_splash -exit checks/flat_timing.tcl

# bad inputs
# Each run must refuse a broken copy of the placed partition, made at run time, or a case in tests/cases. The
# placed partition is what CI builds.
CHAN_BAD_ODB ?= $(CHAN_PLACED)
BAD_BUILD = $(CHECKS_BUILD)/bad
EXPECT_FAIL = $(CHECK_ENV) sh checks/expect_fail.sh
faulty_copy = $(CHECK_ENV) CHECK_ODB=$(CHAN_BAD_ODB) CHECK_FAULT=$(1) CHECK_OUT=$(2) $(3) \
	$(CHECK_OPENROAD) checks/faulty_copy.tcl
TOP_CASE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef tests/cases/crb_chan_outline.lef

.PHONY: check-scan-bad check-xprop-bad check-vt-bad check-util-bad check-channels-bad check-pin-order-bad \
	check-flat-timing-bad check-flat-timing-bad-slack check-flat-timing-bad-parasitics check-bumps-bad

check-scan-bad:
	mkdir -p $(BAD_BUILD)
	$(call faulty_copy,scan_cut,$(BAD_BUILD)/scan_cut.v)
	$(EXPECT_FAIL) $@ "breaks or forks" $(BAD_BUILD)/scan_cut.log \
	  $(PYTHON) checks/scan_shift.py --top crb_chan --netlist $(BAD_BUILD)/scan_cut.v \
	  --models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(BAD_BUILD)/scan_cut
	$(call faulty_copy,scan_enable,$(BAD_BUILD)/scan_enable.v)
	$(EXPECT_FAIL) $@ "do not shift their pattern" $(BAD_BUILD)/scan_enable.log \
	  $(PYTHON) checks/scan_shift.py --top crb_chan --netlist $(BAD_BUILD)/scan_enable.v \
	  --models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(BAD_BUILD)/scan_enable

check-xprop-bad:
	mkdir -p $(BAD_BUILD)
	$(call faulty_copy,control_unknown,$(BAD_BUILD)/control_unknown.v,CHECK_PORT=ch_cmd_valid)
	$(EXPECT_FAIL) $@ "^ch_cmd_valid: unknown" $(BAD_BUILD)/control_unknown.log \
	  $(PYTHON) checks/xprop.py --top crb_chan --netlist $(BAD_BUILD)/control_unknown.v --tie part_id=1 \
	  --models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(BAD_BUILD)/control_unknown

check-vt-bad:
	mkdir -p $(BAD_BUILD)
	$(call faulty_copy,slvt,$(BAD_BUILD)/slvt.odb)
	$(EXPECT_FAIL) $@ "check-vt: FAIL" $(BAD_BUILD)/slvt.log \
	  env CHECK_ODB=$(BAD_BUILD)/slvt.odb VT_LIMIT=$(VT_LIMIT) $(CHECK_OPENROAD) checks/vt_share.tcl

# Half the logic cells of each placed level are removed. The tolerance is wide enough for the intact database,
# which must pass first, so that only the fault fails the check. The top's is narrower, because its SRAMs
# keep most of the area.
TOP_BAD_ODB ?= $(TOP_PLACED)
BAD_UTIL_TOLERANCE ?= 15
TOP_BAD_UTIL_TOLERANCE ?= 10

check-util-bad:
	mkdir -p $(BAD_BUILD)
	$(CHECK_ENV) CHECK_ODB=$(CHAN_BAD_ODB) UTIL_TARGET=$(CHAN_UTIL_TARGET) UTIL_TOLERANCE=$(BAD_UTIL_TOLERANCE) \
	  $(CHECK_OPENROAD) checks/utilization.tcl
	$(call faulty_copy,sparse,$(BAD_BUILD)/sparse.odb)
	$(EXPECT_FAIL) $@ "check-util: FAIL" $(BAD_BUILD)/sparse.log \
	  env CHECK_ODB=$(BAD_BUILD)/sparse.odb UTIL_TARGET=$(CHAN_UTIL_TARGET) UTIL_TOLERANCE=$(BAD_UTIL_TOLERANCE) \
	  $(CHECK_OPENROAD) checks/utilization.tcl
	$(CHECK_ENV) CHECK_ODB=$(TOP_BAD_ODB) UTIL_TARGET=$(TOP_UTIL_TARGET) UTIL_TOLERANCE=$(TOP_BAD_UTIL_TOLERANCE) \
	  UTIL_PARTITIONS=crb_chan $(CHECK_OPENROAD) checks/utilization.tcl
	$(CHECK_ENV) CHECK_ODB=$(TOP_BAD_ODB) CHECK_FAULT=sparse CHECK_OUT=$(BAD_BUILD)/top_sparse.odb \
	  $(CHECK_OPENROAD) checks/faulty_copy.tcl
	$(EXPECT_FAIL) $@ "check-util: FAIL" $(BAD_BUILD)/top_sparse.log \
	  env CHECK_ODB=$(BAD_BUILD)/top_sparse.odb UTIL_TARGET=$(TOP_UTIL_TARGET) UTIL_TOLERANCE=$(TOP_BAD_UTIL_TOLERANCE) \
	  UTIL_PARTITIONS=crb_chan $(CHECK_OPENROAD) checks/utilization.tcl

check-channels-bad:
	$(EXPECT_FAIL) $@ "check-channels: FAIL" $(BAD_BUILD)/wide_channel.log \
	  env CHECK_ODB=tests/cases/crb_top_wide_channel.def CHECK_LEFS='$(TOP_CASE_LEFS)' CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	  CHANNEL_PAIRS='$(CHANNEL_PAIRS)' $(CHECK_OPENROAD) checks/channels.tcl

check-pin-order-bad:
	$(EXPECT_FAIL) $@ "should lie west of" $(BAD_BUILD)/pins_swapped.log \
	  env CHECK_ODB=tests/cases/crb_top_pins_swapped.def CHECK_LEFS='$(TOP_CASE_LEFS)' \
	  PIN_ORDER=tests/cases/crb_top_pin_order.txt $(CHECK_OPENROAD) checks/pin_order.tcl

# Sources written for another die than the placed top's: half a bump pitch narrower leaves a column of
# landings without sources, half a pitch wider puts a column off the M9 straps, and one pitch taller puts a
# row outside the core. The committed sources must pass first.
bump_sources_for = $(CHECK_ENV) $(PYTHON) flow/crb_top/bump_sources.py \
	$$(tclsh flow/crb_top/bumps.tcl | awk '$$1 == "die" {print $$2 + $(1), $$3 + $(2)}') > $(3)

check-bumps-bad:
	mkdir -p $(BAD_BUILD)
	$(CHECK_ENV) CHECK_ODB=$(TOP_BAD_ODB) BUMP_SOURCES=$(BUMP_SOURCES) $(CHECK_OPENROAD) checks/bumps.tcl
	$(call bump_sources_for,-25,0,$(BAD_BUILD)/bumps_narrow.toml)
	$(EXPECT_FAIL) $@ "landings without sources" $(BAD_BUILD)/bumps_narrow.log \
	  env CHECK_ODB=$(TOP_BAD_ODB) BUMP_SOURCES=$(BAD_BUILD)/bumps_narrow.toml $(CHECK_OPENROAD) checks/bumps.tcl
	$(call bump_sources_for,25,0,$(BAD_BUILD)/bumps_wide.toml)
	$(EXPECT_FAIL) $@ "sources on no M9" $(BAD_BUILD)/bumps_wide.log \
	  env CHECK_ODB=$(TOP_BAD_ODB) BUMP_SOURCES=$(BAD_BUILD)/bumps_wide.toml $(CHECK_OPENROAD) checks/bumps.tcl
	$(call bump_sources_for,0,50,$(BAD_BUILD)/bumps_tall.toml)
	$(EXPECT_FAIL) $@ "sources outside the core" $(BAD_BUILD)/bumps_tall.log \
	  env CHECK_ODB=$(TOP_BAD_ODB) BUMP_SOURCES=$(BAD_BUILD)/bumps_tall.toml $(CHECK_OPENROAD) checks/bumps.tcl

check-flat-timing-bad: check-flat-timing-bad-slack check-flat-timing-bad-parasitics

# the placed partition alone, before its clock tree, with ideal clocks and without parasitics
check-flat-timing-bad-slack:
	mkdir -p $(BAD_BUILD)
	$(call faulty_copy,long_path,$(BAD_BUILD)/long_path.v)
	$(EXPECT_FAIL) $@ "setup WNS -[0-9][0-9][0-9][0-9]" $(BAD_BUILD)/long_path.log \
	  env FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/crb_chan_func.sdc FLAT_TOP=crb_chan \
	  FLAT_NETLISTS=$(BAD_BUILD)/long_path.v FLAT_SPEFS= FLAT_MACROS='$(FLAT_MACROS)' FLAT_CLOCK_TREE_BUILT=0 \
	  FLAT_THREADS=$(FLAT_THREADS) FLAT_REPORT=$(BAD_BUILD)/long_path.rpt $(STA) -no_init -no_splash -exit checks/flat_timing.tcl

# the whole flat read, with the parasitics of one output port net left out of one copy's SPEF
FLAT_BAD_NET ?= ch_cmd_len[0]
FLAT_BAD_SPEFS = $(FLAT_TOP_SPEF) u_chan0=$(FLAT_CHAN_SPEF) u_chan1=$(BAD_BUILD)/missing_net.spef \
	u_chan2=$(FLAT_CHAN_SPEF) u_chan3=$(FLAT_CHAN_SPEF)

check-flat-timing-bad-parasitics:
	mkdir -p $(BAD_BUILD)
	awk -v net='$(FLAT_BAD_NET)' '$$1 == "*NAME_MAP" { map = 1 } map && $$2 == net { id = $$1 } \
	  $$1 == "*D_NET" { skip = $$2 == id } !skip { print; next } $$1 == "*END" { skip = 0 } END { exit id == "" }' \
	  $(FLAT_CHAN_SPEF) > $(BAD_BUILD)/missing_net.spef
	$(EXPECT_FAIL) $@ "drivers with loads outside their parasitics, u_chan1/" $(BAD_BUILD)/missing_net.log \
	  env FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/crb_top_func.sdc FLAT_TOP=crb_top \
	  FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST)' FLAT_SPEFS='$(FLAT_BAD_SPEFS)' FLAT_MACROS='$(FLAT_MACROS)' \
	  FLAT_CLOCK_TREE_BUILT=1 FLAT_THREADS=$(FLAT_THREADS) FLAT_REPORT=$(BAD_BUILD)/missing_net.rpt \
	  $(STA) -no_init -no_splash -exit checks/flat_timing.tcl
