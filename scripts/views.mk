# ============================================================================
# views.mk  Hand-off views of both levels
# ============================================================================

VIEWS_MK   := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_HOME := $(patsubst %/,%,$(dir $(VIEWS_MK)))
VIEWS_ROOT := $(patsubst %/,%,$(dir $(VIEWS_HOME)))

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
VIEWS_OUT     ?= $(BUILD)/views
VIEWS_COMMIT  ?= $(VIEWS_ROOT)/views
VIEWS_THREADS ?= 4
VIEWS_JOBS    ?= 3

# Only the tool that wrote a routed database can read it, so the abstract,
# the netlists and the Liberty models are written by the layout rules' tool
# where those are included. The parasitics and the sessions that must time
# as sign-off does (the written SDCs and their checks) run in OpenROAD from
# the DEF: sign-off extracts with OpenROAD, and the router's own extraction
# reads more capacitance (tools/README.rst).
VIEWS_TOOL  ?= $(or $(LAYOUT_TOOL),openroad)
VIEWS_TIMER ?= openroad

.PHONY: views views-files views-commit views-manifest views-sdc-check views-sdc-signoff views-liberty-spread views-slice-liberty

# ----------------------------------------------------------------------------
# Corners, libraries and parasitics
# ----------------------------------------------------------------------------
VIEWS_LEVELS         := jdu_slice jdu_top
VIEWS_MODES          := func shift
VIEWS_CORNERS        := slow typ fast
VIEWS_TIMING_CORNERS := slow fast

# The kit's extraction rules hold a single model, so every timing corner
# reads the parasitics of the one extraction corner.
VIEWS_RC_CORNERS       := nominal
VIEWS_RC_MODEL_nominal := 0
VIEWS_RC_slow          := nominal
VIEWS_RC_typ           := nominal
VIEWS_RC_fast          := nominal
VIEWS_RCX_RULES        := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SRAM_LIB := $(BUILD)/sram/fakeregfile_64x64.lib
VIEWS_RC_FILE  := $(FLOW_HOME)/platforms/asap7/setRC.tcl

