# ======================================================================
# config.mk
# Flow settings of the engine top level
# ======================================================================

PROJECT_DIR  := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
LEVEL_BUILD  ?= $(PROJECT_DIR)/build/flow/ssm_engine
TILE_VIEWS   ?= $(PROJECT_DIR)/build/flow/ssm_tile/final

include $(PROJECT_DIR)/tools/tools.mk

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME         = ssm_engine
export DESIGN_NICKNAME     = ssm_engine
export PLATFORM            = asap7
export OPENROAD_EXE        = $(PNR_EXE)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/ssm_engine.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ssm_engine.sdc
export NUM_CORES          ?= 8

# Layout times the functional clock with scan_en and test_mode free, so
# that shift paths get hold repair too
export MODE      = merged
export LEVEL_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

SRAMS = fakeram7_256x256 fakeram_256x64 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(TILE_VIEWS)/ssm_tile.lef
export ADDITIONAL_GDS  = $(TILE_VIEWS)/ssm_tile.gds
SRAM_LIBS              = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# The SRAMs have typical views only, which serve both corners
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/ssm_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/ssm_tile_fast.lib

# The platform's bars, less the scan flip-flops that the swap brings in,
# and DFFHQx4, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Tile channels and the bus band under each cluster, in um. The band
# carries about 1,200 nets beside each trunk fence (specification,
# section 8.2), more than the 30 um minimum holds.
export TILE_CHANNEL = 12
export BUS_BAND     = 40

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/ssm_engine_die.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS   = 1
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/ssm_engine_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/ssm_engine_pins.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/ssm_engine_tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/ssm_engine_pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/ssm_engine_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/ssm_engine_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/ssm_engine_place_repair.tcl
export REPAIR_SETTINGS       = $(PROJECT_DIR)/tools/ssm_engine_repair.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock wires are priced on M5, where the tree runs
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/ssm_engine_layer_rc.tcl

# The tree builder balances the tiles' own insertion delay, from their
# views, against the top's registers. The bound on skew keeps the port
# registers within sign-off's window of the mean arrival.
export CTS_MAX_SKEW = 20
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/ssm_engine_post_cts.tcl
export TNS_END_PERCENT        = 100

# Hold is repaired at both corners with 10 ps in hand
export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signals on M2 to M7, power straps on M8 and M9 above them
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Global routing is allowed to end with overflow, so that a run shows
# where it lies; the detailed router's markers then tell whether it was
# real.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/ssm_engine_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/ssm_engine_route.tcl

# ----------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/ssm_engine_layer_rc.tcl
