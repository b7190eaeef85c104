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

# Cells of the three thresholds at one corner
corner_libs = $(foreach vt,LVT RVT SLVT,$(wildcard \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_21*.lib.gz \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_22*.lib*))

SLOW_LIBS    := $(call corner_libs,SS)
FAST_LIBS    := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

# Views that a level's timing reads at each corner: the cells, and at
# the top the SRAMs (typical views, which serve every corner) and the
# routed tile's view of that corner
export TILE_VIEWS ?= $(BUILD)/ssm_tile/final
ssm_tile_slow_LIBS      = $(SLOW_LIBS)
ssm_tile_fast_LIBS      = $(FAST_LIBS)
ssm_engine_slow_LIBS    = $(SLOW_LIBS) $(ssm_engine_MACRO_LIBS) $(TILE_VIEWS)/ssm_tile_slow.lib
ssm_engine_fast_LIBS    = $(FAST_LIBS) $(ssm_engine_MACRO_LIBS) $(TILE_VIEWS)/ssm_tile_fast.lib
ssm_tile_typical_LIBS   = $(TYPICAL_LIBS)
ssm_engine_typical_LIBS = $(TYPICAL_LIBS) $(ssm_engine_MACRO_LIBS) $(TILE_VIEWS)/ssm_tile_typical.lib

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
	grep -h "$(SYNTH_SUMMARY)" $(BUILD)/$(1)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# Each unit of the top synthesized alone as top, with the top's settings
# and a clock of its own, for its cell count (results in units/)
TOP_UNITS := ssm_cmd_decoder ssm_axi_manager ssm_loader ssm_beat_fifo ssm_output_writer \
             ssm_completion ssm_sequencer ssm_feeder ssm_state_store ssm_scan_unit \
             ssm_result_collector

.PHONY: synth-units $(addprefix synth-unit-,$(TOP_UNITS))
synth-units: $(addprefix synth-unit-,$(TOP_UNITS))
	grep -H "^cells\|^registers" $(foreach unit,$(TOP_UNITS),$(BUILD)/units/$(unit)/results.txt)