VIEWS_KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef
VIEWS_LEFS_KIT := $(VIEWS_KIT_LEF)/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(VIEWS_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEWS_SRAM_LEF := $(BUILD)/sram/fakeregfile_64x64.lef

# The timer's copies of the kit's sequential libraries. In the kit's clock
# gates, one falling arc holds only while the enable or the test enable is
# high, and OpenSTA then passes no rising edge through a gate whose test
# enable a mode holds high: shift mode would leave every gated register
# untimed. Sign-off times them; the copies drop that condition.
VIEWS_TIMER_LIBS := $(VIEWS_OUT)/liberty
views_seq_name    = asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib

views_code     = $(patsubst $(1):%,%,$(filter $(1):%,slow:SS typ:TT fast:FF))
# $(call views_kit_libs,CODE[,SEQ_FOLDER])
views_kit_libs = $(foreach vt,R L SL, \
  $(VIEWS_KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(VIEWS_KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(VIEWS_KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(or $(2),$(VIEWS_KIT_LIBS))/$(call views_seq_name,$(vt),$(1)) \
  $(VIEWS_KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# $(call views_libs,LEVEL,CORNER): the top reads the slice's new views;
# views_timer_libs holds the timer's copies of the sequential libraries
views_slice_lib  = $(if $(filter jdu_top,$(1)),$(VIEWS_OUT)/jdu_slice/jdu_slice_$(2).lib)
views_libs       = $(call views_kit_libs,$(call views_code,$(2))) $(VIEWS_SRAM_LIB) \
                   $(call views_slice_lib,$(1),$(2))
views_timer_libs = $(call views_kit_libs,$(call views_code,$(2)),$(VIEWS_TIMER_LIBS)) $(VIEWS_SRAM_LIB) \
                   $(call views_slice_lib,$(1),$(2))
views_timer_seq  = $(foreach corner,$(VIEWS_TIMING_CORNERS),$(foreach vt,R L SL, \
                     $(VIEWS_TIMER_LIBS)/$(call views_seq_name,$(vt),$(call views_code,$(corner)))))

views_results = $(BUILD)/$(1)/results/asap7/$(1)/base
views_spef    = $(VIEWS_OUT)/$(1)/$(1)_$(VIEWS_RC_$(2)).spef
views_def     = $(call views_results,$(1))/6_final.def
views_lefs    = $(VIEWS_LEFS_KIT) $(VIEWS_SRAM_LEF) \
                $(if $(filter jdu_top,$(1)),$(VIEWS_OUT)/jdu_slice/jdu_slice.lef)

# Environment of a timing session of LEVEL, as sign-off times it: the DEF,
# the timer's libraries and the hand-off parasitics
views_timing_env = \
  VIEW_DEF=$(call views_def,$(1)) VIEW_LEFS="$(strip $(call views_lefs,$(1)))" \
  SLOW_LIB_FILES="$(strip $(call views_timer_libs,$(1),slow))" \
  FAST_LIB_FILES="$(strip $(call views_timer_libs,$(1),fast))" \
  SLOW_SPEF_FILE=$(call views_spef,$(1),slow) \
  FAST_SPEF_FILE=$(call views_spef,$(1),fast)

# Libraries of a Liberty model's session, the kit's own
views_model_env = \
  VIEW_ODB=$(call views_results,$(1))/6_final.odb \
  SLOW_LIB_FILES="$(strip $(call views_libs,$(1),slow))" \
  TYP_LIB_FILES="$(strip $(call views_libs,$(1),typ))" \
  FAST_LIB_FILES="$(strip $(call views_libs,$(1),fast))"

# $(call views_run,SCRIPT,LOG[,TOOL])
views_run = $(or $(3),$(VIEWS_TOOL)) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); echo "see $(2)"; exit 1; }

VIEWS_HEADER   := python3 $(VIEWS_HOME)/view_header.py
VIEWS_RULE     := 'make views'
VIEWS_SDC_HELP := ^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|/opt/signoff|-reference_pin

# $(call views_mode_sdc,LEVEL,MODE,CORNER)
define views_mode_sdc
$(VIEWS_OUT)/$(1)/$(1).$(2).$(3).sdc: $(call views_def,$(1)) $(VIEWS_ROOT)/constraints/$(1).$(2).sdc \
                                    $(VIEWS_ROOT)/constraints/$(1).sdc $(call views_spef,$(1),$(3)) \
                                    $(call views_slice_lib,$(1),$(3)) $(call views_lefs,$(1)) $(views_timer_seq) \
                                    $(VIEWS_ROOT)/flow/write_mode_sdc.tcl $(VIEWS_ROOT)/flow/load_mode.tcl $(VIEWS_HOME)/view_header.py
	mkdir -p $(VIEWS_OUT)/$(1)/logs
	$(call views_timing_env,$(1)) TIMING_CORNERS=$(3) \
	  MODE_SDC=constraints/$(1).$(2).sdc SDC_OUT=$$@.tmp \
	  $$(call views_run,$(VIEWS_ROOT)/flow/write_mode_sdc.tcl,$$(@D)/logs/sdc_$(2)_$(3).log,$(VIEWS_TIMER))
	! grep -nE '$(VIEWS_SDC_HELP)' $$@.tmp
	$(VIEWS_HEADER) $$@.tmp $(VIEWS_RULE)
	mv $$@.tmp $$@
endef

# The timer's copy of a sequential library (generated; see above)
$(VIEWS_TIMER_LIBS)/%.lib: $(VIEWS_KIT_LIBS)/%.lib $(VIEWS_HOME)/timer_library.py
	mkdir -p $(@D)
	python3 $(VIEWS_HOME)/timer_library.py $< $@

# $(call views_liberty,LEVEL,CORNER)
define views_liberty
$(VIEWS_OUT)/$(1)/$(1)_$(2).lib: $(call views_results,$(1))/6_final.odb $(call views_results,$(1))/6_final.sdc \
                                 $(call views_spef,$(1),$(2)) $(call views_slice_lib,$(1),$(2)) \
                                 $(VIEWS_ROOT)/flow/write_views.tcl $(VIEWS_HOME)/view_header.py
	mkdir -p $(VIEWS_OUT)/$(1)/logs
	DESIGN_NAME=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_OUT)/$(1) VIEW_WORK=$(VIEWS_OUT)/$(1)/work \
	  VIEW_SDC=$(call views_results,$(1))/6_final.sdc VIEW_SPEF=$(call views_spef,$(1),$(2)) \
	  $(call views_model_env,$(1)) \
	  $$(call views_run,$(VIEWS_ROOT)/flow/write_views.tcl,$(VIEWS_OUT)/$(1)/logs/lib_$(2).log)
	$(VIEWS_HEADER) $$@ $(VIEWS_RULE)
endef

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
define views_level
VIEWS_SMALL_$(1) := $(VIEWS_OUT)/$(1)/$(1).lef \
                    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib) \
                    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS), \
                      $(VIEWS_OUT)/$(1)/$(1).$(mode).$(corner).sdc))
