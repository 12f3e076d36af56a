# ============================================================================
# checks.mk  Project checks beyond the sign-off command
# ============================================================================

CHECKS_MK   := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_HOME := $(patsubst %/,%,$(dir $(CHECKS_MK)))
CHECKS_ROOT := $(patsubst %/,%,$(dir $(CHECKS_HOME)))

include $(CHECKS_ROOT)/tools/sim_checks.mk

BUILD          ?= build
FLOW_HOME      ?= /opt/orfs/flow
CHECKS_STAGE   ?= place
CHECKS_THREADS ?= 4

ifeq ($(filter place final,$(CHECKS_STAGE)),)
$(error CHECKS_STAGE must be place or final, not '$(CHECKS_STAGE)')
endif

.PHONY: checks check-scan check-reset check-slvt check-utilization \
        check-idle-power check-clock-tree check-flat-timing check-port-drivers

checks: check-scan check-reset check-slvt check-utilization \
        check-idle-power check-clock-tree check-flat-timing check-port-drivers

# ----------------------------------------------------------------------------
# Layout of the stage, kit and tools
# ----------------------------------------------------------------------------
CHECKS_DIR  := $(BUILD)/checks/$(CHECKS_STAGE)
CHECKS_STEM := $(if $(filter final,$(CHECKS_STAGE)),6_final,3_place)
CHECKS_TREE := $(if $(filter final,$(CHECKS_STAGE)),1,0)

checks_base = $(BUILD)/$(1)/results/asap7/$(1)/base
checks_def  = $(call checks_base,$(1))/$(CHECKS_STEM).def

# Placed levels take the placement estimate of their DEF. Final levels take
# the extraction of their whole sign-off run, one file for each corner, once
# that run is seen to have read the same DEF, so that the flat checks read
# the wires as sign-off does. The flow's own extraction read the top's long
# spine nets up to 27 ps slower (run T25).
checks_signoff = $(if $(filter final,$(CHECKS_STAGE)),$(BUILD)/signoff/$(1)/report.json)
checks_spef = $(CHECKS_DIR)/$(1)$(if $(filter final,$(CHECKS_STAGE)),_$(call corner_code,$(2))).spef

KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LIBS    := $(KIT_DIR)/lib/NLDM
CHECKS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(BUILD)/sram/fakeregfile_64x64.lef $(BUILD)/jdu_slice/views/jdu_slice.lef

corner_code = $(patsubst $(1):%,%,$(filter $(1):%,slow:SS typical:TT fast:FF))
kit_libs    = $(foreach vt,R L SL, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(BUILD)/sram/fakeregfile_64x64.lib

OPENROAD_CHECK := openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
STA_CHECK      := sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# $(call checks_judge,LOG)
# Shows the figures and verdicts, and fails unless the run ended well with
# a PASS and no FAIL.
checks_judge = status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1) || grep -q '^FAIL' $(1); then \
    grep -E '^(Error|ERROR)' $(1) | head -n 5; echo "see $(1)"; exit 1; fi

# ----------------------------------------------------------------------------
# Netlists, parasitics and scan chains from the layout
# ----------------------------------------------------------------------------
define checks_level
$(CHECKS_DIR)/$(1).v: $(call checks_def,$(1)) $(call checks_signoff,$(1)) $(CHECKS_HOME)/write_netlist.tcl
	mkdir -p $(CHECKS_DIR)
	cp $$< $(CHECKS_DIR)/$(1).def
	$(if $(call checks_signoff,$(1)),$(PYTHON_EXE) $(CHECKS_HOME)/signoff_spef.py $(BUILD)/signoff/$(1) \
	  $(call checks_def,$(1)) $(CHECKS_DIR)/$(1))
	LEF_FILES="$(CHECKS_LEFS)" LIB_FILES="$(call kit_libs,TT)" RC_FILE=$(KIT_DIR)/setRC.tcl \
	  DEF_FILE=$(CHECKS_DIR)/$(1).def NETLIST_FILE=$$@.tmp \
	  SPEF_FILE=$(if $(filter place,$(CHECKS_STAGE)),$(CHECKS_DIR)/$(1).spef) \
	  $(OPENROAD_CHECK) $(CHECKS_HOME)/write_netlist.tcl > $(CHECKS_DIR)/$(1).netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/$(1).netlist.log; exit 1; }
	mv $$@.tmp $$@