$(addprefix synth-unit-,$(TOP_UNITS)): synth-unit-%:
	rm -rf $(BUILD)/units/$*
	mkdir -p $(BUILD)/units/$*
	SYNTH_TOP=$* \
	SYNTH_SOURCES="$(call design_files,ssm_engine)" \
	SYNTH_SDC=constraints/ssm_unit.sdc \
	SYNTH_MACRO_LIBS="$(ssm_engine_MACRO_LIBS)" \
	SYNTH_BLACKBOXES= \
	SYNTH_OUT_DIR=$(BUILD)/units/$* \
	SYNTH_THREADS=$(THREADS) \
	MODE=func \
	$(SYNTH_CMD) > $(BUILD)/units/$*.log 2>&1 || { tail -20 $(BUILD)/units/$*.log; exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Layout scripts of a level, less those of the other levels
level_scripts = $(filter-out $(foreach other,$(filter-out $(1),$(LEVELS)),flow/scripts/$(other)_%) $(PORT_RESET_SCRIPTS), \
                  $(wildcard flow/scripts/*.tcl))

# Scripts that report or draw, and those of the steps after placement
REPORT_SCRIPTS := flow/scripts/report_timing.tcl flow/scripts/write_views.tcl flow/scripts/save_picture.tcl
LATE_SCRIPTS   := $(REPORT_SCRIPTS) flow/scripts/post_cts.tcl flow/scripts/ssm_engine_post_cts.tcl
ECO_SCRIPTS    := flow/scripts/ssm_engine_eco.tcl tools/ssm_engine_eco.tcl flow/scripts/ssm_engine_notch_free.tcl

# Scripts of release 1.1's port reset ECO, which the build no longer reads
PORT_RESET_SCRIPTS := flow/scripts/ssm_engine_port_reset_eco.tcl tools/ssm_engine_port_reset_eco.tcl

# The stock flow, run on the synthesized netlist. Its synthesis step is
# skipped by handing it the netlist and SDC as its own results. Its steps
# run one at a time (-j 1) even under make -j, as they share files that
# its rules do not list.
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_make    = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
               WORK_HOME=$(BUILD)/$(1)/orfs LEVEL_BUILD=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
               -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

define layout_rules
$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v flow/$(1)/config.mk $$(filter-out $(LATE_SCRIPTS) $(ECO_SCRIPTS),$$(call level_scripts,$(1))) \
	  constraints/$(1).sdc tools/tools.mk $(filter-out $(ECO_SCRIPTS) $(PORT_RESET_SCRIPTS),$(wildcard tools/$(1)_*.tcl)),)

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
	MODE=func SLOW_LIBS="$($(1)_slow_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SDC=constraints/$(1).sdc \
	LAYOUT_DB=$(call orfs_results,$(1))/3_place.odb \
	  $$(PNR_CMD) -threads $(THREADS) flow/scripts/report_timing.tcl > $(BUILD)/$(1)/place_timing.rpt 2>&1
	grep -h "^tns\|^wns\|^worst\|Accumulate\|^Exponential" $(BUILD)/$(1)/place_timing.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# ----------------------------------------------------------------------
# Clock tree, routing and final
# ----------------------------------------------------------------------

# Each stage goes on from the stock flow's database of the stage before,
# through the flow's do- steps, which look at no dates. The stamps decide
# what is redone, and each stage leaves its DEF and netlist in its own
# folder.
#   $(1) level, $(2) stage, $(3) stage before, $(4) steps, $(5) database
define stage_rules
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(3)/$(1).def FORCE
	$$(call stamp,$(BUILD)/$(1)/$(3)/$(1).def flow/$(1)/config.mk $$(filter-out $(REPORT_SCRIPTS) $(ECO_SCRIPTS),$$(call level_scripts,$(1))) \
	  constraints/$(1).sdc tools/tools.mk $(filter-out $(ECO_SCRIPTS) $(PORT_RESET_SCRIPTS),$(wildcard tools/$(1)_*.tcl)),)

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2).sha $(BUILD)/$(1)/$(3)/$(1).def
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(call orfs_make,$(1)) $(4) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	cp $(call orfs_results,$(1))/$(5) $$(@D)/$(5)
	LAYOUT_DB=$(call orfs_results,$(1))/$(5) LAYOUT_OUT=$$(@D)/$(1) \
	  $$(PNR_CMD) flow/scripts/export_layout.tcl > $$(@D)/export.log 2>&1

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).def
endef

# The top's routed database gets a timing ECO before fill; the tile
# closed without one.
fill_after_ssm_tile   := route
fill_after_ssm_engine := eco

$(foreach level,$(LEVELS), \
  $(eval $(call stage_rules,$(level),cts,place,do-cts,4_cts.odb)) \
  $(eval $(call stage_rules,$(level),grt,cts,do-grt,5_1_grt.odb)) \
  $(eval $(call stage_rules,$(level),route,grt,do-5_2_route,5_2_route.odb)) \
  $(eval $(call stage_rules,$(level),fill,$(fill_after_$(level)),do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)))

# Timing ECO: repair rounds on extracted wires in mode func, with both
# corners, each routed again, and then the notch's keep-outs taken off.
# It starts from the copy of the routed database that the route stage
# keeps in its folder, and replaces the flow's, so the next stages go on
# from the repaired one.
$(BUILD)/ssm_engine/eco.sha: $(BUILD)/ssm_engine/route/ssm_engine.def FORCE
	$(call stamp,$(BUILD)/ssm_engine/route/ssm_engine.def flow/ssm_engine/config.mk $(ECO_SCRIPTS) \
	  flow/scripts/ssm_engine_layer_rc.tcl constraints/ssm_engine.sdc tools/tools.mk,)

$(BUILD)/ssm_engine/eco/ssm_engine.def: $(BUILD)/ssm_engine/eco.sha $(BUILD)/ssm_engine/route/ssm_engine.def
	rm -rf $(@D)
	mkdir -p $(@D)
	MODE=func SLOW_LIBS="$(ssm_engine_slow_LIBS)" FAST_LIBS="$(ssm_engine_fast_LIBS)" \
	LAYOUT_DB=$(BUILD)/ssm_engine/route/5_2_route.odb LAYOUT_OUT=$(call orfs_results,ssm_engine)/5_2_route.odb \
	LEVEL_SDC=constraints/ssm_engine.sdc LAYER_RC=flow/scripts/ssm_engine_layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_SETTINGS=tools/ssm_engine_eco.tcl NOTCH_FREE=flow/scripts/ssm_engine_notch_free.tcl HOLD_SLACK_MARGIN=10 \
	  $(PNR_CMD) -threads $(THREADS) flow/scripts/ssm_engine_eco.tcl > $(BUILD)/ssm_engine/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/ssm_engine/eco.log; exit 1; }
	grep -h "$(ECO_SUMMARY)" $(BUILD)/ssm_engine/eco.log
	LAYOUT_DB=$(call orfs_results,ssm_engine)/5_2_route.odb LAYOUT_OUT=$(@D)/ssm_engine \
	  $(PNR_CMD) flow/scripts/export_layout.tcl > $(@D)/export.log 2>&1

.PHONY: eco-ssm_engine
eco-ssm_engine: $(BUILD)/ssm_engine/eco/ssm_engine.def

# The final report writes the DEF and netlist before extraction, whose
# SPEF is kept for the timing reports and views. The GDS is streamed
# with the platform's layer map, beside the DEF that it is made from,
# and its time stamps are cleared, so that a rebuild of one DEF gives
# the same file.
define final_rules
$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/fill/$(1).def FORCE
	$$(call stamp,$(BUILD)/$(1)/fill/$(1).def flow/$(1)/config.mk $$(filter-out $(REPORT_SCRIPTS),$$(call level_scripts,$(1))) \
	  constraints/$(1).sdc tools/tools.mk scripts/gds_stamps.py,)

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final.sha $(BUILD)/$(1)/fill/$(1).def
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(call orfs_make,$(1)) do-finish do-gds > $(BUILD)/$(1)/final.log 2>&1 || { tail -30 $(BUILD)/$(1)/final.log; exit 1; }
	cp $(call orfs_results,$(1))/6_final.gds $$(@D)/$(1).gds
	$(PYTHON) scripts/gds_stamps.py $$(@D)/$(1).gds
	cp $(call orfs_results,$(1))/6_final.v $$(@D)/$(1).v
	cp $(call orfs_results,$(1))/6_final.spef $$(@D)/$(1).spef
	cp $(call orfs_results,$(1))/6_final.def $$@

.PHONY: final-$(1)
final-$(1): $(BUILD)/$(1)/final/$(1).def
endef

$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# Timing of a stage in both sign-off modes at the slow and fast corners
slow_LIBS    = $(SLOW_LIBS)
fast_LIBS    = $(FAST_LIBS)
typical_LIBS = $(TYPICAL_LIBS)

cts_TIMING   = CLOCK_TREE_BUILT=1 PARASITICS=placement LAYOUT_DB=$(call orfs_results,$(1))/4_cts.odb
grt_TIMING   = CLOCK_TREE_BUILT=1 PARASITICS=global_routing LAYOUT_DB=$(call orfs_results,$(1))/5_1_grt.odb
route_TIMING = CLOCK_TREE_BUILT=1 PARASITICS=extract LAYOUT_DB=$(call orfs_results,$(1))/5_2_route.odb
final_TIMING = CLOCK_TREE_BUILT=1 LAYOUT_SPEF=$(BUILD)/$(1)/final/$(1).spef LAYOUT_DB=$(call orfs_results,$(1))/6_final.odb

define stage_timing_rules
.PHONY: timing-$(2)-$(1)
timing-$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).def
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  MODE=$(mode) CORNER_LIBS="$($(1)_$(corner)_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL_SDC=constraints/$(1).sdc LAYER_RC=flow/scripts/$(1)_layer_rc.tcl $(call $(2)_TIMING,$(1)) \
	    $$(PNR_CMD) -threads $(THREADS) flow/scripts/report_timing.tcl \
	    > $(BUILD)/$(1)/$(2)/timing_$(mode)_$(corner).rpt 2>&1;))
	cd $(BUILD)/$(1)/$(2) && grep -H "^tns\|^wns\|^worst\|^Exponential\|^Ports" timing_*.rpt
endef

$(foreach level,$(LEVELS),$(foreach stage,cts grt route final,$(eval $(call stage_timing_rules,$(level),$(stage)))))

# Clock arrivals at the top's registers, SRAMs and tiles after the tree
.PHONY: clock-arrivals-ssm_engine
clock-arrivals-ssm_engine: $(BUILD)/ssm_engine/cts/ssm_engine.def
	LIBS="$(ssm_engine_slow_LIBS)" LEVEL_SDC=constraints/ssm_engine.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYER_RC=flow/scripts/ssm_engine_layer_rc.tcl LAYOUT_DB=$(call orfs_results,ssm_engine)/4_cts.odb \
	  $(PNR_CMD) scripts/clock_arrivals.tcl > $(BUILD)/ssm_engine/cts/clock_arrivals.rpt 2>&1
	grep -h "^top flops\|/clk " $(BUILD)/ssm_engine/cts/clock_arrivals.rpt

# ----------------------------------------------------------------------
# Views and picture
# ----------------------------------------------------------------------

# Views are timed without the input drivers, as the top's own drivers
# stand in for them. Each corner is written in a session of its own. The
# writer obstructs the whole die on every layer in use, so the engine's
# LEF is then cut back to the L, leaving the notch free.
VIEW_CORNERS := slow fast typical

ssm_engine_VIEW_NOTCH = $(PYTHON) scripts/notch_abstract.py --notch 278.64 \
                          --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                          $(BUILD)/ssm_engine/final/ssm_engine.lef $(BUILD)/ssm_engine/final/ssm_engine.lef

define view_rules
$(BUILD)/$(1)/views.sha: $(BUILD)/$(1)/final/$(1).def FORCE
	$$(call stamp,$(BUILD)/$(1)/final/$(1).def flow/scripts/write_views.tcl flow/scripts/$(1)_layer_rc.tcl \
	  constraints/$(1).sdc tools/tools.mk scripts/notch_abstract.py,$(VIEW_CORNERS))

$(BUILD)/$(1)/final/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).lib) &: \
    $(BUILD)/$(1)/views.sha $(BUILD)/$(1)/final/$(1).def
	grep -v '^[[:space:]]*set_driving_cell' constraints/$(1).sdc > $(BUILD)/$(1)/final/views.sdc
	if grep -q set_driving_cell $(BUILD)/$(1)/final/views.sdc; then echo "views.sdc still sets a driving cell"; exit 1; fi
	$(foreach corner,$(VIEW_CORNERS), \
	  MODE=merged VIEW_LIBS="$($(1)_$(corner)_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_DB=$(call orfs_results,$(1))/6_final.odb LAYOUT_SPEF=$(BUILD)/$(1)/final/$(1).spef \
	  VIEW_SDC=$(BUILD)/$(1)/final/views.sdc LAYER_RC=flow/scripts/$(1)_layer_rc.tcl \
	  VIEW_NAME=$(1)_$(corner) VIEW_CELL=$(1) VIEW_LIB=$(BUILD)/$(1)/final/$(1)_$(corner).lib \
	  $(if $(filter slow,$(corner)),VIEW_LEF=$(BUILD)/$(1)/final/$(1).lef) \
	    $$(PNR_CMD) flow/scripts/write_views.tcl > $(BUILD)/$(1)/final/views_$(corner).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/final/views_$(corner).log; exit 1; };)
	$($(1)_VIEW_NOTCH)

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/final/$(1).lef

endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# OpenROAD draws the routed DEF; the router's own database stays unread
ssm_tile_PICTURE_LEFS   :=
ssm_engine_PICTURE_LEFS  = $(foreach sram,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(sram).lef) \
                           $(TILE_VIEWS)/ssm_tile.lef

# The units picture draws the placement alone, coloured by unit, with
# the regions and the bus bands framed.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

define picture_rules
$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).def flow/scripts/save_picture.tcl scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $$($(1)_PICTURE_LEFS)" \
	LAYOUT_DEF=$(BUILD)/$(1)/final/$(1).def PICTURE=$(BUILD)/$(1)/final/$(1) \
	  openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/$(1)/final/$(1)_units.png 1000 $(BUILD)/$(1)/final/$(1).def \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $$($(1)_PICTURE_LEFS) > $(BUILD)/$(1)/final/units.log 2>&1

.PHONY: picture-$(1)
picture-$(1): $(BUILD)/$(1)/final/$(1).png
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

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
	EQUIV_BLACKBOXES="$$($(1)_BLACKBOXES)" \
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

# The synthesized netlist against the RTL, before the chains are stitched,
# to check an RTL change without a layout. At the top the tile is a black
# box of its slow view, as in synthesis; there the check gave no answer
# in 600 s, and equiv-units takes the top's logic unit by unit.
.PHONY: equiv-synth-$(1)
equiv-synth-$(1): $(BUILD)/$(1)/synth/$(1).v
	EQUIV_TOP=$(1) \
	EQUIV_SOURCES="$$(filter-out $$(addprefix rtl/,$$(addsuffix .sv,$$($(1)_BLACKBOXES))),$$(call design_files,$(1)))" \
	EQUIV_MACRO_LIBS="$$($(1)_MACRO_LIBS) $$(foreach box,$$($(1)_BLACKBOXES),$$(TILE_VIEWS)/$$(box)_slow.lib)" \
	EQUIV_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
	EQUIV_DIR=$(BUILD)/$(1)/equiv_synth \
	EQUIV_HOLD=scan_en \
	EQUIV_OUTPUTS_OFF=scan_out \
	EQUIV_THREADS=$(THREADS) \
	$$(EQUIV_CMD)
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# Each unit of the top synthesized alone against its RTL, with the clock
# gates' test enable held low. The check finds no answer on the top as a
# whole, so it takes the top's own logic unit by unit.
# The state store has no test input. The AXI manager reads its stream
# space with the 3-bit id of a read beat, past the end of its five streams
# for ids that the engine never issues, which the reference leaves unknown.
unit_hold_ssm_state_store     := none
unit_golden_x_ssm_axi_manager := dont_care

.PHONY: equiv-units $(addprefix equiv-unit-,$(TOP_UNITS))
equiv-units: $(addprefix equiv-unit-,$(TOP_UNITS))

$(addprefix equiv-unit-,$(TOP_UNITS)): equiv-unit-%: synth-unit-%
	EQUIV_TOP=$* \
	EQUIV_SOURCES="$(call design_files,ssm_engine)" \
	EQUIV_MACRO_LIBS="$(ssm_engine_MACRO_LIBS)" \
	EQUIV_NETLIST=$(BUILD)/units/$*/$*.v \
	EQUIV_STAGES=$(BUILD)/units/$*/stages \
	EQUIV_DIR=$(BUILD)/units/equiv/$* \
	EQUIV_HOLD=$(if $(unit_hold_$*),,test_mode) \
	EQUIV_GOLDEN_X=$(or $(unit_golden_x_$*),free) \
	EQUIV_OUTPUTS_OFF=scan_out \
	EQUIV_THREADS=$(THREADS) \
	$(EQUIV_CMD) > $(BUILD)/units/equiv_$*.log 2>&1 || { tail -5 $(BUILD)/units/equiv_$*.log; exit 1; }
	grep -h "Verdict" $(BUILD)/units/equiv_$*.log

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Floorplan, scan and threshold checks: the tile's placement in CI, and
# each level's final layout in the sign-off target
.PHONY: check-floorplan-ssm_tile
check-floorplan-ssm_tile: $(BUILD)/ssm_tile/place/ssm_tile.def
	$(PYTHON) scripts/check_floorplan.py --level ssm_tile \
	  --def $(BUILD)/ssm_tile/place/ssm_tile.def \
	  --config flow/ssm_tile/config.mk \
	  --synth-cells $(BUILD)/ssm_tile/synth/cells.txt \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef))

.PHONY: check-final-ssm_tile check-final-ssm_engine
check-final-ssm_tile:
	$(PYTHON) scripts/check_floorplan.py --level ssm_tile \
	  --def $(BUILD)/ssm_tile/final/ssm_tile.def \
	  --config flow/ssm_tile/config.mk \
	  --synth-cells $(BUILD)/ssm_tile/synth/cells.txt \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef))

