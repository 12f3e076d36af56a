# ============================================================================
# synth.mk  Synthesis of both levels with gatesyn
# ============================================================================

SYNTH_LEVELS        := jdu_slice jdu_top
SYNTH_SRAM          := $(BUILD)/sram
SYNTH_ALLOW_jdu_top := -allow jdu_slice

# RTL of a level, as its design description lists it
synth_files = $(or $(SYNTH_FILES_$(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

.PHONY: synth synth-inputs
synth: $(foreach level,$(SYNTH_LEVELS),$(BUILD)/$(level)/synth/synth.v)

synth-inputs: ;

# The stamp holds the tool's version and a checksum of every input. It is
# rewritten only when one of them changes, so a new date alone redoes
# nothing.
define synth_level
$(BUILD)/$(1)/synth/inputs.sha256: synth-inputs $(SYNTH_SRAM)/fakeregfile_64x64.lef
	@mkdir -p $$(@D)
	@{ gatesyn --version && sha256sum tools/synth.tcl tools/synth.mk constraints/$(1).sdc \
	    $(SYNTH_SRAM)/fakeregfile_64x64.lef $(SYNTH_SRAM)/fakeregfile_64x64.lib \
	    $$(call synth_files,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha256
	rm -f $$@
	gatesyn tools/synth.tcl $(1) $$(@D) $(SYNTH_SRAM) constraints/$(1).sdc \
	    $$(call synth_files,$(1)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $$(@D)/synth.log
	tclsh sram/build_sram_set.tcl -check $(SYNTH_ALLOW_$(1)) $$@ || { rm -f $$@; exit 1; }
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
