# Flow settings of mmse_engine

export DESIGN_NAME     = mmse_engine
export DESIGN_NICKNAME = mmse_engine
export PLATFORM        = asap7

FLOW_DIR  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT_DIR  := $(abspath $(FLOW_DIR)/..)

# Synthesis
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/flow/synth/mmse_engine.v
export SDC_FILE             = $(ROOT_DIR)/constraints/mmse_engine_func.sdc
export MMSE_SDC             = $(SDC_FILE)

# Libraries: slow and fast corners, Vt flavours and the SRAM
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_MARGIN      = 2.16
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export POST_TAPCELL_TCL      = $(FLOW_DIR)/start_utilization.tcl
export MACRO_CHANNEL         = 25
export MACRO_STACK_GAP       = 1.08
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export M9_STRAP_WIDTH        = 2.0
export M9_STRAP_SPACING      = 1.2
export M9_STRAP_PITCH        = 10.8
export M9_STRAP_OFFSET       = 1.8
export POST_PDN_TCL          = $(FLOW_DIR)/pdn_mesh.tcl
export REMOVE_ABC_BUFFERS    = 0

# Placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 16
export SCAN_BUFFER           = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# Clock tree
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of LVT buffers: against RVT they cut insertion from about 380 to
# 300 ps at SS, and with it the derated clock paths that hold checks between distant
# registers pay for. Every level above the registers' nets takes the double-width rule,
# because the first branches below the clock gates span up to 100 um.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                               -apply_ndr full \
                               -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/pre_final.tcl
export SKIP_REPORT_METRICS   = 0
