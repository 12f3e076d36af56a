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