check-final-ssm_engine:
	$(PYTHON) scripts/check_floorplan.py --level ssm_engine \
	  --def $(ENGINE_FINAL)/ssm_engine.def \
	  --config flow/ssm_engine/config.mk \
	  $(foreach lef,$(CELL_LEFS) $(ssm_engine_PICTURE_LEFS),--lef $(lef))

# The engine's final layout that the own checks read, and the folder of
# their results
ENGINE_FINAL ?= $(BUILD)/ssm_engine/final
CHECKS       ?= build/checks

# Flat timing of the routed engine, from each level's sign-off
# parasitics, with the loop report of all 128 lanes and the port paths
# without clock reconvergence credit
SIGNOFF_OUT_ssm_tile   = build/signoff_ssm_tile
SIGNOFF_OUT_ssm_engine = build/signoff_ssm_engine
# More options of the sign-off command, such as --record after a change
# that moves a level's main figures (never in CI)
SIGNOFF_ARGS ?=

# The register that the top's sign-off took as its port reference, read
# from the constraints that its SS timing ran with. The flat run shows
# the ports against it too, without judging them.
TOP_PORT_REFERENCE_SDC = $(SIGNOFF_OUT_ssm_engine)/timing/func/SS/effective.sdc

.PHONY: flat-timing
flat-timing:
	reference=$$(grep -m1 -o 'set_output_delay .*-reference_pin \[get_pins {[^}]*}\]' $(TOP_PORT_REFERENCE_SDC) \
	  | sed 's/.*-reference_pin \[get_pins {\([^}]*\)}\]/\1/'); \
	if [ -z "$$reference" ]; then echo "no port reference read from $(TOP_PORT_REFERENCE_SDC)"; exit 1; fi; \
	TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	TOP_SPEF_SS=$(SIGNOFF_OUT_ssm_engine)/parasitics/SS.spef TOP_SPEF_FF=$(SIGNOFF_OUT_ssm_engine)/parasitics/FF.spef \
	TILE_SPEF_SS=$(SIGNOFF_OUT_ssm_tile)/parasitics/SS.spef TILE_SPEF_FF=$(SIGNOFF_OUT_ssm_tile)/parasitics/FF.spef \
	TOP_PORT_REFERENCE="$$reference" FLAT_WORK=$(FLAT_CHECKS) PNR_EXE=$(PNR_EXE) HANDSHAKE_JUDGE=1 tools/flat_timing.sh