VIEWS_LARGE_$(1) := $(VIEWS_OUT)/$(1)/$(1).gds \
                    $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1).pg.v \
                    $(foreach rc,$(VIEWS_RC_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(rc).spef)

# GDS, as the flow merged it
$(VIEWS_OUT)/$(1)/$(1).gds: $(call views_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp -p $$< $$@

$(VIEWS_OUT)/$(1)/$(1).lef: $(call views_results,$(1))/6_final.odb $(VIEWS_ROOT)/flow/write_views.tcl \
                            $(VIEWS_HOME)/view_header.py
	mkdir -p $(VIEWS_OUT)/$(1)/logs
	DESIGN_NAME=$(1) VIEW_CORNER=lef VIEWS_DIR=$$(@D) VIEW_ODB=$$< \
	  $$(call views_run,$(VIEWS_ROOT)/flow/write_views.tcl,$$(@D)/logs/lef.log)
	$(VIEWS_HEADER) $$@ $(VIEWS_RULE)

# One session for each corner. The arcs are taken with the flow's own
# constraints, whose scan enable is free, so that they hold both modes, and
# on the parasitics as sign-off extracts them. The flow's own views, which
# the top was laid out with, take the router's extraction instead.
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(1),$(corner))))

$(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1).pg.v &: $(call views_results,$(1))/6_final.odb \
                                                        $(VIEWS_ROOT)/flow/write_netlists.tcl
	VIEW_ODB=$$< NETLIST_FILE=$(VIEWS_OUT)/$(1)/$(1).v SUPPLY_NETLIST_FILE=$(VIEWS_OUT)/$(1)/$(1).pg.v \
	  $$(call views_run,$(VIEWS_ROOT)/flow/write_netlists.tcl,$(VIEWS_OUT)/$(1)/logs/netlists.log)

# Parasitics as sign-off extracts them: OpenROAD on the DEF, with the
# kit's cut resistances
$(VIEWS_OUT)/$(1)/$(1)_%.spef: $(call views_def,$(1)) $(call views_lefs,$(1)) $(VIEWS_ROOT)/flow/write_spef.tcl
	mkdir -p $(VIEWS_OUT)/$(1)/logs
	VIEW_DEF=$$< VIEW_LEFS="$(strip $(call views_lefs,$(1)))" \
	  RC_UNITS_LIB=$(VIEWS_KIT_LIBS)/$(call views_seq_name,R,TT) RC_FILE=$(VIEWS_RC_FILE) \
	  RC_CORNER=$$* RC_MODEL_INDEX=$$(VIEWS_RC_MODEL_$$*) RCX_RULES=$(VIEWS_RCX_RULES) SPEF_FILE=$$@.tmp \
	  $$(call views_run,$(VIEWS_ROOT)/flow/write_spef.tcl,$$(@D)/logs/spef_$$*.log,$(VIEWS_TIMER))
	mv $$@.tmp $$@

# A mode's constraints at one corner with every port budget written out,
# from a session of that corner alone as sign-off times it. The budgets
# refer to the register nearest the mean clock arrival, which is not the
# same register at every corner. The result must not lean on the sign-off
# tool's installation, which integration lacks.
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),$(eval $(call views_mode_sdc,$(1),$(mode),$(corner)))))

