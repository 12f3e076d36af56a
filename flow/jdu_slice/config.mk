# ============================================================================
# config.mk  Layout settings of the flow slice
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR   := $(PROJECT_DIR)/build
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR    := $(BUILD_DIR)/sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = jdu_slice
export DESIGN_NICKNAME     = jdu_slice
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/jdu_slice/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/jdu_slice.sdc

# ----------------------------------------------------------------------------
# Libraries: both corners, SRAM set
# ----------------------------------------------------------------------------
# The SRAM set has a typical view only, so both corners read it, and the
# constraints derate it twice as far as the cells.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/fakeregfile_64x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_DIR)/fakeregfile_64x64.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_DIR)/fakeregfile_64x64.lib
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(SRAM_DIR)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# At the floorplan the core holds cells, scan flip-flops, taps and macros at
# 52% (make checks). With the storage rows behind gates of their own the
# netlist lost its hold multiplexers, and the core shrank from 96.4 um to
# 89.1 um a side to stay at 52%. The bound-job counts then took it to
# 53.2%, so the core grew to 91.26 um from south to north and kept its
# 89.1 um width, which holds the M5 straps where both macro columns need
# them (slice_pdn.tcl).
export DIE_AREA            = 0 0 91.260 93.420
export CORE_AREA           = 1.080 1.080 90.180 92.340
export CORE_MARGIN         = 1.08
export TAP_DISTANCE        = 25
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/slice_pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/sram_vias.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_R A Y
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree's skew is bounded well inside the 55.6 ps (5% of the period)
# that sign-off and the project's check allow the port registers around
# their mean arrival.
export LEVEL_SDC              = $(SDC_FILE)
export CTS_ARGS               = -max_skew 30
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl
