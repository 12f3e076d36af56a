# ============================================================================
# Makefile  Builds, checks and signs off both levels
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
LEVELS  := jdu_slice jdu_top
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

.PHONY: all sram synth place early images images-placed sources bench mutants model ci signoff clean

all: place

# Project checks beyond the sign-off command (make checks CHECKS_STAGE=final)
-include scripts/checks.mk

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
-include tools/equiv.mk
-include scripts/views.mk

synth: sram
$(BUILD)/jdu_slice/synth/inputs.sha256 $(BUILD)/jdu_top/synth/inputs.sha256: sram
jdu_slice-floorplan jdu_slice-place: $(BUILD)/jdu_slice/synth/synth.v
jdu_top-floorplan jdu_top-place: $(BUILD)/jdu_top/synth/synth.v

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

# Constraints and taps of each level before routing: the slice on its placed
# DEF, the top on its synthesized netlist
SLICE_DEF := $(BUILD)/jdu_slice/results/asap7/jdu_slice/base/3_place.def

early: jdu_slice-views $(BUILD)/jdu_top/synth/synth.v
	signoff run signoff/jdu_slice.toml --early $(SLICE_DEF) --out $(BUILD)/signoff_early_jdu_slice
	$(MAKE) views-slice-liberty
	signoff run signoff/jdu_top.toml --early $(BUILD)/jdu_top/synth/synth.v --out $(BUILD)/signoff_early_jdu_top

# Pictures of the levels for the README and the records (committed, made
# by these rules)
TOP_DIR   := $(BUILD)/jdu_top/results/asap7/jdu_top/base
SLICE_DIR := $(BUILD)/jdu_slice/results/asap7/jdu_slice/base
KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
             $(BUILD)/sram/fakeregfile_64x64.lef
image      = LEF_FILES="$(filter-out %_SRAM_1x_220121a.lef,$(IMAGE_LEF)) $(3)" DEF_FILE=$(1) \
             IMAGE_FILE=$(2) IMAGE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
             openroad -no_init -no_splash -exit scripts/layout_image.tcl

images-placed: jdu_top-place
	$(call image,$(TOP_DIR)/3_place.def,doc/images/jdu_top_placed.png,$(BUILD)/jdu_slice/views/jdu_slice.lef,900)

images: jdu_top-gds
	$(call image,$(SLICE_DIR)/6_final.def,doc/images/jdu_slice_routed.png,,500)
	$(call image,$(TOP_DIR)/6_final.def,doc/images/jdu_top_routed.png,$(BUILD)/jdu_slice/views/jdu_slice.lef,900)
	$(PYTHON_EXE) scripts/floorplan_picture.py $(TOP_DIR)/6_final.def doc/images/jdu_top_floorplan.png 900 \
	  $(filter %_R_1x_220121a.lef %_L_1x_220121a.lef %_SL_1x_220121a.lef,$(IMAGE_LEF)) \
	  $(BUILD)/sram/fakeregfile_64x64.lef $(BUILD)/jdu_slice/views/jdu_slice.lef

# Feed points under the top's bumps (committed, made by this rule)
sources: jdu_top-gds
	python3 scripts/bump_sources.py $(BUILD)/jdu_top/results/asap7/jdu_top/base/6_final.def \
	  signoff/jdu_top.sources.toml

# Whole sign-off of both levels and the project's own checks, from the SRAM
# set through both layouts and their views. The slice goes first, because
# the top's run reads its report. The written SDCs are then held to the
# slack that both runs reported.
signoff: views
	signoff run signoff/jdu_slice.toml --record -j $(THREADS)
	signoff run signoff/jdu_top.toml --record -j $(THREADS)
	$(MAKE) views-sdc-signoff
	$(MAKE) checks CHECKS_STAGE=final

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The top's function checks run beside the slice's checks and layout.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci:
	mkdir -p $(BUILD)
	signoff run signoff/jdu_top.toml --only $(FUNCTION_CHECKS) -j $(THREADS) \
	  --out $(BUILD)/signoff_function_jdu_top > $(BUILD)/ci_function_jdu_top.log 2>&1 & \
	top=$$!; \
	signoff run signoff/jdu_slice.toml --only $(FUNCTION_CHECKS) -j $(THREADS) \
	  --out $(BUILD)/signoff_function_jdu_slice && \
	$(MAKE) jdu_slice-place && \
	$(MAKE) equiv-jdu_slice && \
	$(MAKE) early; \
	status=$$?; \
	wait $$top; top_status=$$?; \
	cat $(BUILD)/ci_function_jdu_top.log; \
	test $$status -eq 0 && test $$top_status -eq 0

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/*
