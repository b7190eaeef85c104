# ======================================================================
# config.mk
# Flow settings of the hardened tile
# ======================================================================

PROJECT_DIR  := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
LEVEL_BUILD  ?= $(PROJECT_DIR)/build/flow/ssm_tile

include $(PROJECT_DIR)/tools/tools.mk

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME         = ssm_tile
export DESIGN_NICKNAME     = ssm_tile
export PLATFORM            = asap7
export OPENROAD_EXE        = $(PNR_EXE)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/ssm_tile.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ssm_tile.sdc
export NUM_CORES          ?= 8

# Layout times the functional clock with scan_en and test_mode free, so
# that shift paths get hold repair too. The SDC is read again after the
# clock tree under a name of our own, as SDC_FILE is gone by then.
export MODE      = merged
export LEVEL_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform's bars, less the scan flip-flops that the swap brings in,
# and DFFHQx4, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/ssm_tile_die.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/ssm_tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/ssm_tile_pdn.tcl

# Timing repair waits for placement. At the floorplan it would work from
# wire-load guesses and ignore the barred cells.
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.72
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock wires are priced on M5, where the tree runs, and not at the
# platform's figure for clock wires, which is nearly three times M5's
# resistance.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/ssm_tile_layer_rc.tcl

# The tree builder trades skew for setup unless it is bounded. The bound
# keeps the port registers within sign-off's 30 ps of the mean arrival.
export CTS_MAX_SKEW = 20
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export TNS_END_PERCENT        = 100

# Hold is repaired at both corners with 10 ps in hand. Flat timing of
# the engine reads hold inside a block 4 to 6 ps worse than the block's
# own run does.
export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# M1 holds the cell pins and rails, so signals start on M2
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
