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
CHAN_VERILOG_FILES ?= $(addprefix $(PROJECT_HOME)/,$(shell test -f $(CHAN_DESIGN) && \
	python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHAN_DESIGN)))
CHAN_SEARCH_WIDTH ?=
CHAN_SIGNOFF_CONFIG ?= signoff/crb_chan.toml
CHAN_PLACED = $(CHAN_RESULTS)/3_place.odb
CHAN_FINAL = $(CHAN_RESULTS)/6_final.odb
CHAN_VIEWS = $(CHAN_WORK)/views
# the views come from the final database; CHAN_VIEW_SOURCE=$(CHAN_PLACED) lets the top start earlier
CHAN_VIEW_SOURCE ?= $(CHAN_FINAL)

CHAN_FLOW = cd $(PROJECT_HOME) && $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/crb_chan/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CHAN_WORK) PROJECT_HOME=$(PROJECT_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' CHAN_VERILOG_FILES='$(CHAN_VERILOG_FILES)' \
	$(if $(CHAN_SEARCH_WIDTH),VERILOG_TOP_PARAMS='SEARCH_WIDTH $(CHAN_SEARCH_WIDTH)')

CHAN_CHECK_ENV = cd $(PROJECT_HOME) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLOW_CONFIG=flow/crb_chan/config.mk FLOW_SDC=constraints/crb_chan_flow.sdc

.PHONY: chan-synth chan-place chan-cts chan-grt chan-route chan-close chan-final chan-check chan-check-rotated chan-loops chan-views chan-clean

chan-synth:
	@test -n "$(CHAN_VERILOG_FILES)" || { echo "chan-synth: no RTL files, $(CHAN_DESIGN) is missing"; false; }
	$(CHAN_FLOW) synth
	awk '/design hierarchy/ {found = 1} found && $$3 == "crb_chan" {print "crb_chan: " $$1 " cells, " $$2 " um2 with the SRAMs"; exit}' \
	  $(CHAN_REPORTS)/synth_stat.txt

chan-place: chan-synth
	$(CHAN_FLOW) place
	$(CHAN_CHECK_ENV) PLACED_ODB=$(CHAN_PLACED) \
	  $(OPENROAD) -no_init -log $(CHAN_LOGS)/3_6_check_placed.log -exit flow/common/check_placed.tcl

# The later stages run ORFS's do- targets, which start from the stage before them. Its file targets
# would trace back to the RTL and synthesize again after any change there.
chan-cts:
	@test -f $(CHAN_PLACED) || { echo "chan-cts: no placed database, run chan-place"; false; }
	$(CHAN_FLOW) do-cts

chan-grt:
	@test -f $(CHAN_RESULTS)/4_cts.odb || { echo "chan-grt: no clock tree, run chan-cts"; false; }
	$(CHAN_FLOW) do-5_1_grt

chan-route:
	@test -f $(CHAN_RESULTS)/5_1_grt.odb || { echo "chan-route: no global route, run chan-grt"; false; }
	$(CHAN_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# setup closure on the routed database, which reads and writes the SLVT cells, as does every later step. The
# GDS step's layer file is written again with them, since its own rule drops the Vt list from make's command line.
CLOSE_VT = ASAP7_USE_VT='LVT RVT SLVT'
chan-close:
	@test -f $(CHAN_RESULTS)/5_3_fillcell.odb || { echo "chan-close: no routed database, run chan-route"; false; }
	$(CHAN_FLOW) run RUN_SCRIPT=$(PROJECT_HOME)/flow/common/close_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(CHAN_FLOW) $(CLOSE_VT) run RUN_SCRIPT=$(PROJECT_HOME)/flow/common/close_setup.tcl RUN_LOG_NAME_STEM=5_4_close

chan-final:
	@test -f $(CHAN_RESULTS)/5_route.odb || { echo "chan-final: no routed database, run chan-route"; false; }
	$(CHAN_FLOW) $(CLOSE_VT) do-finish do-klayout do-gds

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

# slack of the extent update and run allocator loops, as placed and with LVT cells alone
chan-loops:
	$(CHAN_CHECK_ENV) PLACED_ODB=$(CHAN_PLACED) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -log $(CHAN_LOGS)/3_8_loop_slack.log -exit flow/common/loop_slack.tcl

# Hand-off views of a level: abstract, a timing model a corner (one corner a session), the SDC of each mode as
# the layout resolves it, the final netlist, the extracted parasitics under each corner's name (the kit has one
# set of extraction rules for all three corners, so the three files are the same extraction), and the GDS.
# $(1) level, $(2) final database, $(3) platform, $(4) views folder, $(5) more environment for views.tcl
VIEW_CORNERS = slow fast typical
VIEW_SPEF_CORNERS = SS FF TT
define hand_off_views
	@test -f $(2) || { echo "$(1) views: no final database $(2)"; false; }
	mkdir -p $(4)
	for corner in $(VIEW_CORNERS); do \
	  cd $(PROJECT_HOME) && PLATFORM_DIR=$(3) VIEW_CORNER=$$corner VIEW_DIR=$(4) VIEW_ODB=$(2) $(5) \
	    $(OPENROAD) -no_init -log $(4)/views_$$corner.log -exit flow/$(1)/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	  cd $(PROJECT_HOME) && PLATFORM_DIR=$(3) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(4) VIEW_ODB=$(2) $(5) \
	    $(OPENROAD) -no_init -log $(4)/sdc_$$mode.log -exit flow/$(1)/views.tcl || exit 1; \
	done
	cp $(dir $(2))6_final.v $(4)/$(1).v
	for corner in $(VIEW_SPEF_CORNERS); do cp $(dir $(2))6_final.spef $(4)/$(1)_$$corner.spef || exit 1; done
	cp $(dir $(2))6_final.gds $(4)/$(1).gds
endef

# The top's flow reads the partition's abstract and models; CHAN_VIEW_SOURCE=$(CHAN_PLACED) writes those two
# from the placed database.
chan-views:
ifeq ($(CHAN_VIEW_SOURCE),$(CHAN_FINAL))
	$(call hand_off_views,crb_chan,$(CHAN_FINAL),$(FLOW_HOME)/platforms/asap7,$(CHAN_VIEWS))
else
	@test -f $(CHAN_VIEW_SOURCE) || { echo "chan-views: no $(CHAN_VIEW_SOURCE)"; false; }
	mkdir -p $(CHAN_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  cd $(PROJECT_HOME) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner VIEW_DIR=$(CHAN_VIEWS) \
	    VIEW_ODB=$(CHAN_VIEW_SOURCE) $(OPENROAD) -no_init -log $(CHAN_VIEWS)/views_$$corner.log -exit flow/crb_chan/views.tcl \
	    || exit 1; \
	done
endif

chan-clean:
	rm -rf $(CHAN_WORK)

# crb_top
TOP_WORK = $(FLOW_BUILD)/crb_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/crb_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/crb_top/base
TOP_DESIGN = $(PROJECT_HOME)/design.json
TOP_VERILOG_FILES ?= $(addprefix $(PROJECT_HOME)/,$(shell test -f $(TOP_DESIGN) && \
	python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_SYNTH = $(TOP_RESULTS)/1_2_yosys.v
TOP_SIGNOFF_CONFIG ?= signoff/crb_top.toml
TOP_PLACED = $(TOP_RESULTS)/3_place.odb
# the trial route of the placed top keeps a name of its own, because the flow's global route writes 5_1_grt.odb
TOP_ROUTED = $(TOP_RESULTS)/3_9_place_grt.odb
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_GLOBAL_ROUTED = $(TOP_RESULTS)/5_1_grt.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
TOP_VIEWS = $(TOP_WORK)/views
# the partition's layout, merged into the top's GDS
CHAN_GDS ?= $(CHAN_RESULTS)/6_final.gds

TOP_FLOW = cd $(PROJECT_HOME) && $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/crb_top/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(TOP_WORK) PROJECT_HOME=$(PROJECT_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' TOP_VERILOG_FILES='$(TOP_VERILOG_FILES)' CHAN_VIEWS=$(CHAN_VIEWS) CHAN_GDS=$(CHAN_GDS)

TOP_CHECK_ENV = cd $(PROJECT_HOME) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DIR=$(CHAN_VIEWS) \
	FLOW_CONFIG=flow/crb_top/config.mk FLOW_SDC=constraints/crb_top_flow.sdc

.PHONY: top-synth top-floorplan top-place top-grt top-check top-check-unmirrored top-loops top-band top-pin-order top-clean
.PHONY: top-cts top-global-route top-route top-route-check top-route-check-bad top-close top-final top-gds top-views top-clock top-timing top-flat-clock

# The partition is a black box here, so the top's netlist needs no views. The slang frontend writes the
# partition's default parameter on each copy, which OpenROAD's netlist reader refuses, so it is dropped.
top-synth:
	@test -n "$(TOP_VERILOG_FILES)" || { echo "top-synth: no RTL files, $(TOP_DESIGN) is missing"; false; }
	$(TOP_FLOW) $(TOP_SYNTH)
	! grep -q "crb_chan #" $(TOP_SYNTH) || perl -0pi -e 's/crb_chan #\(\s*\.SEARCH_WIDTH\([^)]*\)\s*\) /crb_chan /g' $(TOP_SYNTH)
	@! grep -q "crb_chan #" $(TOP_SYNTH) || { echo "top-synth: a partition copy keeps a parameter"; false; }

top-floorplan: top-synth
	@test -f $(CHAN_VIEWS)/crb_chan.lef || { echo "top-floorplan: no partition views, run chan-views"; false; }
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_CHECK_ENV) PLACED_ODB=$(TOP_PLACED) \
	  $(OPENROAD) -no_init -log $(TOP_LOGS)/3_6_check_placed.log -exit flow/common/check_placed.tcl

top-grt: top-place
	$(TOP_CHECK_ENV) PLACED_ODB=$(TOP_PLACED) ROUTED_ODB=$(TOP_ROUTED) CONGESTION_REPORT=$(TOP_WORK)/congestion.rpt \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -log $(TOP_LOGS)/5_1_grt.log -exit flow/crb_top/global_route.tcl

top-check:
	cd $(PROJECT_HOME) && $(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --early $(TOP_PLACED)
	$(TOP_CHECK_ENV) PLACED_ODB=$(TOP_PLACED) \
	  $(OPENROAD) -no_init -log $(TOP_LOGS)/3_7_check_floorplan.log -exit flow/check_floorplan.tcl

# expected to fail: check_floorplan.tcl must refuse the placed top with u_chan2 turned upright
top-check-unmirrored:
	$(TOP_CHECK_ENV) PLACED_ODB=$(TOP_PLACED) ROTATED_ODB=$(TOP_RESULTS)/3_place_unmirrored.odb ROTATE_INST=u_chan2 ROTATE_ORIENT=R0 \
	  $(OPENROAD) -no_init -exit flow/common/rotate_macro.tcl
	$(TOP_CHECK_ENV) PLACED_ODB=$(TOP_RESULTS)/3_place_unmirrored.odb \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# slack of the way select and hazard compare, as placed and with LVT cells alone
top-loops:
	$(TOP_CHECK_ENV) PLACED_ODB=$(TOP_PLACED) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -log $(TOP_LOGS)/3_8_loop_slack.log -exit flow/common/loop_slack.tcl

# global-route congestion of the link band, with a picture of the die
top-band:
	$(TOP_CHECK_ENV) ROUTED_ODB=$(TOP_ROUTED) CONGESTION_PNG=$(TOP_WORK)/crb_top_congestion.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -log $(TOP_LOGS)/5_2_band_congestion.log -exit flow/crb_top/band_congestion.tcl

# The later stages run ORFS's do- steps, each from the database of the stage before, because its file
# targets would trace back to the RTL and synthesize again after any change there.
# clock tree, with the SRAMs on the register tree and a feed of its own for the partitions, and its figures
top-cts:
	@test -f $(TOP_PLACED) || { echo "top-cts: no placed database, run top-place"; false; }
	$(TOP_FLOW) do-cts
	$(TOP_CHECK_ENV) STAGE_ODB=$(TOP_CTS) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -log $(TOP_LOGS)/4_2_clock_report.log -exit flow/crb_top/clock_report.tcl

# global route with repair, where a change is judged before the detailed route
top-global-route:
	@test -f $(TOP_CTS) || { echo "top-global-route: no clock tree, run top-cts"; false; }
	$(TOP_FLOW) do-5_1_grt
	$(TOP_CHECK_ENV) STAGE_ODB=$(TOP_GLOBAL_ROUTED) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -log $(TOP_LOGS)/5_4_timing_report.log -exit flow/crb_top/timing_report.tcl

# detailed route and filler cells
# The router's markers are read by route_markers.tcl, which passes only markers against the M2 keep-out at the
# SRAMs' pin edges that lie clear of the SRAM: the keep-out exists only in the router's session. In closure_11
# the router ended with one such marker, a via's M2 enclosure 5 nm into the keep-out and 67 nm from the pin
# edge of the move buffer's second SRAM.
TOP_ROUTE_DRC = $(TOP_WORK)/reports/asap7/crb_top/base/5_route_drc.rpt
top-route:
	@test -f $(TOP_GLOBAL_ROUTED) || { echo "top-route: no global route, run top-global-route"; false; }
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) top-route-check

top-route-check:
	@test -f $(TOP_ROUTE_DRC) || { echo "top-route: no report $(TOP_ROUTE_DRC)"; false; }
	$(TOP_CHECK_ENV) ROUTED_ODB=$(TOP_RESULTS)/5_2_route.odb ROUTE_DRC=$(TOP_ROUTE_DRC) \
	  $(OPENROAD) -no_init -log $(TOP_LOGS)/5_2_route_markers.log -exit flow/common/route_markers.tcl

# expected to fail: the router's report with a short between two nets added
top-route-check-bad:
	mkdir -p $(TOP_WORK)/bad
	cat $(TOP_ROUTE_DRC) tests/cases/route_markers_short.rpt > $(TOP_WORK)/bad/5_route_drc.rpt
	! ( $(TOP_CHECK_ENV) ROUTED_ODB=$(TOP_RESULTS)/5_2_route.odb ROUTE_DRC=$(TOP_WORK)/bad/5_route_drc.rpt \
	  $(OPENROAD) -no_init -log $(TOP_WORK)/bad/route_markers.log -exit flow/common/route_markers.tcl )
	grep -q "FLW-0239" $(TOP_WORK)/bad/route_markers.log

# extraction, final database, netlist and SPEF, then timing and clock figures of both corners from the SPEF
# setup closure on the routed database, as in the partition
top-close:
	@test -f $(TOP_RESULTS)/5_3_fillcell.odb || { echo "top-close: no routed database, run top-route"; false; }
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_HOME)/flow/common/close_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_FLOW) $(CLOSE_VT) run RUN_SCRIPT=$(PROJECT_HOME)/flow/common/close_setup.tcl RUN_LOG_NAME_STEM=5_4_close
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_close.odb

top-final:
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "top-final: no routed database, run top-route"; false; }
	$(TOP_FLOW) $(CLOSE_VT) do-finish
	$(TOP_CHECK_ENV) STAGE_ODB=$(TOP_FINAL) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -log $(TOP_LOGS)/6_2_timing_report.log -exit flow/crb_top/timing_report.tcl
	$(TOP_CHECK_ENV) STAGE_ODB=$(TOP_FINAL) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -log $(TOP_LOGS)/6_3_clock_report.log -exit flow/crb_top/clock_report.tcl

# the top's GDS with the partition's merged in
top-gds:
	@test -f $(TOP_FINAL) || { echo "top-gds: no final database, run top-final"; false; }
	@test -f $(CHAN_GDS) || { echo "top-gds: no partition GDS at $(CHAN_GDS)"; false; }
	$(TOP_FLOW) $(CLOSE_VT) do-klayout do-gds

# hand-off views, with the partition's views of the same run
top-views:
	$(call hand_off_views,crb_top,$(TOP_FINAL),$(FLOW_HOME)/platforms/asap7,$(TOP_VIEWS),CHAN_VIEWS=$(CHAN_VIEWS))

# clock figures and timing of any stage's database, named by STAGE_ODB
top-clock:
	$(TOP_CHECK_ENV) STAGE_ODB=$(or $(STAGE_ODB),$(TOP_CTS)) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/crb_top/clock_report.tcl

top-timing:
	$(TOP_CHECK_ENV) STAGE_ODB=$(or $(STAGE_ODB),$(TOP_CTS)) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/crb_top/timing_report.tcl

# clock latency of every register, the partitions' own included, timed flat from both levels' netlists and
# parasitics: the top's stage named by STAGE_ODB and the partition's by CHAN_FLAT_ODB
TOP_FLAT = $(TOP_WORK)/flat
STA ?= sta
CHAN_FLAT_ODB ?= $(CHAN_FINAL)
top-flat-clock:
	mkdir -p $(TOP_FLAT)
	cd $(PROJECT_HOME) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXPORT_DIR=$(TOP_FLAT) EXPORT_NAME=crb_chan \
	  EXPORT_ODB=$(CHAN_FLAT_ODB) EXPORT_SDC=constraints/crb_chan_func.sdc \
	  $(OPENROAD) -no_init -log $(TOP_FLAT)/export_crb_chan.log -exit flow/crb_top/flat_export.tcl
	cd $(PROJECT_HOME) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXPORT_DIR=$(TOP_FLAT) EXPORT_NAME=crb_top \
	  EXPORT_ODB=$(or $(STAGE_ODB),$(TOP_CTS)) EXPORT_SDC=constraints/crb_top_func.sdc EXPORT_VIEW=$(CHAN_VIEWS)/crb_chan_slow.lib \
	  $(OPENROAD) -no_init -log $(TOP_FLAT)/export_crb_top.log -exit flow/crb_top/flat_export.tcl
	for corner in slow fast; do \
	  cd $(PROJECT_HOME) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_DIR=$(TOP_FLAT) FLAT_CORNER=$$corner \
	    $(STA) -no_init -no_splash -exit flow/crb_top/flat_clock.tcl > $(TOP_FLAT)/clock_$$corner.log || exit 1; \
	done
	grep -h "registers, latency" $(TOP_FLAT)/clock_slow.log $(TOP_FLAT)/clock_fast.log

# the pin order file is committed, and this regenerates it from the RTL's port list
top-pin-order:
	cd $(PROJECT_HOME) && tclsh flow/crb_top/pin_order.tcl rtl/crb_top.sv flow/crb_top/pin_order.txt

top-clean:
	rm -rf $(TOP_WORK)

# both levels
.PHONY: plan-outline layout-images top-bumps

# the IR analysis's supply sources at the bump pads of the committed die, committed as signoff/crb_top_bumps.toml
top-bumps:
	cd $(PROJECT_HOME) && python3 flow/crb_top/bump_sources.py > signoff/crb_top_bumps.toml.new && \
	  mv signoff/crb_top_bumps.toml.new signoff/crb_top_bumps.toml || { rm -f signoff/crb_top_bumps.toml.new; false; }

# partition outline and spine width from the two synthesis reports, or from the placed areas where
# PLACE_LOGS names the partition's and the top's detailed placement logs, in that order, and the locked die's
# width and height; SPINE_FINAL_AREA (um2 in the spine of a final database) sizes the spine from that instead
PLACE_LOGS ?=
SPINE_FINAL_AREA ?=
plan-outline:
	cd $(PROJECT_HOME) && $(if $(SPINE_FINAL_AREA),SPINE_FINAL_AREA=$(SPINE_FINAL_AREA)) tclsh flow/plan_outline.tcl $(CHAN_REPORTS)/synth_stat.txt \
	  $(TOP_WORK)/reports/asap7/crb_top/base/synth_stat.txt $(FLOW_HOME)/platforms/asap7 $(PLACE_LOGS)

# placed layout of each level as a PNG
layout-images:
	cd $(PROJECT_HOME) && QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(CHAN_PLACED) LAYOUT_PNG=$(CHAN_WORK)/crb_chan_placed.png \
	  $(OPENROAD) -no_splash -gui -exit flow/common/layout_image.tcl
	cd $(PROJECT_HOME) && QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(TOP_PLACED) LAYOUT_PNG=$(TOP_WORK)/crb_top_placed.png \
	  $(OPENROAD) -no_splash -gui -exit flow/common/layout_image.tcl

# final layout of each level as a PNG, for the run records
.PHONY: final-images
final-images:
	cd $(PROJECT_HOME) && QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(CHAN_FINAL) LAYOUT_PNG=$(CHAN_WORK)/crb_chan_final.png \
	  $(OPENROAD) -no_splash -gui -exit flow/common/layout_image.tcl
	cd $(PROJECT_HOME) && QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_PNG=$(TOP_WORK)/crb_top_final.png \
	  $(OPENROAD) -no_splash -gui -exit flow/common/layout_image.tcl
