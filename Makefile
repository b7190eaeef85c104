# ======================================================================
# Makefile
# Synthesis, layout, checks and sign-off of both levels
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PROJECT_DIR  := $(CURDIR)
BUILD        := $(PROJECT_DIR)/build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
PYTHON       ?= python3

include tools/tools.mk

LEVELS := ssm_tile ssm_engine

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow scripts)
endif

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

ssm_tile_MACRO_LIBS   :=
ssm_tile_BLACKBOXES   :=

ssm_engine_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
ssm_engine_BLACKBOXES := ssm_tile

# Slow-corner cells of the three thresholds
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_21*.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_22*.lib*))

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# RTL of a level, in the order of its design file
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings, and is
# rewritten only when that hash changes, so a stage is redone on new
# content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) | sed 's| .*/build/| build/|'; echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

define synthesis_rules
$(BUILD)/$(1)/synth.sha: FORCE
	$$(call stamp,$$(call design_files,$(1)) designs/$(1).json constraints/$(1).sdc \
	  tools/synth.tcl tools/tools.mk $$($(1)_MACRO_LIBS),$$($(1)_BLACKBOXES))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$$(call design_files,$(1))" \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_OUT_DIR=$$(@D) \
	SYNTH_THREADS=$(THREADS) \
	MODE=func \
	$$(SYNTH_CMD) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|Threshold mix" $(BUILD)/$(1)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The stock flow, run on the synthesized netlist. Its synthesis step is
# skipped by handing it the netlist and SDC as its own results.
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_make    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
               WORK_HOME=$(BUILD)/$(1)/orfs LEVEL_BUILD=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
               -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

define layout_rules
$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v flow/$(1)/config.mk $$(filter-out flow/scripts/report_timing.tcl flow/scripts/post_cts.tcl,$$(wildcard flow/scripts/*.tcl)) \
	  constraints/$(1).sdc tools/tools.mk,)

$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place.sha $(BUILD)/$(1)/synth/$(1).v
	rm -rf $(BUILD)/$(1)/orfs $$(@D)
	mkdir -p $(call orfs_results,$(1)) $$(@D)
	cp $(BUILD)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call orfs_results,$(1))/1_2_yosys.sdc
	$(call orfs_make,$(1)) place > $(BUILD)/$(1)/place.log 2>&1 || { tail -30 $(BUILD)/$(1)/place.log; exit 1; }
	LAYOUT_DB=$(call orfs_results,$(1))/3_place.odb LAYOUT_OUT=$$(@D)/$(1) \
	  $$(PNR_CMD) flow/scripts/export_layout.tcl > $$(@D)/export.log 2>&1

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/place/$(1).def

.PHONY: timing-place-$(1)
timing-place-$(1): $(BUILD)/$(1)/place/$(1).def
	MODE=func SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SDC=constraints/$(1).sdc \
	LAYOUT_DB=$(call orfs_results,$(1))/3_place.odb \
	  $$(PNR_CMD) -threads $(THREADS) flow/scripts/report_timing.tcl > $(BUILD)/$(1)/place_timing.rpt 2>&1
	grep -h "^tns\|^wns\|^worst\|Accumulate" $(BUILD)/$(1)/place_timing.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The placed netlist against the RTL, in functional mode: the shift
# enable is held low and the scan outputs are left out.
define equivalence_rules
$(BUILD)/$(1)/equiv.sha: $(BUILD)/$(1)/place/$(1).def FORCE
	$$(call stamp,$$(call design_files,$(1)) $(BUILD)/$(1)/place/$(1).v tools/equiv.sh tools/tools.mk,)

$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/equiv.sha $(BUILD)/$(1)/place/$(1).def
	EQUIV_TOP=$(1) \
	EQUIV_SOURCES="$$(call design_files,$(1))" \
	EQUIV_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	EQUIV_NETLIST=$(BUILD)/$(1)/place/$(1).v \
	EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
	EQUIV_DIR=$(BUILD)/$(1)/equiv \
	EQUIV_HOLD=scan_en \
	EQUIV_OUTPUTS_OFF=scan_out \
	EQUIV_THREADS=$(THREADS) \
	$$(EQUIV_CMD)
	touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv/passed
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: check-floorplan-ssm_tile
check-floorplan-ssm_tile: $(BUILD)/ssm_tile/place/ssm_tile.def
	$(PYTHON) scripts/check_floorplan.py --level ssm_tile \
	  --def $(BUILD)/ssm_tile/place/ssm_tile.def \
	  --config flow/ssm_tile/config.mk \
	  --synth-cells $(BUILD)/ssm_tile/synth/cells.txt \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef))

.PHONY: model-tests
model-tests:
	$(PYTHON) -m pytest -q model/tests

# Bench cases from the model, where the checkout has none
tests/cases/workload/memory.hex:
	$(PYTHON) tests/gen_cases.py

define signoff_rules
.PHONY: signoff-design-$(1)
signoff-design-$(1): tests/cases/workload/memory.hex
	signoff run signoff/$(1).toml --only lock,design,bench --out build/signoff_$(1)_design

.PHONY: signoff-$(1)
signoff-$(1):
	signoff run signoff/$(1).toml
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# Constraints and taps before routing: the tile from its placement, the
# top from its netlist
.PHONY: signoff-early-ssm_tile
signoff-early-ssm_tile: $(BUILD)/ssm_tile/place/ssm_tile.def
	signoff run signoff/ssm_tile.toml --early $(BUILD)/ssm_tile/place/ssm_tile.def

.PHONY: signoff-early-ssm_engine
signoff-early-ssm_engine: $(BUILD)/ssm_engine/synth/ssm_engine.v
	signoff run signoff/ssm_engine.toml --early $(BUILD)/ssm_engine/synth/ssm_engine.v

# ----------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------

.PHONY: test
test: model-tests \
      signoff-design-ssm_tile signoff-design-ssm_engine \
      place-ssm_tile equiv-ssm_tile check-floorplan-ssm_tile \
      signoff-early-ssm_tile signoff-early-ssm_engine

# The tile first: the top reads its views
.PHONY: signoff
signoff:
	$(MAKE) signoff-ssm_tile
	$(MAKE) signoff-ssm_engine

.PHONY: clean
clean:
	rm -rf $(BUILD)
