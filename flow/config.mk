FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

export DESIGN_NAME = lifou_sg
export DESIGN_NICKNAME = lifou_sg
export PLATFORM = asap7

# kit views
RAM_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/fakeram_256x128.lef $(RAM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(RAM_DIR)/lib/NLDM/fakeram_256x128.lib $(RAM_DIR)/lib/NLDM/fakeram_256x64.lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow reads the functional constraints with scan_en free. The path is kept under a name of
# our own because the flow unsets SDC_FILE after placement.
export LSG_SDC_FUNC = $(FLOW_DIR)/constraints/lifou_sg_func.sdc
export LSG_SDC_FLOW = $(FLOW_DIR)/constraints/lifou_sg_flow.sdc
export SDC_FILE = $(LSG_SDC_FLOW)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# synthesis at the slow corner, against the real period
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Floorplan: the outline is fixed at RTL freeze, a 2:1 core that the frozen RTL filled to 54%
# (58,973 um2 of die), so that a new synthesis no longer resizes the block. Banks along the
# south edge.
export DIE_AREA = 0 0 341.28 172.8
export CORE_AREA = 2.16 2.16 339.12 170.64
export LSG_CHANNEL_MIN = 6.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export LSG_CHANNEL_ROW_MIN = 1.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SETUP_SLACK_MARGIN = 20

# placement with setup repair at both corners; chains are stitched once the flops are spread,
# and setup repair runs on the saved buffered database ahead of legalisation
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 20
export LSG_PLACE_SETUP_MARGIN = 20
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree: port budgets are set again once the tree exists
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_post.tcl
export HOLD_SLACK_MARGIN = 10

# routing and reports
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# Detailed routing is bounded: the release build's route ran 40, 50 and 40 minutes for its first
# three passes on 8 threads (30,134, 6,059 and 4,919 violations) and had not ended at the stop.
# Violations left after the tenth pass stand in the sign-off's drc and lvs. Rounds of antenna
# repair reroute the dirty areas at most twice more.
export DETAILED_ROUTE_END_ITERATION = 10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
