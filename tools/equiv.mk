# ============================================================================
# equiv.mk  Placed slice proved equal to its RTL by eqcheck
# ============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

EQUIV_THREADS := 4
EQUIV_DIR     ?= $(BUILD)/jdu_slice/equiv
EQUIV_ODB     := $(BUILD)/jdu_slice/results/asap7/jdu_slice/base/3_place.odb
EQUIV_STAGES  := $(BUILD)/jdu_slice/synth/stages

# Libraries of synthesis, slow corner
EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(BUILD)/sram/fakeregfile_64x64.lib

# Real paths as a quoted list for the job file
equiv_empty :=
equiv_comma := ,
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(realpath $(1))))

.PHONY: equiv-jdu_slice

equiv-jdu_slice: $(EQUIV_ODB) $(EQUIV_STAGES)/hints.lec $(EQUIV_LIBS) \
                 tools/equiv_netlist.tcl tools/equiv_slice.yaml $(call synth_files,jdu_slice)
	rm -rf $(EQUIV_DIR)/in
	rm -f $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json $(EQUIV_DIR)/*.log
	mkdir -p $(EQUIV_DIR)/in

# Placed netlist, and the copy without taps and scan_out
	EQUIV_ODB=$(EQUIV_ODB) EQUIV_WHOLE=$(EQUIV_DIR)/in/3_place.v \
	  EQUIV_CHECKED=$(EQUIV_DIR)/in/3_place_check.v \
	  laypnr -no_init -no_splash -threads $(EQUIV_THREADS) -exit tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	grep -h "Equivalence netlist" $(EQUIV_DIR)/netlist.log

# Reference without scan_out
	gatesyn ref --top jdu_slice --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref_findings.txt -o $(EQUIV_DIR)/in/ref.v \
	  $(call synth_files,jdu_slice) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Job and check
	sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	    -e "s|@STAGES@|$(realpath $(EQUIV_STAGES))|" \
	    tools/equiv_slice.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Netlist against the RTL of an earlier release
# ----------------------------------------------------------------------------
# The reference is the earlier RTL, taken from git by archive (12406f9 is
# release 1.3), and the netlist is the level's synthesis of the current
# RTL, which sign-off proves equal to that RTL. The slice is a box at the
# top. The SRAMs are boxes too, so a gate on their clock pins can't be read
# as an enable: the checked copy takes those pins back to core_clk. Each
# SRAM gate's enable holds its port's enable by construction (section 8 of
# the specification).
EQUIV_OLD_REV    ?= 12406f9
EQUIV_RTL_DIR     = $(BUILD)/$(1)/equiv_rtl
equiv_rtl_clocks_jdu_slice := 'core_clk'
equiv_rtl_clocks_jdu_top   := 'core_clk', 'apb_pclk'
equiv_rtl_reset_jdu_slice  := core_rst_n: 0
equiv_rtl_reset_jdu_top    := core_rst_n: 0, apb_presetn: 0
equiv_rtl_control_jdu_top  := control_rule: off\nsettle_on: each_clock
equiv_rtl_gates_jdu_slice  := clock_gates: as_enables
equiv_rtl_box_jdu_top      := --blackbox jdu_slice

.PHONY: equiv-rtl-jdu_slice equiv-rtl-jdu_top

equiv-rtl-jdu_slice equiv-rtl-jdu_top: equiv-rtl-%: $(BUILD)/%/synth/synth.v $(EQUIV_LIBS) tools/equiv_rtl.yaml \
                                     scripts/macro_clocks.py
	rm -rf $(call EQUIV_RTL_DIR,$*)
	mkdir -p $(call EQUIV_RTL_DIR,$*)/in $(call EQUIV_RTL_DIR,$*)/old
	git archive $(EQUIV_OLD_REV) | tar -x -C $(call EQUIV_RTL_DIR,$*)/old
	cd $(call EQUIV_RTL_DIR,$*)/old && gatesyn ref --top $* --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(realpath $(EQUIV_LIBS))) $(equiv_rtl_box_$*) \
	  -o $(abspath $(call EQUIV_RTL_DIR,$*))/in/old.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/$*.json"))["files"]))') \
	  > $(abspath $(call EQUIV_RTL_DIR,$*))/old.log 2>&1 || { tail -20 $(call EQUIV_RTL_DIR,$*)/old.log; exit 1; }
	python3 scripts/macro_clocks.py $(BUILD)/$*/synth/synth.v --out $(call EQUIV_RTL_DIR,$*)/in/new.v
	sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@TOP@|$*|" \
	    -e "s|@STAGES@|$(realpath $(BUILD)/$*/synth/stages)|" \
	    -e "s|@CLOCKS@|$(equiv_rtl_clocks_$*)|" -e "s|@RESET@|$(equiv_rtl_reset_$*)|" \
	    -e "s|@CONTROL@|$(equiv_rtl_control_$*)|" -e "s|@GATES@|$(equiv_rtl_gates_$*)|" tools/equiv_rtl.yaml > $(call EQUIV_RTL_DIR,$*)/job.yaml
	cd "$$(readlink -f $(call EQUIV_RTL_DIR,$*))" && eqcheck --config job.yaml