# Each written SDC times alike with the project's, within half a picosecond
$(VIEWS_OUT)/$(1)/sdc_check.rpt: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS), \
                                   $(VIEWS_OUT)/$(1)/$(1).$(mode).$(corner).sdc)) \
                                 $(VIEWS_HOME)/compare_sdc.py $(VIEWS_HOME)/mode_slack.tcl $(VIEWS_ROOT)/flow/load_mode.tcl
	$(call views_timing_env,$(1)) VIEWS_TOOL=$(VIEWS_TIMER) VIEWS_THREADS=$(VIEWS_THREADS) \
	  python3 $(VIEWS_HOME)/compare_sdc.py --jobs $(VIEWS_JOBS) $$@.tmp \
	  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS), \
	    $(mode).$(corner)=constraints/$(1).$(mode).sdc:$(VIEWS_OUT)/$(1)/$(1).$(mode).$(corner).sdc))
	mv $$@.tmp $$@
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
VIEWS_MANIFEST := $(VIEWS_OUT)/manifest.txt

views-files: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_SMALL_$(level)) $(VIEWS_LARGE_$(level))) \
             views-sdc-check views-manifest

views-sdc-check: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/$(level)/sdc_check.rpt)
	cat $^

# The written SDCs timed as sign-off times them: its own database and
# extraction of each level in OpenROAD, held to the slack that the level's
# whole run reported (after make signoff)
views-sdc-signoff: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/$(level)/sdc_signoff.rpt)
	cat $^

$(VIEWS_OUT)/%/sdc_signoff.rpt: $(BUILD)/signoff/%/report.json $(VIEWS_HOME)/compare_sdc.py $(VIEWS_HOME)/mode_slack.tcl \
                                $(views_timer_seq)
	VIEW_ODB=$(BUILD)/signoff/$*/layout/final.odb \
	  SLOW_LIB_FILES="$(strip $(call views_timer_libs,$*,slow))" FAST_LIB_FILES="$(strip $(call views_timer_libs,$*,fast))" \
	  SLOW_SPEF_FILE=$(BUILD)/signoff/$*/parasitics/SS.spef FAST_SPEF_FILE=$(BUILD)/signoff/$*/parasitics/FF.spef \
	  VIEWS_TOOL=$(VIEWS_TIMER) VIEWS_THREADS=$(VIEWS_THREADS) \
	  python3 $(VIEWS_HOME)/compare_sdc.py --jobs $(VIEWS_JOBS) --signoff $< $@.tmp \
	  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS), \
	    $(mode).$(corner)=constraints/$*.$(mode).sdc:$(VIEWS_OUT)/$*/$*.$(mode).$(corner).sdc))
	mv $@.tmp $@

# The slice's flow views, on the router's extraction, compared arc by arc
# with its hand-off views
VIEWS_SPREAD     := $(VIEWS_OUT)/spread
VIEWS_FLOW_SLICE := $(BUILD)/jdu_slice/views

views-liberty-spread: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPREAD)/jdu_slice_$(corner).rpt)
	for report in $^; do echo "$$report"; cat "$$report"; done

$(VIEWS_SPREAD)/jdu_slice_%.rpt: $(VIEWS_FLOW_SLICE)/jdu_slice_%.lib $(VIEWS_OUT)/jdu_slice/jdu_slice_%.lib \
                                 $(VIEWS_HOME)/liberty_spread.py
	mkdir -p $(@D)
	python3 $(VIEWS_HOME)/liberty_spread.py $(wordlist 1,2,$^) > $@.tmp
	mv $@.tmp $@

# The slice's hand-off timing views alone, which the top's sign-off reads
views-slice-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/jdu_slice/jdu_slice_$(corner).lib)

views-manifest: $(VIEWS_MANIFEST)

$(VIEWS_MANIFEST): $(foreach level,$(VIEWS_LEVELS),$(VIEWS_LARGE_$(level))) $(VIEWS_HOME)/views_manifest.py
	python3 $(VIEWS_HOME)/views_manifest.py $(VIEWS_OUT) $@
	cat $@

# The layout rules rebuild the databases first; the views are then made in
# a second pass, once their dates are final.
views: jdu_slice-gds jdu_top-gds
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) -f $(firstword $(MAKEFILE_LIST)) views-files

# Small text views for the repository, equal to the ones just built
views-commit: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_SMALL_$(level)))
	$(foreach level,$(VIEWS_LEVELS),mkdir -p $(VIEWS_COMMIT)/$(level) && \
	  cp $(VIEWS_SMALL_$(level)) $(VIEWS_COMMIT)/$(level)/ &&) true
