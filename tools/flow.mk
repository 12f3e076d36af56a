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
# here, since the platform's own setting overrides the design's. Clock gates
# stay free, so that repair can size the RTL's ICGx1 up.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

layout_work    = $(abspath $(BUILD))/$(1)
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base

# The top also takes laypnr's own settings before global placement and
# before its repair on global routes. Its hold repairs keep the margin at
# the ends that miss it and pad no others: by default laypnr pads ends that
# meet hold narrowly, and on T38 that put 473 hold buffers on slice paths
# that already held by 5 ps or more.
layout_hooks_jdu_top = \
  HOLD_REPAIR_ARGS=-hold_missed_only \
  PRE_GLOBAL_PLACE_TCL=$(abspath tools/repair_settings.tcl) \
  GRT_SETTINGS_TCL=$(abspath tools/grt_settings.tcl) \
  ROUTE_REPAIR_TCL=$(abspath tools/route_repair.tcl)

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
  $(layout_hooks_$(1)) \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc

.PHONY: place route gds \
        jdu_slice-floorplan jdu_slice-place jdu_slice-cts jdu_slice-route \
        jdu_slice-gds jdu_slice-views \
        jdu_top-floorplan jdu_top-place jdu_top-cts jdu_top-route jdu_top-gds

place: jdu_top-place
route: jdu_top-route
gds:   jdu_top-gds

jdu_slice-floorplan jdu_top-floorplan: %-floorplan:
	$(call layout_make,$*) floorplan

jdu_slice-place:
	$(call layout_make,jdu_slice) place layout_check

jdu_slice-cts: jdu_slice-place
	$(call layout_make,jdu_slice) cts cts_figures

jdu_slice-route: jdu_slice-cts
	$(call layout_make,jdu_slice) grt grt_figures route route_figures

# The flow's GDS rule reads a phony target, so it would stream again at
# every call. The GDS is made once for each final DEF, with fixed dates so
# that two streams of one layout are equal.
layout_gds = $(call layout_make,$(1)) $(call layout_results,$(1))/6_final.def \
  $(call layout_results,$(1))/6_final.sdc final_figures && \
  { test $(call layout_results,$(1))/6_final.gds -nt $(call layout_results,$(1))/6_final.def || \
    { $(call layout_make,$(1)) finish && \
      python3 scripts/gds_fixed_dates.py $(call layout_results,$(1))/6_final.gds; }; }

jdu_slice-gds: jdu_slice-route
	$(call layout_gds,jdu_slice)

# The top is built on the routed slice's views, whose arcs hold the slice's
# own clock latency, and on its GDS.
jdu_slice-views: jdu_slice-gds
	$(call layout_make,jdu_slice) views

jdu_top-floorplan: jdu_slice-views

jdu_top-place: jdu_slice-views
	$(call layout_make,jdu_top) place layout_check

jdu_top-cts: jdu_top-place
	$(call layout_make,jdu_top) cts cts_figures

jdu_top-route: jdu_top-cts
	$(call layout_make,jdu_top) grt grt_figures route route_figures

jdu_top-gds: jdu_top-route
	$(call layout_gds,jdu_top)

else

# ----------------------------------------------------------------------------
# Stage inputs, read by the flow's own make
# ----------------------------------------------------------------------------
# A stage is rerun when the content of its inputs changes: each stage reads
# a stamp of checksums that is rewritten only when one of them differs. A
# change of the design's settings, libraries or views restarts from the
# netlist.
REPAIR_MODES_TCL := $(abspath $(dir $(LAYOUT_MK))../flow/repair_modes.tcl)
SLICE_CLOCK_TCL  := $(abspath $(dir $(LAYOUT_MK))../flow/slice_clock.tcl)
HOLD_TRIM_TCL    := $(abspath $(dir $(LAYOUT_MK))../flow/hold_trim.tcl)
INPUTS_DIR       := $(OBJECTS_DIR)/inputs