$(CHECKS_DIR)/$(1).spef: $(CHECKS_DIR)/$(1).v ;
$(CHECKS_DIR)/$(1)_%.spef: $(CHECKS_DIR)/$(1).v ;

$(CHECKS_DIR)/$(1).chains: $(CHECKS_DIR)/$(1).v $(CHECKS_HOME)/scan_chains.tcl \
                           $(if $(filter jdu_top,$(1)),$(CHECKS_DIR)/jdu_slice.chains)
	LEF_FILES="$(CHECKS_LEFS)" DEF_FILE=$(CHECKS_DIR)/$(1).def CHAINS_FILE=$$@.tmp \
	  $(if $(filter jdu_top,$(1)),BLOCK_CHAINS=$(CHECKS_DIR)/jdu_slice.chains BLOCK_MASTER=jdu_slice) \
	  $(OPENROAD_CHECK) $(CHECKS_HOME)/scan_chains.tcl > $$@.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $$@.log; exit 1; }
	grep '^chain' $$@.log
	mv $$@.tmp $$@
endef

$(foreach level,jdu_slice jdu_top,$(eval $(call checks_level,$(level))))

# Run-time copy of the kit's cell models in all three flavours
CHECKS_CELLS := $(BUILD)/checks/cells/asap7_cells.v

$(CHECKS_CELLS): $(CHECKS_HOME)/cell_models.py
	python3 $< --kit $(KIT_DIR)/verilog/stdcell --out $@

# $(call checks_sources,LEVEL)
# The top runs with the slice's own netlist in each of its instances.
checks_sources = $(if $(filter jdu_top,$(1)),+define+TOP_LEVEL) $(CHECKS_CELLS) \
  $(CHECKS_ROOT)/sram/fakeregfile_64x64.v $(CHECKS_DIR)/jdu_slice.v \
  $(if $(filter jdu_top,$(1)),$(CHECKS_DIR)/jdu_top.v)

checks_netlists = $(CHECKS_CELLS) $(CHECKS_DIR)/jdu_slice.v $(if $(filter jdu_top,$(1)),$(CHECKS_DIR)/jdu_top.v)

# ----------------------------------------------------------------------------
# Scan shift and reset from X, each level
# ----------------------------------------------------------------------------
define checks_simulation
.PHONY: check-scan-$(1) check-reset-$(1)
check-scan: check-scan-$(1)
check-reset: check-reset-$(1)

check-scan-$(1): $(call checks_netlists,$(1)) $(CHECKS_DIR)/$(1).chains $(CHECKS_HOME)/scan_shift_tb.sv
	$(call sim_run,scan_shift_tb,$(call checks_sources,$(1)) $(CHECKS_HOME)/scan_shift_tb.sv \
	  -f $(CHECKS_DIR)/$(1).chains,$(CHECKS_DIR)/scan_$(1).log); \
	$$(call checks_judge,$(CHECKS_DIR)/scan_$(1).log)

check-reset-$(1): $(call checks_netlists,$(1)) $(CHECKS_HOME)/reset_tb.sv
	$(call sim_run,reset_tb,$(call checks_sources,$(1)) $(CHECKS_HOME)/reset_tb.sv,$(CHECKS_DIR)/reset_$(1).log); \
	$$(call checks_judge,$(CHECKS_DIR)/reset_$(1).log)
endef

$(foreach level,jdu_slice jdu_top,$(eval $(call checks_simulation,$(level))))