# Timing views against the flat engine of flat-timing: the engine's view
# alone at its ports, and the tiles' views inside the engine at the
# tiles' pins, each at SS and FF. The flat run's copy of the top's SPEF
# serves both corners, as the sign-off extracts one set for all three.
# The margins bound the difference of every port group's worst slack
# (Integration of the Engine, section 7).
VIEWS_CHECK   ?= $(CHECKS)/views
FLAT_CHECKS    = $(CHECKS)/flat
ENGINE_VIEW_MARGIN ?= 40
TILE_VIEW_MARGIN   ?= 120
VIEW_THREADS  ?= 2
ENGINE_VIEW_SS ?= $(ENGINE_FINAL)/ssm_engine_slow.lib
ENGINE_VIEW_FF ?= $(ENGINE_FINAL)/ssm_engine_fast.lib
TILE_VIEW_SS   ?= $(TILE_VIEWS)/ssm_tile_slow.lib
TILE_VIEW_FF   ?= $(TILE_VIEWS)/ssm_tile_fast.lib

view_session = env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(1) VIEW_SESSION=$(2) TOP_SDC=constraints/ssm_engine.sdc \
               VIEW_TABLE=$(VIEWS_CHECK)/$(2)_$(1).txt $(3) \
               $(PNR_CMD) -threads $(VIEW_THREADS) scripts/view_timing.tcl > $(VIEWS_CHECK)/$(2)_$(1).log 2>&1 \
               || { tail -20 $(VIEWS_CHECK)/$(2)_$(1).log; exit 1; }

