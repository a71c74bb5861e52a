export PLATFORM = asap7

# corners
# the SRAMs have only a typical view, which stands in at both corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT

# synthesis
# slang reads the RTL's concurrent assertions, which the stock Verilog frontend refuses
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/common/scan_replace.tcl
export TAPCELL_TCL = $(PROJECT_HOME)/flow/common/tapcell.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Every macro is placed by script, but the macro placer still runs and refuses a macro that does not fit
# the core with this halo, which a full-height partition at the top does with the platform's 10 um.
export MACRO_PLACE_HALO = 2 2

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_HOME)/flow/common/post_place.tcl
export SCAN_CHAIN_LIMIT = 2000

# clock tree
# cts.tcl sets the builder's arguments from these and takes the SRAM clock pins off first
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/common/cts.tcl
export CTS_CLUSTER_SIZE = 24
export CTS_GATE_FANOUT = 24
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
export CTS_GATE_PROXY_CELL = DFFHQNx1_ASAP7_75t_L
export CTS_GATE_PROXIES = 5
export CTS_TWIN_CELL = BUFx4_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 20
export CTS_BUF_DISTANCE = 60
export MIN_CLK_ROUTING_LAYER = M4

# repair after the tree
# The flow repairs to 20 ps of setup margin at SS, a reserve for the kit update. With 40 ps the
# partition's repair held the run allocator's head clock gate at 41 ps under the margin for 500 passes.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_HOME)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# global route
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_SLEW_MARGIN = 10

# setup closure on the routed database
# Its margin is the flow's repair margin, which stays in reserve for the kit update.
export CLOSE_SETUP_MARGIN = 20
# In the partition at the outline of release 1.1 the eighth round still gained 1.1 ps with 7 paths under the
# margin, so the closure has rounds to spare; it ends early when no path is under the margin.
export CLOSE_ROUNDS = 16
export CLOSE_SLVT_SHARE = 20
export CLOSE_HOLD_GUARD = 15
export CLOSE_SETUP_GUARD = 40
export CLOSE_MAX_SLEW = 300
export CLOSE_MAX_CLOCK_SLEW = 70
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/common/global_route.tcl

# detailed route: M2 kept off the SRAMs' pin edges in the router's session (flow/common/sram_keepout.tcl)
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/flow/common/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/flow/common/post_detail_route.tcl

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/common/final_report.tcl