# ----------------------------------------------------------------------------
# Cell flavours and utilization, from the layout
# ----------------------------------------------------------------------------
define checks_slvt
.PHONY: check-slvt-$(1)
check-slvt: check-slvt-$(1)

check-slvt-$(1): $(call checks_def,$(1)) $(CHECKS_HOME)/check_slvt_share.tcl
	mkdir -p $(CHECKS_DIR)
	LEF_FILES="$(CHECKS_LEFS)" DEF_FILE=$$< $(OPENROAD_CHECK) $(CHECKS_HOME)/check_slvt_share.tcl \
	  > $(CHECKS_DIR)/slvt_$(1).log 2>&1; \
	$$(call checks_judge,$(CHECKS_DIR)/slvt_$(1).log)
endef

$(foreach level,jdu_slice jdu_top,$(eval $(call checks_slvt,$(level))))

# Output ports on nets of their own, so that no parent nets meet inside
define checks_ports
.PHONY: check-port-drivers-$(1)
check-port-drivers: check-port-drivers-$(1)

check-port-drivers-$(1): $(CHECKS_DIR)/$(1).v $(CHECKS_HOME)/check_port_drivers.py
	python3 $(CHECKS_HOME)/check_port_drivers.py $$< $(1) > $(CHECKS_DIR)/ports_$(1).log 2>&1; \
	$$(call checks_judge,$(CHECKS_DIR)/ports_$(1).log)
endef

$(foreach level,jdu_slice jdu_top,$(eval $(call checks_ports,$(level))))

# Judged at the floorplan; the routed figure is reported beside it
UTILIZATION_DEFS := $(call checks_base,jdu_slice)/2_floorplan.def \
                    $(if $(filter final,$(CHECKS_STAGE)),$(call checks_def,jdu_slice))

check-utilization: $(UTILIZATION_DEFS) $(CHECKS_HOME)/check_utilization.tcl
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/utilization_jdu_slice.log; failed=0; \
	$(foreach def,$(UTILIZATION_DEFS),LEF_FILES="$(CHECKS_LEFS)" DEF_FILE=$(def) \
	  UTILIZATION_STAGE=$(if $(findstring 2_floorplan,$(def)),floorplan,routed) \
	  $(OPENROAD_CHECK) $(CHECKS_HOME)/check_utilization.tcl \
	  >> $(CHECKS_DIR)/utilization_jdu_slice.log 2>&1 || failed=1;) \
	test $$failed -eq 0; \
	$(call checks_judge,$(CHECKS_DIR)/utilization_jdu_slice.log)

# ----------------------------------------------------------------------------
# Flat reads of both levels
# ----------------------------------------------------------------------------
# $(call flat_inputs,CORNER) and $(call flat_env,CORNER)
flat_inputs = $(CHECKS_DIR)/jdu_slice.v $(CHECKS_DIR)/jdu_top.v \
  $(call checks_spef,jdu_slice,$(1)) $(call checks_spef,jdu_top,$(1)) \
  $(CHECKS_HOME)/flat_design.tcl

flat_env = LIB_FILES="$(call kit_libs,$(call corner_code,$(1)))" \
  SLICE_NETLIST=$(CHECKS_DIR)/jdu_slice.v TOP_NETLIST=$(CHECKS_DIR)/jdu_top.v \
  SLICE_SPEF=$(call checks_spef,jdu_slice,$(1)) TOP_SPEF=$(call checks_spef,jdu_top,$(1)) \
  SDC_FILE=constraints/jdu_top.func.sdc CORNER=$(1)

# Clock tree at every corner, clocks propagated even before the tree
define checks_clock_tree
.PHONY: check-clock-tree-$(1)
check-clock-tree: check-clock-tree-$(1)