.PHONY: check-views
check-views:
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	$(foreach corner,SS FF, \
	  $(call view_session,$(corner),flat,TOP_NETLIST=$(FLAT_CHECKS)/ssm_engine_flat.v TOP_SPEF=$(FLAT_CHECKS)/ssm_engine_flat.spef \
	    TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(SIGNOFF_OUT_ssm_tile)/parasitics/$(corner).spef); \
	  $(call view_session,$(corner),tiles,TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(SIGNOFF_OUT_ssm_engine)/parasitics/$(corner).spef \
	    TILE_VIEW=$(TILE_VIEW_$(corner)) TILE_LEF=$(TILE_VIEWS)/ssm_tile.lef); \
	  $(call view_session,$(corner),engine,TOP_NETLIST=$(TOP_NETLIST) \
	    ENGINE_VIEW=$(ENGINE_VIEW_$(corner)) ENGINE_LEF=$(ENGINE_FINAL)/ssm_engine.lef);)
	$(PYTHON) scripts/compare_views.py --work $(VIEWS_CHECK) \
	  --engine-margin $(ENGINE_VIEW_MARGIN) --tile-margin $(TILE_VIEW_MARGIN)

# The project's own checks of the final layouts; make -k runs them all
.PHONY: own-checks
own-checks: check-final-ssm_tile check-final-ssm_engine \
            scan-flush-ssm_tile scan-flush-ssm_engine \
            fourstate-ssm_tile fourstate-ssm_engine flat-timing

