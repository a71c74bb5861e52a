export DESIGN_NAME = crb_chan
export DESIGN_NICKNAME = crb_chan
export VERILOG_FILES = $(CHAN_VERILOG_FILES)
export SDC_FILE = $(PROJECT_HOME)/constraints/crb_chan_flow.sdc

# macros
CHAN_MACROS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(CHAN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CHAN_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(PROJECT_HOME)/flow/common/settings.mk

# floorplan
# outline, derived from the placed areas of both levels by flow/plan_outline.tcl
export CHAN_CORE_SITES = 1870
export CHAN_CORE_ROWS = 823
export PRE_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/crb_chan/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_HOME)/flow/crb_chan/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_HOME)/flow/crb_chan/macros.tcl
export PDN_TCL = $(PROJECT_HOME)/flow/crb_chan/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power straps on M6, which the side pins keep clear of, and the link band under the extent table
export M6_STRAP_WIDTH = 0.288
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH = 5.4
export M6_STRAP_OFFSET = 0.513
export LINK_BAND_HEIGHT = 40.0

# placement
export PLACE_DENSITY = 0.60
