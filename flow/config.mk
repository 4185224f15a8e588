# ULCL flow settings for ORFS on ASAP7

export PLATFORM         = asap7
export DESIGN_NAME      = ulcl
export DESIGN_NICKNAME  = ulcl

FLOW_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_DIR    = $(PLATFORM_DIR)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(PROJECT_DIR)/rtl/ulcl_pkg.sv $(filter-out %/ulcl_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE           = $(FLOW_DIR)/ulcl.sdc
export ULCL_SDC          ?= $(FLOW_DIR)/ulcl.sdc
export ULCL_FLOW_DIR      = $(FLOW_DIR)

# Macros
MACRO_NAMES              = fakeram7_2048x39 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS   = $(foreach m,$(MACRO_NAMES),$(MACRO_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS   = $(foreach m,$(MACRO_NAMES),$(MACRO_DIR)/lib/NLDM/$(m).lib)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT and SLVT stays a repair option.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for repair, macros in both since their views are typical only
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT             = 1.5
export CORE_MARGIN_UM          = 2.16
# Core outline fixed at RTL freeze (commit 35eb53c): width and height in um
export ULCL_FROZEN_CORE        = 424.008 282.690
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
# Keep FOOTPRINT_TCL visible at pin placement, which then keeps the pins placed here.
export KEEP_VARS               = 1
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/macro_halos.tcl
export MACRO_ROWS_HALO_X       = 2.16
export MACRO_ROWS_HALO_Y       = 2.16
export MACRO_PLACE_HALO        = 2.16 2.16
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5

# Placement
export PLACE_DENSITY           = 0.62
export GPL_ROUTABILITY_DRIVEN  = 1
export GPL_TIMING_DRIVEN       = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_hooks.tcl

# Repair and clock tree
# Sign-off adds 10 ps of hold uncertainty on top, and a 20 ps margin touched 16,815 endpoints (run cts-3)
export HOLD_SLACK_MARGIN       = 10
export SKIP_CTS_REPAIR_TIMING  = 1
# Clock tree: htree (release 1.3) or latency (flow/clock_tree_latency.tcl)
CLOCK_TREE                    ?= latency
export PRE_CTS_TCL             = $(FLOW_DIR)/$(if $(filter latency,$(CLOCK_TREE)),clock_tree_latency.tcl,clock_tree.tcl)
export POST_CTS_TCL            = $(FLOW_DIR)/post_cts.tcl
# The tree is built by PRE_CTS_TCL. The clock port's net then has a single load,
# so the tree builder skips it (CTS-0041) and adds nothing.
export CTS_ARGS                = -clk_nets core_clk
export SKIP_REPORT_METRICS     = 1

# Routing
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
# Clock nets that drive no register (trunk, H-tree, taps, gates, middles)
export MIN_CLK_ROUTING_LAYER   = M6
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_hooks.tcl
# Overflow left after 30 passes goes on to detailed routing, which has the real
# tracks, rather than stopping the flow (run route-1). The count is recorded.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair on global-route parasitics took about 70 ms a net, two hours for the
# block (run route-1), so timing is repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/route_congestion.tcl

# Final report
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_hooks.tcl