# Scan flush and four-state run on the final netlists. The top's chains
# are traced through the tile's netlist, once for each instance.
TOP_NETLIST  ?= $(ENGINE_FINAL)/ssm_engine.v
TILE_NETLIST ?= $(TILE_VIEWS)/ssm_tile.v
SRAM_MODELS  := $(wildcard sim/models/fakeram*.sv)

.PHONY: scan-flush-ssm_tile scan-flush-ssm_engine
scan-flush-ssm_tile:
	$(PYTHON) scripts/scan_flush.py --netlist $(TILE_NETLIST) --top ssm_tile \
	  --chains $(BUILD)/ssm_tile/place.log --work $(CHECKS)/scan/ssm_tile

scan-flush-ssm_engine:
	$(PYTHON) scripts/scan_flush.py --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	  $(addprefix --model ,$(SRAM_MODELS)) --top ssm_engine \
	  --chains $(BUILD)/ssm_engine/place.log --work $(CHECKS)/scan/ssm_engine

.PHONY: fourstate-ssm_tile fourstate-ssm_engine
fourstate-ssm_tile:
	SIM_EXE=$(SIM_EXE) tools/fourstate_netlist.sh $(CHECKS)/fourstate_netlist/ssm_tile fourstate_netlist_tb \
	  $(TILE_NETLIST) tests/fourstate_netlist_tb.sv

