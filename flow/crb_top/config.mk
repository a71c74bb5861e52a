export DESIGN_NAME = crb_top
export DESIGN_NICKNAME = crb_top
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(PROJECT_HOME)/constraints/crb_top_flow.sdc

# macros
TOP_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(PROJECT_HOME)/flow/common/settings.mk

# floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
