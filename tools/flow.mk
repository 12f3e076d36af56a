# ============================================================================
# flow.mk  Layout stages of both levels, run by laypnr
# ============================================================================

# The project's Makefile includes this file for its layout targets. The same
# file is read a second time by the flow's own make, after the flow's
# Makefile, and then adds the inputs that the flow's rules leave out.

LAYOUT_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

ifeq ($(filter %/scripts/variables.mk,$(MAKEFILE_LIST)),)

# ----------------------------------------------------------------------------
# Project targets
# ----------------------------------------------------------------------------
BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
LAYOUT_TOOL  := /usr/local/bin/laypnr
LAYOUT_CORES := 4

# The platform's list plus DFFHQx4, which has no scan twin. It must be given
# here, since the platform's own setting overrides the design's.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

layout_work    = $(abspath $(BUILD))/$(1)
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base

# The netlist comes from synthesis, so the flow's own synthesis outputs are
# never remade, nor is anything remade on their account.
layout_make = $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile -f $(LAYOUT_MK) \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(call layout_work,$(1)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  POST_DETAIL_PLACE_TCL=$(abspath tools/place_report.tcl) \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc

.PHONY: place jdu_slice-floorplan jdu_slice-place jdu_slice-views \
        jdu_top-floorplan jdu_top-place

place: jdu_top-place

jdu_slice-floorplan jdu_top-floorplan: %-floorplan:
	$(call layout_make,$*) floorplan

jdu_slice-place:
	$(call layout_make,jdu_slice) place layout_check

jdu_slice-views: jdu_slice-place
	$(call layout_make,jdu_slice) views

jdu_top-floorplan: jdu_slice-views

jdu_top-place: jdu_slice-views
	$(call layout_make,jdu_top) place layout_check

else

# ----------------------------------------------------------------------------
# Stage inputs, read by the flow's own make
# ----------------------------------------------------------------------------
# A stage is rerun when its hooks change; a change of the design's settings
# restarts from the floorplan.

$(RESULTS_DIR)/1_1_netlist.stamp: $(SYNTH_NETLIST_FILES) $(SDC_FILE)
	mkdir -p $(RESULTS_DIR)
	cp -p $(SYNTH_NETLIST_FILES) $(RESULTS_DIR)/1_2_yosys.v
	cp -p $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
	touch $@

$(RESULTS_DIR)/1_synth.odb:            $(RESULTS_DIR)/1_1_netlist.stamp
$(RESULTS_DIR)/2_1_floorplan.odb:      $(DESIGN_CONFIG) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(PRE_MACRO_PLACE_TCL) $(POST_MACRO_PLACE_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(PRE_TAPCELL_TCL) $(POST_TAPCELL_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb:  $(PRE_PDN_TCL) $(POST_PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_DIR)/3_2_place_iop.odb:      $(PRE_IO_PLACEMENT_TCL) $(POST_IO_PLACEMENT_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb:       $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/3_4_place_resized.odb:  $(PRE_RESIZE_TCL) $(POST_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb:       $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)

# ----------------------------------------------------------------------------
# Placed layout: DEF, own check and picture
# ----------------------------------------------------------------------------
CHECK_TCL  := $(abspath $(dir $(LAYOUT_MK))../scripts/check_floorplan.tcl)
PLACED_TCL := $(abspath $(dir $(LAYOUT_MK))../scripts/check_placed.tcl)

$(RESULTS_DIR)/3_place.def: $(RESULTS_DIR)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl

# The open tool reads the DEF. A name in the SDC that matches nothing is
# only a warning of its reader (STA-0366 and the like), so those lines fail
# the rule here.
$(REPORTS_DIR)/3_place_check.log: $(RESULTS_DIR)/3_place.def $(CHECK_TCL) $(PLACED_TCL) $(SDC_FILE)
	DEF_FILE=$< LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  CHECK_IMAGE=$(REPORTS_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(CHECK_TCL) > $@.tmp 2>&1; \
	  status=$$?; cat $@.tmp; test $$status -eq 0
	DEF_FILE=$< LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(SDC_FILE) \
	  openroad -no_init -no_splash -exit $(PLACED_TCL) > $@.placed 2>&1; \
	  status=$$?; grep -E "PASS|FAIL|CHECK|not found|match" $@.placed; test $$status -eq 0
	! grep -E "STA-03(66|67|68|69)|not found" $@.placed
	cat $@.placed >> $@.tmp
	mv $@.tmp $@

.PHONY: layout_check views
layout_check: $(REPORTS_DIR)/3_place_check.log

# ----------------------------------------------------------------------------
# Views of a placed block, one session for each corner
# ----------------------------------------------------------------------------
VIEWS_DIR := $(WORK_HOME)/views
VIEWS_TCL := $(abspath $(dir $(LAYOUT_MK))../flow/write_views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.sdc $(VIEWS_TCL)
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_CMD) $(VIEWS_TCL) \
	  2>&1 | tee $(LOG_DIR)/views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/3_place.odb $(VIEWS_TCL)
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW_CORNER=lef VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_CMD) $(VIEWS_TCL) \
	  2>&1 | tee $(LOG_DIR)/views_lef.log

# The typical view serves sign-off, whose power and default corner are typical.
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef \
       $(foreach corner,$(CORNERS) $(if $(TYP_LIB_FILES),typ),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

endif