check-clock-tree-$(1): $(call flat_inputs,$(1)) $(CHECKS_HOME)/clock_tree_flat.tcl
	cd $(CHECKS_ROOT) && $(call flat_env,$(1)) CLOCK_TREE_BUILT=1 \
	  $(STA_CHECK) $(CHECKS_HOME)/clock_tree_flat.tcl > $(CHECKS_DIR)/clock_tree_$(1).log 2>&1; \
	$$(call checks_judge,$(CHECKS_DIR)/clock_tree_$(1).log)
endef

$(foreach corner,slow typical fast,$(eval $(call checks_clock_tree,$(corner))))

# Setup and hold at the slow and fast corners, function mode
define checks_flat_timing
.PHONY: check-flat-timing-$(1)
check-flat-timing: check-flat-timing-$(1)

check-flat-timing-$(1): $(call flat_inputs,$(1)) $(CHECKS_HOME)/flat_timing.tcl
	cd $(CHECKS_ROOT) && $(call flat_env,$(1)) CLOCK_TREE_BUILT=$(CHECKS_TREE) \
	  $(STA_CHECK) $(CHECKS_HOME)/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_$(1).log 2>&1; \
	$$(call checks_judge,$(CHECKS_DIR)/flat_timing_$(1).log)
endef

$(foreach corner,slow fast,$(eval $(call checks_flat_timing,$(corner))))

# ----------------------------------------------------------------------------
# Idle power against full load
# ----------------------------------------------------------------------------
# The bench's workload run on the top's netlist gives the two windows. Each
# window is run again, ending at its close, with activity recorded from its
# start.
POWER_SCOPE   := power_tb.bench.dut
POWER_SOURCES  = $(call checks_sources,jdu_top) -f $(CHECKS_ROOT)/tb/files.f \
                 $(CHECKS_HOME)/power_tb.sv +test=workload

POWER_FILES := $(foreach window,load idle,$(foreach kind,window saif log,$(CHECKS_DIR)/power_$(window).$(kind)))
.SECONDARY: $(POWER_FILES)

$(CHECKS_DIR)/workload.log: $(call checks_netlists,jdu_top) $(CHECKS_HOME)/power_tb.sv \
                            $(shell cat tb/files.f 2>/dev/null)
	$(call sim_run,power_tb,$(POWER_SOURCES),$@.tmp); \
	status=$$?; if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $@.tmp; then \
	  grep -E 'BENCH|ERROR' $@.tmp | head -n 5; echo "workload failed on the netlist, see $@.tmp"; exit 1; fi
	mv $@.tmp $@

$(CHECKS_DIR)/power_%.window: $(CHECKS_DIR)/workload.log
	start=$$(sed -n 's/^FIGURE $*_start_ns \([0-9][0-9]*\)$$/\1/p' $<); \
	end=$$(sed -n 's/^FIGURE $*_end_ns \([0-9][0-9]*\)$$/\1/p' $<); \
	if [ $$(echo $$start | wc -w) -ne 1 ] || [ $$(echo $$end | wc -w) -ne 1 ]; then \
	  echo "no single $* window in $<"; exit 1; fi; \
	echo "$$start $$end" > $@

$(CHECKS_DIR)/power_%.saif: $(CHECKS_DIR)/power_%.window
	read start end < $<; \
	$(call sim_run,power_tb,$(POWER_SOURCES) +stop_ns=$$end \
	  $(call sim_activity,$@.tmp,$(POWER_SCOPE),$$((start * 1000))),$(CHECKS_DIR)/power_$*.sim.log) \
	  || { grep -E 'BENCH|ERROR' $(CHECKS_DIR)/power_$*.sim.log | head -n 5; exit 1; }
	mv $@.tmp $@

$(CHECKS_DIR)/power_%.log: $(CHECKS_DIR)/power_%.saif $(call flat_inputs,typical) $(CHECKS_HOME)/window_power.tcl
	cd $(CHECKS_ROOT) && $(call flat_env,typical) CLOCK_TREE_BUILT=$(CHECKS_TREE) \
	  WINDOW=$* WINDOW_NS="$$(cat $(CHECKS_DIR)/power_$*.window)" SAIF_FILE=$< \
	  SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  $(STA_CHECK) $(CHECKS_HOME)/window_power.tcl > $@.tmp 2>&1 \
	  || { grep -E '^Error' $@.tmp; exit 1; }
	mv $@.tmp $@

