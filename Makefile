# ============================================================================
# Makefile  Builds, checks and signs off both levels
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
LEVELS  := jdu_slice jdu_top
THREADS ?= 4

.PHONY: all sram synth place early bench mutants model ci signoff clean

all: place

# ----------------------------------------------------------------------------
# SRAM set
# ----------------------------------------------------------------------------
sram: $(BUILD)/sram/fakeregfile_64x64.lef

$(BUILD)/sram/fakeregfile_64x64.lef: sram/build_sram_set.tcl sram/fakeregfile_64x64.v
	tclsh sram/build_sram_set.tcl $(BUILD)/sram

# ----------------------------------------------------------------------------
# Synthesis, layout and equivalence (tool rules)
# ----------------------------------------------------------------------------
-include tools/synth.mk
-include tools/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff_bench_$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants --out $(BUILD)/signoff_mutants_$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/*
