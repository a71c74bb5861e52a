export DESIGN_NAME = crb_top
export DESIGN_NICKNAME = crb_top
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(PROJECT_HOME)/constraints/crb_top_flow.sdc

# macros
# The partition enters as its abstract and one timing model a corner, written by chan-views.
TOP_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(CHAN_VIEWS)/crb_chan.lef
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# the partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(CHAN_GDS)

include $(PROJECT_HOME)/flow/common/settings.mk

export SLOW_LIB_FILES += $(CHAN_VIEWS)/crb_chan_slow.lib
export FAST_LIB_FILES += $(CHAN_VIEWS)/crb_chan_fast.lib

# synthesis
export SYNTH_BLACKBOXES = crb_chan

# floorplan
# The die follows from the partition's abstract, the spine width and the plain channels. flow/plan_outline.tcl
# sizes the spine for 52% from the placed areas of both levels (make plan-outline with PLACE_LOGS), and the
# plain channels keep their least width.
export TOP_SPINE_WIDTH = 144.480
export TOP_STRIP_HEIGHT = 5.184
export TOP_CHANNEL_WIDTH = 4.992
export TOP_MARGIN = 4.992
export TOP_BAND_HEIGHT = 15.0
# slew within which the top drives each partition input (crb_top/pin_buffers.tcl)
export CHAN_PIN_SLEW = 60
export PRE_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/crb_top/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_HOME)/flow/crb_top/footprint.tcl
export TOP_PIN_ORDER = $(PROJECT_HOME)/flow/crb_top/pin_order.txt
export MACRO_PLACEMENT_TCL = $(PROJECT_HOME)/flow/crb_top/macros.tcl
export PDN_TCL = $(PROJECT_HOME)/flow/crb_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power grid
# M7 straps over the spine stand at half the pitch used over the partitions, for the spine's seven SRAMs.
export M7_STRAP_WIDTH = 0.544
export M7_PARTITION_PITCH = 21.6
export M7_SPINE_PITCH = 10.8
export CHIP_STRAP_PITCH = 50.0

# placement
# Repair buffers the nets that cross a partition along their Steiner trees, which run over it, and the
# legalizer must be allowed to move such a buffer out past the partition's half width.
export PLACE_DENSITY = 0.60
export DETAIL_PLACEMENT_ARGS = -max_displacement {1100 220}

# clock tree
# The top's own hooks take the SRAM and partition clock pins off the tree builder, hang the SRAMs on the
# register tree, give the partitions a feed of their own and repair against the built tree.
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/crb_top/cts.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/crb_top/post_cts.tcl
export MIN_CLK_ROUTING_LAYER = M5
# At most 16 registers on a clock gate: at 24, closure_1's top reached 66.2 ps of clock slew at TT (limit 60)
# at the response queue entries' registers, 23 on one ICGx4 over 23 by 15 um, and the clean run of 0ae6df7
# still 60.2 ps with that gate's SLVT twin. On the placement of run spine_trial, 16 took the worst clock
# slew at TT with placement parasitics from 62.1 to 43.4 ps (run record clock_gate_trial).
export CTS_GATE_FANOUT = 16

# global route
# The top repairs setup again on the routed parasitics before the shared repair of slew, load and hold.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/crb_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/crb_top/post_global_route.tcl
export GRT_SLEW_MARGIN = 25
# rounds of hold repair after the incremental route (post_global_route.tcl)
export TOP_HOLD_ROUNDS = 3

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/crb_top/pre_final_report.tcl
