# ============================================================================
# config.mk  Layout settings of the top level
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR   := $(PROJECT_DIR)/build
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR    := $(BUILD_DIR)/sram
SLICE_DIR   := $(BUILD_DIR)/jdu_slice/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = jdu_top
export DESIGN_NICKNAME     = jdu_top
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/jdu_top/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/jdu_top.sdc
export SLICE_MASTER        = jdu_slice

# ----------------------------------------------------------------------------
# Libraries: both corners, SRAM set, routed slice views
# ----------------------------------------------------------------------------
# The SRAM set has a typical view only, so both corners read it, and the
# constraints derate it twice as far as the cells.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/fakeregfile_64x64.lef $(SLICE_DIR)/jdu_slice.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/fakeregfile_64x64.lib $(SLICE_DIR)/jdu_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_DIR)/fakeregfile_64x64.lib \
                         $(SLICE_DIR)/jdu_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_DIR)/fakeregfile_64x64.lib \
                         $(SLICE_DIR)/jdu_slice_fast.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# East-west wires at the top have only M2, M4 and M6, in the spine. Each
# lane's head words meet in one OR of four at its FIFO, so 1,024 of them
# cross the middle of the spine beside the completion and operation wires.
# At 35 um the spine overflowed under slices 1 and 2.
export WEST_BLOCK_WIDTH    = 60
export SPINE_HEIGHT        = 45
export SLICE_CHANNEL       = 10
export CORE_MARGIN         = 1.08
export TAP_DISTANCE        = 25
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SCAN_EXCLUDE        = *_sync.*

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/top_outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/top_pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/sram_vias.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_R A Y
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/regroup.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The clock port reaches the spine over 100 um of wire down the channel
# between slices 1 and 2, which has no rows. A large root buffer at its foot
# restores the edge, and took 40 ps off the insertion delay. The tree's nets
# get no wider spacing, because the global router took it off most of them
# in the crowded middle of the spine. Behind the 302 leaf gates a tree of
# RVT buffers reached 633 ps at the slow corner, read flat (run T17),
# against 595 ps, so the tree takes SLVT buffers (about 100 ps less). Repair
# keeps 10 ps of setup in hand for the extraction at sign-off.
export LEVEL_SDC              = $(SDC_FILE)
export CTS_ARGS               = -max_skew 30 -root_buf BUFx16f_ASAP7_75t_SL \
                                -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                                -apply_ndr none
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN     = 10

# Hold is repaired on the extracted wires that the final report reads, and
# on T25 that report and sign-off read the top's hold within 0.3 ps (+16.2
# and +15.9 ps). Hold uncertainty (8 ps) is already in the constraints. The
# flat check reads the slices' own trees, and on T41, repaired to 5 ps at
# the ends that missed it alone, a slice head word to a lane FIFO entry held
# by +5.0 ps through the slice's view and by -6.9 ps flat, so the repair
# keeps 15 ps.
export HOLD_SLACK_MARGIN      = 15

# Hold is repaired only on extracted wires, once the slice clock pins are
# balanced there (flow/route_eco.tcl). The tree's estimate at the clock tree
# and global route stages read the top's registers 60 ps early and 110 ps
# late at the slow corner against the extraction (run T25), and each repair
# on them put in chains that the routed design did not need: of T25's 5,601
# hold buffers, paths from the slices held by up to 119 ps at the fast corner.
export HOLD_REPAIR_ROUTED     = 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/mesh_rc.tcl
export ADDITIONAL_GDS       = $(BUILD_DIR)/jdu_slice/results/asap7/jdu_slice/base/6_final.gds