FOURSTATE_TB ?= tests/fourstate_tb.sv

fourstate-ssm_engine:
	SIM_EXE=$(SIM_EXE) tools/fourstate_netlist.sh $(CHECKS)/fourstate_netlist/ssm_engine fourstate_tb \
	  $(TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) $(FOURSTATE_TB)

# Port logs of every run of the engine bench, on the RTL or on the final
# netlists (or others named as TOP_NETLIST and TILE_NETLIST). The logs of
# two designs are compared with diff, which holds a change that must keep
# the engine's behaviour to it cycle for cycle.
PORT_TRACE_OUT ?= build/checks/port_trace

.PHONY: port-traces port-traces-netlist
port-traces:
	SIM_EXE=$(SIM_EXE) tools/port_trace.sh $(PORT_TRACE_OUT)/rtl $(call design_files,ssm_engine)

port-traces-netlist: fourstate-ssm_engine
	SIM_EXE=$(SIM_EXE) tools/port_trace.sh $(PORT_TRACE_OUT)/netlist -netlist $(TOP_NETLIST) $(TILE_NETLIST)

.PHONY: model-tests
model-tests:
	$(PYTHON) -m pytest -q model/tests

# Unit benches of tests/unit, each against the model's vectors, in four
# states
UNIT_STATE_VECTORS := build/checks/unit/state_side/vectors

.PHONY: unit-tests
unit-tests:
	SIM_EXE=$(SIM_EXE) tools/unit_bench.sh arith +cases=$(CURDIR)/tests/cases/arith
	SIM_EXE=$(SIM_EXE) tools/unit_bench.sh tile +cases=$(CURDIR)/tests/cases/tile
	SIM_EXE=$(SIM_EXE) tools/unit_bench.sh lane_side
	SIM_EXE=$(SIM_EXE) tools/unit_bench.sh memory_side
	$(PYTHON) tests/unit/state_side_vectors.py $(UNIT_STATE_VECTORS) > /dev/null
	SIM_EXE=$(SIM_EXE) tools/unit_bench.sh state_side +vectors=$(CURDIR)/$(UNIT_STATE_VECTORS)

# Bench cases from the model, where the checkout has none
tests/cases/workload/memory.hex:
	$(PYTHON) tests/gen_cases.py

define signoff_rules
.PHONY: signoff-design-$(1)
signoff-design-$(1): tests/cases/workload/memory.hex
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/signoff_$(1)_design

.PHONY: signoff-$(1)
signoff-$(1):
	signoff run signoff/$(1).toml --out $(SIGNOFF_OUT_$(1)) $(SIGNOFF_ARGS)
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

# Further DRC draws of a level's final GDS. The sign-off command checks a
# large die on a drawn share of its windows, and --seed draws others:
# each seed runs in a folder of its own, and the windows that the whole
# run's draw and these cover together are counted (needs the whole run's
# folder, and a Python with the klayout module).
DRC_SEEDS    ?= 2 3 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_DIE_ssm_tile    = 111.51
DRC_GRID_ssm_tile   = 12
DRC_DIE_ssm_engine  = 557.28
DRC_GRID_ssm_engine = 56