.PHONY: layout-inputs
layout-inputs: ;

# $(call stage_inputs,STAGE,FILES)
define stage_inputs
$(INPUTS_DIR)/$(1).sha256: layout-inputs
	@mkdir -p $$(@D)
	@$(if $(strip $(2)),sha256sum $(2),true) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_inputs,1_netlist,$(SYNTH_NETLIST_FILES) $(SDC_FILE)))
$(eval $(call stage_inputs,1_design,$(DESIGN_CONFIG) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) \
  $(filter-out $(WC_NLDM_LIB_FILES) $(BC_NLDM_LIB_FILES),$(SLOW_LIB_FILES) $(FAST_LIB_FILES))))
$(eval $(call stage_inputs,2_1_floorplan,$(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)))
$(eval $(call stage_inputs,2_2_floorplan_macro,$(MACRO_PLACEMENT_TCL) $(PRE_MACRO_PLACE_TCL) $(POST_MACRO_PLACE_TCL)))
$(eval $(call stage_inputs,2_3_floorplan_tapcell,$(TAPCELL_TCL) $(PRE_TAPCELL_TCL) $(POST_TAPCELL_TCL)))
$(eval $(call stage_inputs,2_4_floorplan_pdn,$(PDN_TCL) $(PRE_PDN_TCL) $(POST_PDN_TCL)))
$(eval $(call stage_inputs,3_1_place_gp_skip_io,$(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL)))
$(eval $(call stage_inputs,3_2_place_iop,$(PRE_IO_PLACEMENT_TCL) $(POST_IO_PLACEMENT_TCL)))
$(eval $(call stage_inputs,3_3_place_gp,$(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL)))
$(eval $(call stage_inputs,3_4_place_resized,$(PRE_RESIZE_TCL) $(POST_RESIZE_TCL)))
$(eval $(call stage_inputs,3_5_place_dp,$(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)))
$(eval $(call stage_inputs,4_1_cts,$(PRE_CTS_TCL) $(POST_CTS_TCL) $(LEVEL_SDC) $(REPAIR_MODES_TCL) $(SLICE_CLOCK_TCL)))
$(eval $(call stage_inputs,5_1_grt,$(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(GRT_SETTINGS_TCL) $(REPAIR_MODES_TCL)))
$(eval $(call stage_inputs,5_2_route,$(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(REPAIR_MODES_TCL) \
  $(SLICE_CLOCK_TCL) $(if $(POST_DETAIL_ROUTE_TCL),$(HOLD_TRIM_TCL)) $(ROUTE_REPAIR_TCL)))
$(eval $(call stage_inputs,6_report,$(PRE_FINAL_REPORT_TCL) $(POST_FINAL_REPORT_TCL)))

$(RESULTS_DIR)/1_1_netlist.stamp: $(INPUTS_DIR)/1_netlist.sha256 $(INPUTS_DIR)/1_design.sha256
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_NETLIST_FILES) $(RESULTS_DIR)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
	touch $@

$(RESULTS_DIR)/1_synth.odb:               $(RESULTS_DIR)/1_1_netlist.stamp
$(RESULTS_DIR)/2_1_floorplan.odb:         $(INPUTS_DIR)/2_1_floorplan.sha256
$(RESULTS_DIR)/2_2_floorplan_macro.odb:   $(INPUTS_DIR)/2_2_floorplan_macro.sha256
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(INPUTS_DIR)/2_3_floorplan_tapcell.sha256
$(RESULTS_DIR)/2_4_floorplan_pdn.odb:     $(INPUTS_DIR)/2_4_floorplan_pdn.sha256
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb:  $(INPUTS_DIR)/3_1_place_gp_skip_io.sha256
$(RESULTS_DIR)/3_2_place_iop.odb:         $(INPUTS_DIR)/3_2_place_iop.sha256
$(RESULTS_DIR)/3_3_place_gp.odb:          $(INPUTS_DIR)/3_3_place_gp.sha256
$(RESULTS_DIR)/3_4_place_resized.odb:     $(INPUTS_DIR)/3_4_place_resized.sha256
$(RESULTS_DIR)/3_5_place_dp.odb:          $(INPUTS_DIR)/3_5_place_dp.sha256
$(RESULTS_DIR)/4_1_cts.odb:               $(INPUTS_DIR)/4_1_cts.sha256
$(RESULTS_DIR)/5_1_grt.odb:               $(INPUTS_DIR)/5_1_grt.sha256
$(RESULTS_DIR)/5_2_route.odb:             $(INPUTS_DIR)/5_2_route.sha256
$(LOG_DIR)/6_report.log:                  $(INPUTS_DIR)/6_report.sha256

# ----------------------------------------------------------------------------
# Placed layout: DEF, own check and picture
# ----------------------------------------------------------------------------
CHECK_TCL  := $(abspath $(dir $(LAYOUT_MK))../scripts/check_floorplan.tcl)
PLACED_TCL := $(abspath $(dir $(LAYOUT_MK))../scripts/check_placed.tcl)

$(RESULTS_DIR)/2_floorplan.def: $(RESULTS_DIR)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl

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
layout_check: $(REPORTS_DIR)/3_place_check.log $(RESULTS_DIR)/2_floorplan.def

# ----------------------------------------------------------------------------
# Figures of the later stages
# ----------------------------------------------------------------------------
FIGURES_TCL := $(abspath $(dir $(LAYOUT_MK))../flow/figures.tcl)

$(REPORTS_DIR)/4_cts_figures.rpt:   $(RESULTS_DIR)/4_cts.odb
$(REPORTS_DIR)/5_1_grt_figures.rpt: $(RESULTS_DIR)/5_1_grt.odb
$(REPORTS_DIR)/6_final_figures.rpt: $(LOG_DIR)/6_report.log

%_figures.rpt: $(FIGURES_TCL)
	FIGURES_STAGE=$(patsubst %_figures.rpt,%,$(notdir $@)) $(OPENROAD_CMD) $(FIGURES_TCL) \
	  > $(LOG_DIR)/$(patsubst %.rpt,%.log,$(notdir $@)) 2>&1
	cat $@

# The router's count of violations left, from its last report
$(REPORTS_DIR)/5_route_drc_count.rpt: $(RESULTS_DIR)/5_2_route.odb
	(grep -c "violation type" $(REPORTS_DIR)/5_route_drc.rpt || true) > $@
	cat $@

.PHONY: cts_figures grt_figures route_figures final_figures
cts_figures:   $(REPORTS_DIR)/4_cts_figures.rpt
grt_figures:   $(REPORTS_DIR)/5_1_grt_figures.rpt
route_figures: $(REPORTS_DIR)/5_route_drc_count.rpt
final_figures: $(REPORTS_DIR)/6_final_figures.rpt

# ----------------------------------------------------------------------------
# Views of a routed block, one session for each corner
# ----------------------------------------------------------------------------
VIEWS_DIR := $(WORK_HOME)/views
VIEWS_TCL := $(abspath $(dir $(LAYOUT_MK))../flow/write_views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(LOG_DIR)/6_report.log $(RESULTS_DIR)/6_final.sdc $(VIEWS_TCL)
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_CMD) $(VIEWS_TCL) \
	  2>&1 | tee $(LOG_DIR)/views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(LOG_DIR)/6_report.log $(VIEWS_TCL)
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW_CORNER=lef VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_CMD) $(VIEWS_TCL) \
	  2>&1 | tee $(LOG_DIR)/views_lef.log

# The typical view serves sign-off, whose power and default corner are typical.
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef \
       $(foreach corner,$(CORNERS) $(if $(TYP_LIB_FILES),typ),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

endif