# Hold buffer chains of the top's layout by launch and capture, at the fast
# corner on the flow's extraction (a report, no check)
HOLD_CHAINS_DIR = $(call checks_base,jdu_top)

.PHONY: hold-chains
hold-chains: $(HOLD_CHAINS_DIR)/6_final.v $(HOLD_CHAINS_DIR)/6_final.spef $(CHECKS_HOME)/hold_chains.tcl
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_ROOT) && LIB_FILES="$(call kit_libs,FF) $(BUILD)/jdu_slice/views/jdu_slice_fast.lib" \
	  NETLIST=$(HOLD_CHAINS_DIR)/6_final.v SPEF_FILE=$(HOLD_CHAINS_DIR)/6_final.spef \
	  SDC_FILE=constraints/jdu_top.func.sdc \
	  $(STA_CHECK) $(CHECKS_HOME)/hold_chains.tcl > $(CHECKS_DIR)/hold_chains.log 2>&1 \
	  || { grep -E '^Error' $(CHECKS_DIR)/hold_chains.log; exit 1; }
	sed -n '/^hold buffers/,$$p' $(CHECKS_DIR)/hold_chains.log

# Power of one window (POWER_WINDOW, load or idle) by level and cell class
# (a report, no check)
POWER_WINDOW ?= load

.PHONY: power-classes
power-classes: $(CHECKS_DIR)/power_classes_$(POWER_WINDOW).log
	grep -v '^FIGURE' $<

$(CHECKS_DIR)/power_classes_%.log: $(CHECKS_DIR)/power_%.saif $(call flat_inputs,typical) \
                                   $(CHECKS_HOME)/window_power.tcl $(CHECKS_HOME)/power_classes.tcl
	cd $(CHECKS_ROOT) && $(call flat_env,typical) CLOCK_TREE_BUILT=$(CHECKS_TREE) \
	  WINDOW=$* WINDOW_NS="$$(cat $(CHECKS_DIR)/power_$*.window)" SAIF_FILE=$< \
	  SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  $(STA_CHECK) $(CHECKS_HOME)/power_classes.tcl > $@.tmp 2>&1 \
	  || { grep -E '^Error' $@.tmp; exit 1; }
	mv $@.tmp $@

check-idle-power: $(CHECKS_DIR)/power_load.log $(CHECKS_DIR)/power_idle.log $(CHECKS_HOME)/idle_power.tcl
	tclsh $(CHECKS_HOME)/idle_power.tcl $(CHECKS_DIR)/power_load.log $(CHECKS_DIR)/power_idle.log \
	  > $(CHECKS_DIR)/idle_power.log 2>&1; \
	$(call checks_judge,$(CHECKS_DIR)/idle_power.log)

# ----------------------------------------------------------------------------
# One bench run on the RTL (make bench-rtl TEST=name)
# ----------------------------------------------------------------------------
# For runs that sign-off does not make, such as enable_race.
TEST        ?= latency
BENCH_FILES  = $(shell python3 -c 'import json; d = json.load(open("designs/jdu_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-rtl
bench-rtl: $(CHECKS_CELLS)
	mkdir -p $(BUILD)/bench_rtl
	$(call sim_run,jdu_tb,+define+JDU_RTL_PROBES $(CHECKS_CELLS) sram/fakeregfile_64x64.v \
	  $(BENCH_FILES) +test=$(TEST),$(BUILD)/bench_rtl/$(TEST).log); \
	  status=$$?; grep -E '^(run|BENCH)' $(BUILD)/bench_rtl/$(TEST).log | tail -3; exit $$status