.PHONY: drc-draws-ssm_tile drc-draws-ssm_engine
drc-draws-ssm_tile drc-draws-ssm_engine: drc-draws-%:
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$*.toml --only drc --seed $$seed --out build/drc_$*_seed$$seed || exit 1; \
	done
	$(KLAYOUT_PYTHON) scripts/drc_window_cover.py --die $(DRC_DIE_$*) --grid $(DRC_GRID_$*) \
	  $(SIGNOFF_OUT_$*) $(foreach seed,$(DRC_SEEDS),build/drc_$*_seed$(seed))

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# The package for the chip: the tile's and the engine's GDS,
# netlists, LEF, Liberty at every corner, SPEF and the SDC of every mode
# as their sign-off read them, and the flat run's loop report, with a
# manifest of sums. It is made from the signed-off build of HANDOFF_RUN
# and nothing else: the final DEFs are taken as made (make -o), so no
# layout stage runs, the views are written from the final databases if
# they are not yet, every DEF, GDS and netlist that a sign-off read must
# equal the one on disk, and every file of the run's record of sums must
# equal the build's.
HANDOFF      = build/handoff
HANDOFF_RUN ?= release-1.2-final

.PHONY: handoff
handoff:
	$(MAKE) -o $(BUILD)/ssm_tile/final/ssm_tile.def -o $(BUILD)/ssm_engine/final/ssm_engine.def \
	  views-ssm_tile views-ssm_engine
	$(PYTHON) scripts/handoff.py --out $(HANDOFF) --run $(HANDOFF_RUN) --flow $(BUILD) \
	  --engine-final $(BUILD)/ssm_engine/final \
	  --signoff ssm_tile $(SIGNOFF_OUT_ssm_tile) --signoff ssm_engine $(SIGNOFF_OUT_ssm_engine) \
	  --flat-log $(CHECKS)/flat/flat_SS.log --notch 278.64

# The record of a run's final files, which make handoff checks the build
# against: written once, after make signoff, and committed with the run.
RUN_SUM_FILES = $(foreach level,$(LEVELS),$(addprefix build/flow/$(level)/,synth/$(level).v final/$(level).v \
                final/$(level).def final/$(level).gds final/$(level).lef \
                $(foreach corner,$(VIEW_CORNERS),final/$(level)_$(corner).lib)))
.PHONY: run-sums check-sums
run-sums:
	test ! -e runs/$(HANDOFF_RUN).sha256 || { echo "runs/$(HANDOFF_RUN).sha256 exists"; exit 1; }
	$(PYTHON) scripts/gds_stamps.py --check $(filter %.gds,$(RUN_SUM_FILES))
	{ echo "# SHA-256 sums of the final files of run $(HANDOFF_RUN) (commit $$(git rev-parse --short HEAD)),"; \
	  echo "# written by sha256sum from the build folder of that make signoff call."; \
	  sha256sum $(RUN_SUM_FILES); } > runs/$(HANDOFF_RUN).sha256

# A rebuild against a run's record: every file it lists, GDS included
check-sums:
	test -s runs/$(HANDOFF_RUN).sha256
	grep -v '^#' runs/$(HANDOFF_RUN).sha256 | sha256sum --check --strict

# The release bars of both levels, after make signoff and make handoff:
# nothing may be open. Each level runs alone, into a folder of its own,
# so that the sign-off's reports stay as they were.
RELEASE_OUT = build/release
.PHONY: release
release:
	status=0; $(foreach level,$(LEVELS),signoff run signoff/$(level).toml --release --out $(RELEASE_OUT)/$(level) || status=1;) exit $$status

# Committed copies of the views, which the sign-off compares with the
# views just built. The final DEFs are taken as made (make -o), so no
# layout stage runs.
.PHONY: commit-views
commit-views:
	$(MAKE) -o $(BUILD)/ssm_tile/final/ssm_tile.def -o $(BUILD)/ssm_engine/final/ssm_engine.def \
	  views-ssm_tile views-ssm_engine
	$(foreach level,$(LEVELS),$(foreach file,$(level).lef $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib), \
	  cp $(BUILD)/$(level)/final/$(file) views/$(file);))

# ----------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------

.PHONY: test
test: model-tests unit-tests \
      signoff-design-ssm_tile signoff-design-ssm_engine \
      place-ssm_tile equiv-ssm_tile check-floorplan-ssm_tile \
      signoff-early-ssm_tile signoff-early-ssm_engine

# The tile first: the top reads its views. Each level's sign-off runs
# alone, as one can take most of the machine's memory, and the own checks
# follow on the final layouts.
.PHONY: signoff
signoff:
	$(MAKE) views-ssm_tile picture-ssm_tile
	$(MAKE) signoff-ssm_tile
	$(MAKE) final-ssm_engine views-ssm_engine picture-ssm_engine
	status=0; $(MAKE) signoff-ssm_engine || status=1; $(MAKE) -k own-checks || status=1; exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD)
