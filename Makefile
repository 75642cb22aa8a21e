# =============================================================================
# Makefile  Synthesis and layout of the lookup block
# =============================================================================

# The speed grade, the core clock in MHz: 1000 for releases 1.0 and 1.1,
# 1200 for release 1.2. A grade other than 1000 builds in a folder of its
# own from release 1.1's RTL.
GRADE ?= 1000

# Release 1.3 is the 1.2 GHz grade with spare cells: SPARES=1 adds the
# spare stage between placement and the clock tree, in a folder of its own
SPARES ?= 0

# Release 2.0 is the compact derivative: OUTLINE=compact lays out release
# 1.3.1's function, with spare cells, in a smaller outline at the 1.2 GHz
# grade, in a folder of its own. The outline's settings stand in
# flow/LEVEL/outline_compact.tcl.
OUTLINE ?=
ifeq ($(OUTLINE),compact)
ifneq ($(GRADE)$(SPARES),12001)
$(error OUTLINE=compact builds the 1.2 GHz grade with spare cells: give GRADE=1200 SPARES=1)
endif
BUILD ?= build/compact_$(GRADE)
GRADE_SUFFIX := _compact
else ifneq ($(OUTLINE),)
$(error OUTLINE is compact or empty)
endif

# Release 3.0 is the 5-slot derivative: SLOTS=5 lays out release 2.0's
# function with five entry slots a bucket (40 macros), with spare cells, at
# the 1.2 GHz grade in an outline of its own and a folder of its own. The
# outline's settings stand in flow/LEVEL/outline_slots5.tcl, and its rules
# in scripts/slots5.mk.
SLOTS ?= 4
ifeq ($(SLOTS),5)
ifneq ($(GRADE)$(SPARES)$(OUTLINE),12001)
$(error SLOTS=5 builds the 1.2 GHz grade with spare cells in its own outline: give GRADE=1200 SPARES=1 and no OUTLINE)
endif
BUILD ?= build/slots5_$(GRADE)
GRADE_SUFFIX := _slots5
override OUTLINE := slots5
else ifneq ($(SLOTS),4)
$(error SLOTS is 4 or 5)
endif
export TCAM_OUTLINE := $(OUTLINE)
OUTLINE_SETTINGS = $(if $(OUTLINE),flow/$(1)/outline_$(OUTLINE).tcl)

ifeq ($(SPARES),1)
ifneq ($(GRADE),1200)
$(error SPARES=1 builds the 1.2 GHz grade only: give GRADE=1200)
endif
BUILD ?= build/spares_$(GRADE)
GRADE_SUFFIX ?= _spares
CTS_INPUT    := 2_spares
endif
ifneq ($(GRADE),1000)
BUILD ?= build/grade_$(GRADE)
GRADE_SUFFIX ?= _$(GRADE)
endif
BUILD ?= build
CTS_INPUT ?= 2_place
export TCAM_GRADE := $(GRADE)
export FLOW_CTS_INPUT := $(CTS_INPUT)

# Sign-off configuration of each level in the grade
CONFIG_tcam_tile := tcam_tile$(GRADE_SUFFIX)
CONFIG_tcam_top  := tcam_top$(GRADE_SUFFIX)

# Constraints that every mode of the grade reads, and a derivative's own
# port budgets
GRADE_SDC := $(strip constraints/grade.sdc constraints/grades/$(GRADE).sdc $(wildcard constraints/outlines/$(OUTLINE).sdc))

# Release 1.1: the error count, a change on the routed release 1.0 top
ECO_NAME    := error_count
ECO_LEVEL   := tcam_top_$(ECO_NAME)
ECO_DIR     := eco/$(ECO_NAME)
ECO_SOURCE  := $(BUILD)/eco/$(ECO_NAME)/src
ECO_RESULTS := $(BUILD)/$(ECO_LEVEL)

# The patched RTL that a later grade builds from: release 1.1's, for the
# compact derivative release 1.3.1's, with the slots patch on top of it, and
# for the 5-slot derivative that copy with the patch set of eco/slots5
DESIGN_SOURCE_compact := $(BUILD)/eco/shadow_slots/src
DESIGN_SOURCE_slots5  := $(BUILD)/eco/slots5/src
DESIGN_SOURCE         := $(if $(OUTLINE),$(DESIGN_SOURCE_$(OUTLINE)),$(ECO_SOURCE))

# The RTL patches of each copy, in the order in which they are applied
DESIGN_PATCHES_compact := $(ECO_DIR)/rtl.patch eco/shadow_slots/rtl.patch
DESIGN_PATCHES_slots5  := $(DESIGN_PATCHES_compact) eco/slots5/rtl.patch
DESIGN_PATCHES         := $(if $(OUTLINE),$(DESIGN_PATCHES_$(OUTLINE)),$(ECO_DIR)/rtl.patch)

-include tools/tools.mk

ifndef PNR_EXE
$(error PNR_EXE, the layout tool, is defined in tools/tools.mk)
endif

THREADS ?= 4
BUILD   ?= build
LEVELS  := tcam_tile tcam_top

export FLOW_ROOT := $(CURDIR)
export THREADS
export SCAN_EXCLUDE

# Every stage sources the whole library. The change's procedures serve
# only the change stage, which names them itself, so that editing them
# leaves the release's stages as they are.
FLOW_LIBRARY := $(filter-out flow/lib/eco.tcl,$(sort $(wildcard flow/lib/*.tcl)))

include scripts/checks.mk
include scripts/signoff_checks.mk
include scripts/bench_checks.mk
include scripts/eco.mk
-include tools/eco.mk
include scripts/abstract_checks.mk
-include scripts/path_classes.mk
include scripts/spares.mk
include scripts/feed_study.mk
include scripts/slots5.mk

# Stage script $(2) of level $(1) in the layout tool
define run_stage
	mkdir -p $(BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) \
	  $(PNR_EXE) -exit -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2).log flow/stages/$(2).tcl
endef

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------

# A stage reruns only when its own sections of setup.tcl and of the grade's
# settings change: each stamp holds the text of those sections and keeps its
# date while that stays equal
STAGES := floorplan place cts route eco finish views

floorplan_sections := Common|Floorplan|Power grid
place_sections     := Common|Placement
cts_sections       := Common|Placement|Clock tree
route_sections     := Common
eco_sections       := Common|Timing repair on the routed database
finish_sections    := Common|Drop
views_sections     := Common

$(foreach stage,$(STAGES),$(BUILD)/%/settings/$(stage).txt): flow/%/setup.tcl flow/%/grade_$(GRADE).tcl \
    $(call OUTLINE_SETTINGS,%)
	mkdir -p $(@D)
	$(foreach stage,$(STAGES),awk -v sections='^($($(stage)_sections))$$' \
	  'previous ~ /^# ---/ && /^# [A-Z]/ { section = substr($$0, 3) } \
	   section ~ sections { print } { previous = $$0 }' $^ > $(@D)/$(stage).new; \
	  if cmp -s $(@D)/$(stage).new $(@D)/$(stage).txt; then rm $(@D)/$(stage).new; \
	  else mv $(@D)/$(stage).new $(@D)/$(stage).txt; fi;)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.SECONDEXPANSION:
.SECONDARY:

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $(FLOW_LIBRARY) flow/stages/floorplan.tcl \
    $(BUILD)/%/settings/floorplan.txt flow/%/floorplan.tcl flow/%/pdn.tcl tools/tools.mk \
    $$(wildcard constraints/$$*/*.sdc) $(GRADE_SDC)
	$(call run_stage,$*,floorplan)

$(BUILD)/%/2_place.odb: $(BUILD)/%/1_floorplan.odb $(FLOW_LIBRARY) flow/stages/place.tcl rtl/tcam_pkg.sv \
    $(BUILD)/%/settings/place.txt
	$(call run_stage,$*,place)

# Spare cells in clusters, tied, clocked and on the scan chains, placed
# among the placed logic (release 1.3); the plan of each level stands in
# its own file, and a derivative's outline may change how they join
$(BUILD)/%/2_spares.odb: $(BUILD)/%/2_place.odb $(FLOW_LIBRARY) flow/stages/spares.tcl flow/%/spares.tcl \
    $(call OUTLINE_SETTINGS,%)
	$(call run_stage,$*,spares)

$(BUILD)/%/3_cts.odb: $(BUILD)/%/$(CTS_INPUT).odb $(FLOW_LIBRARY) flow/stages/cts.tcl flow/%/clock.tcl \
    $(BUILD)/%/settings/cts.txt $$(wildcard constraints/$$*/*.sdc) $(GRADE_SDC)
	$(call run_stage,$*,cts)

# Global routes are judged on their own before the detailed route starts
# from them; each step has its own log
route_step = mkdir -p $(BUILD)/$*/logs && FLOW_LEVEL=$* FLOW_RESULTS=$(abspath $(BUILD)/$*) FLOW_ROUTE_STEPS=$(1) \
  $(PNR_EXE) -exit -threads $(THREADS) -log $(BUILD)/$*/logs/route_$(1).log flow/stages/route.tcl

$(BUILD)/%/4_global.odb: $(BUILD)/%/3_cts.odb $(FLOW_LIBRARY) flow/stages/route.tcl \
    $(BUILD)/%/settings/route.txt
	$(call route_step,global)

$(BUILD)/%/4_route.odb: $(BUILD)/%/4_global.odb $(FLOW_LIBRARY) flow/stages/route.tcl \
    $(BUILD)/%/settings/route.txt
	$(call route_step,detailed)

# A grade whose routed timing needs it repairs the routed database before
# the final stage (4_eco); the 1.0 GHz grade goes on from the route
FINAL_INPUT_1000 := 4_route
FINAL_INPUT_1200 := 4_eco
export FLOW_FINAL_INPUT := $(FINAL_INPUT_$(GRADE))

$(BUILD)/%/4_eco.odb: $(BUILD)/%/4_route.odb $(FLOW_LIBRARY) flow/lib/eco.tcl flow/stages/timing_eco.tcl \
    $(BUILD)/%/settings/eco.txt
	$(call run_stage,$*,timing_eco)

$(BUILD)/%/5_final.odb $(BUILD)/%/5_final.def $(BUILD)/%/5_final.v $(BUILD)/%/5_final.spef: \
    $(BUILD)/%/$(FLOW_FINAL_INPUT).odb $(FLOW_LIBRARY) flow/stages/finish.tcl $(BUILD)/%/settings/finish.txt
	$(call run_stage,$*,finish)

# The top's own final steps: the drop on its power grid
$(BUILD)/tcam_top/5_final.odb: flow/tcam_top/finish.tcl

# GDS from the final DEF with the kit's layer map, merged with the cell
# layouts of the flavors in use. The memories have no layout in the kit and
# stay empty cells; the top takes the tile's GDS as one more cell layout.
STREAM_FLAVORS := L R SL
STREAM_LEFS    := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,$(STREAM_FLAVORS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef
STREAM_GDS     := $(foreach flavor,$(STREAM_FLAVORS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

stream_lefs_tcam_tile := $(STREAM_LEFS)
stream_gds_tcam_tile  := $(STREAM_GDS)
stream_lefs_tcam_top  := $(STREAM_LEFS) $(abspath $(BUILD)/tcam_tile/views/tcam_tile.lef)
stream_gds_tcam_top   := $(STREAM_GDS) $(abspath $(BUILD)/tcam_tile/5_final.gds)

$(BUILD)/tcam_top/5_final.gds: $(BUILD)/tcam_tile/5_final.gds

$(BUILD)/%/5_final.gds: $(BUILD)/%/5_final.def flow/stages/gds.py
	$(KLAYOUT_EXE) -zz -r flow/stages/gds.py -rd design=$* -rd def_file=$< -rd gds_file=$@ \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd "lef_files=$(stream_lefs_$*)" \
	  -rd "cell_layouts=$(stream_gds_$*)" -rd "allow_empty=fakeram.*" > $(BUILD)/$*/logs/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/logs/gds.log; exit 1)

# Hand-off views of the routed tile, one corner a session; the LEF comes with
# the first
VIEW_CORNERS := ss tt ff

$(BUILD)/%/views/views.done: $(BUILD)/%/5_final.odb $(BUILD)/%/5_final.spef $(FLOW_LIBRARY) \
    flow/stages/views.tcl $(BUILD)/%/settings/views.txt $$(wildcard constraints/$$*/*.sdc) $(GRADE_SDC)
	mkdir -p $(BUILD)/$*/logs
	lef=1; for corner in $(VIEW_CORNERS); do \
	  FLOW_LEVEL=$* FLOW_RESULTS=$(abspath $(BUILD)/$*) FLOW_CORNER=$$corner FLOW_WRITE_LEF=$$lef \
	    $(PNR_EXE) -exit -threads $(THREADS) -log $(BUILD)/$*/logs/views_$$corner.log flow/stages/views.tcl \
	    || exit 1; \
	  lef=0; \
	done
	touch $@

# The top reads the routed tile's abstract and timing views
$(BUILD)/tcam_top/1_floorplan.odb: $(BUILD)/tcam_tile/views/views.done

# Pictures of each level: placed (tile.png, top.png) and routed (layout.png)
define image_rule
$(BUILD)/$(1)/reports/place/$(subst tcam_,,$(1)).png: $(BUILD)/$(1)/2_place.odb $(FLOW_LIBRARY) flow/stages/image.tcl
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) FLOW_IMAGE_STAGE=2_place QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE=$$(abspath $$@) FLOW_IMAGE_WIDTH=2400 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl
$(BUILD)/$(1)/reports/finish/layout.png: $(BUILD)/$(1)/5_final.def $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) FLOW_IMAGE_STAGE=5_final QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE=$$(abspath $$@) FLOW_IMAGE_WIDTH=2400 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl
image-$(1): $(BUILD)/$(1)/reports/place/$(subst tcam_,,$(1)).png
endef
$(foreach level,$(LEVELS),$(eval $(call image_rule,$(level))))

# -----------------------------------------------------------------------------
# Targets by level
# -----------------------------------------------------------------------------

define level_targets
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/2_place.odb
spares-$(1): $(BUILD)/$(1)/2_spares.odb
$(1): place-$(1) image-$(1)
cts-$(1): $(BUILD)/$(1)/3_cts.odb
global-route-$(1): $(BUILD)/$(1)/4_global.odb
route-$(1): $(BUILD)/$(1)/4_route.odb
final-$(1): $(BUILD)/$(1)/5_final.odb $(BUILD)/$(1)/5_final.gds $(BUILD)/$(1)/reports/finish/layout.png

early-$(1): $(BUILD)/$(1)/2_place.odb
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_$(1)).toml --early $(BUILD)/$(1)/2_place.def \
	  --out $(BUILD)/signoff/$(1).early

check-floorplan-$(1): $(BUILD)/$(1)/2_place.odb
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/check_floorplan.tcl

.PHONY: $(1) floorplan-$(1) place-$(1) spares-$(1) image-$(1) cts-$(1) global-route-$(1) route-$(1) final-$(1) \
  early-$(1) check-floorplan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

views-tcam_tile: $(BUILD)/tcam_tile/views/views.done

# The floorplan check must reject a placed tile with one macro flipped
test-check-floorplan: $(BUILD)/tcam_tile/2_place.odb tests/cases/tile_flipped_macro.tcl
	FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) $(PNR_EXE) -exit tests/cases/tile_flipped_macro.tcl
	FLOW_LEVEL=tcam_tile FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) \
	  FLOW_CHECK_INPUT=$(abspath $(BUILD)/tcam_tile/tests/flipped_macro.odb) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/tcam_tile/tests/flipped_macro.log 2>&1; \
	  status=$$?; sed -n '/check FAILED/,$$p' $(BUILD)/tcam_tile/tests/flipped_macro.log; \
	  test $$status -ne 0 && grep -q 'FAIL  slot 1 active macro orientation R0, MY' $(BUILD)/tcam_tile/tests/flipped_macro.log

.PHONY: views-tcam_tile test-check-floorplan

# -----------------------------------------------------------------------------
# Hand-off and sign-off
# -----------------------------------------------------------------------------

# The views that the chip team takes: layout, netlist and parasitics of both
# levels, abstract, timing view of each corner, plain constraints of each
# mode of both levels, the scan chains and the BIST description. make
# handoff writes those of release 1.1, the changed top; make handoff-1.0
# those of release 1.0.
HANDOFF       ?= $(BUILD)/handoff
HANDOFF_1_0   ?= $(BUILD)/handoff_1.0
HANDOFF_MODES := func mbist shift

# $(1): level, $(2): its results, $(3): mode, $(4): 1 where the session also
# writes the abstract, $(5): hand-off folder
handoff_stage = FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(2)) FLOW_MODE=$(3) FLOW_WRITE_LEF=$(4) \
  FLOW_HANDOFF=$(abspath $(5)) \
  $(PNR_EXE) -exit -threads $(THREADS) -log $(2)/logs/handoff_$(3).log flow/stages/handoff.tcl

# $(1): top database, $(2): tile database, $(3): shift constraints, $(4): description
scan_description = SCAN_TOP_DB=$(1) SCAN_TILE_DB=$(2) SCAN_SHIFT_SDC=$(3) SCAN_OUTPUT=$(4) \
  $(PNR_EXE) -exit -threads $(THREADS) scripts/scan_description.tcl

# $(1): the top's results, $(2): hand-off folder. The abstract must give
# every signal pin an open path on its layer.
define handoff_views
	mkdir -p $(2)
	cp $(1)/5_final.gds $(2)/tcam_top.gds
	cp $(1)/5_final.v $(2)/tcam_top.v
	cp $(1)/5_final.spef $(2)/tcam_top.spef
	cp $(BUILD)/tcam_tile/5_final.v $(2)/tcam_tile.v
	cp $(BUILD)/tcam_tile/5_final.spef $(2)/tcam_tile.spef
	cp $(1)/views/tcam_top_*.lib $(2)/
	lef=1; for mode in $(HANDOFF_MODES); do \
	  $(call handoff_stage,tcam_top,$(1),$$mode,$$lef,$(2)) || exit 1; \
	  $(call handoff_stage,tcam_tile,$(BUILD)/tcam_tile,$$mode,0,$(2)) || exit 1; \
	  lef=0; \
	done
	$(call abstract_pin_check,$(2)/tcam_top.lef)
	$(call scan_description,$(1)/5_final.odb,$(BUILD)/tcam_tile/5_final.odb,$(2)/tcam_top_shift.sdc,$(2)/tcam_top_scan_chains.txt) \
	  > $(1)/logs/scan_description.log 2>&1 || (tail -20 $(1)/logs/scan_description.log; exit 1)
	cp doc/bist.rst $(2)/tcam_top_bist.rst
endef

handoff: final-eco views-eco final-tcam_tile views-tcam_tile
	$(call handoff_views,$(ECO_RESULTS),$(HANDOFF))

handoff-1.0: final-tcam_top final-tcam_tile views-tcam_tile $(BUILD)/tcam_top/views/views.done
	$(call handoff_views,$(BUILD)/tcam_top,$(HANDOFF_1_0))

# Release 1.1's abstract against release 1.0's, both written by the same
# writer: pins, outline and obstructions must be equal
compare-abstract-releases: handoff handoff-1.0
	$(call abstract_compare,$(HANDOFF_1_0)/tcam_top.lef,$(HANDOFF)/tcam_top.lef)

# The scan description must refuse a tile whose chains 1 and 2 swap their
# last flops, so that both keep their length
HANDOFF_TESTS := $(CHECK_DIR)/tcam_top/tests

test-scan-description: $(BUILD)/tcam_top/5_final.odb $(BUILD)/tcam_tile/5_final.odb scripts/scan_description.tcl \
    tests/cases/tile_scan_swapped.tcl
	mkdir -p $(HANDOFF_TESTS)
	FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) $(PNR_EXE) -exit tests/cases/tile_scan_swapped.tcl
	$(call scan_description,$(BUILD)/tcam_top/5_final.odb,$(BUILD)/tcam_tile/tests/scan_swapped.odb,constraints/tcam_top/shift.sdc,$(HANDOFF_TESTS)/scan_swapped.txt) \
	  > $(HANDOFF_TESTS)/scan_swapped.log 2>&1; \
	  $(call expect_failure,$(HANDOFF_TESTS)/scan_swapped.log,tcam_tile chain 1: scan_out\[1\] is reached from scan_in\[2\])

# Every level from its RTL to GDS, the sign-off command on each, and the
# project's own checks with their seen-to-fail cases, for every release:
# 1.0 and its change 1.1, 1.2 (the 1.2 GHz grade), 1.3 (the grade with spare
# cells) and its metal-only change 1.3.1, 2.0 (the compact derivative) and
# 3.0 (the five-slot derivative).
# The layouts run in four chains side by side, each at the pinned thread
# count; the sign-off runs follow one at a time, since each takes most of
# the memory.
signoff: layouts
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_tile.toml
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_top.toml
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(ECO_LEVEL).toml
	$(MAKE) signoff-bist-drop
	$(MAKE) signoff-bist-drop-eco
	$(MAKE) signoff-checks
	$(GRADE_1200) grade-signoff
	$(MAKE) compare-abstract-grades
	$(SPARES_1200) grade-signoff slots-signoff
	$(MAKE) compare-abstract-spares
	$(COMPACT_1200) grade-signoff
	$(SLOTS5_1200) grade-signoff

# Hand-off views of every release in four chains side by side: releases
# 1.0, 1.1 and 1.2, release 1.3 and its change, release 2.0 and release 3.0
layouts:
	$(MAKE) -j4 layouts-1.2 layouts-1.3.1 layouts-2.0 layouts-3.0

layouts-1.2:
	$(MAKE) handoff handoff-1.0
	$(GRADE_1200) grade-handoff

layouts-1.3.1:
	$(SPARES_1200) grade-handoff slots-handoff

layouts-2.0:
	$(COMPACT_1200) grade-handoff

.PHONY: layouts layouts-1.2 layouts-1.3.1 layouts-2.0

signoff-checks: check-floorplan-tcam_tile check-floorplan-tcam_top test-check-floorplan \
    check-scan-tcam_tile check-scan-tcam_top test-check-scan-tcam_tile test-check-scan-tcam_top \
    check-reset-x-tcam_top check-reset-x-tcam_tile check-reset-x-netlist-tcam_top \
    test-check-reset-x-tcam_top test-check-reset-x-tcam_tile \
    check-flat-timing test-check-flat-timing check-slvt test-check-slvt check-ir-sum test-check-ir-sum \
    test-scan-description test-bench-ram-enables \
    test-check-abstract test-compare-abstract compare-abstract-releases signoff-checks-eco test-path-classes

.PHONY: handoff handoff-1.0 compare-abstract-releases test-scan-description signoff signoff-checks

# -----------------------------------------------------------------------------
# Speed grades
# -----------------------------------------------------------------------------

# Release 1.2 is the 1.2 GHz grade: release 1.1's RTL synthesized and laid
# out afresh at 0.833 ns in build/grade_1200, by the same flow with
# GRADE=1200. Its sign-off runs write to build/grade_1200/signoff, where the
# project's own checks read them.
GRADE_1200 := $(MAKE) GRADE=1200 BUILD=build/grade_1200

ifneq ($(GRADE),1000)

# Design descriptions of the grade, written from the release's by
# scripts/grade_design.py
GRADE_DESIGN := $(BUILD)/design

$(GRADE_DESIGN)/tcam_top.json: design.json $(DESIGN_SOURCE)/READY scripts/grade_design.py constraints/grades/$(GRADE).sdc
	mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(DESIGN_SOURCE)/design.json $(DESIGN_SOURCE) constraints/grades/$(GRADE).sdc $@

$(GRADE_DESIGN)/tcam_tile.json: designs/tcam_tile.json $(DESIGN_SOURCE)/READY scripts/grade_design.py \
    constraints/grades/$(GRADE).sdc
	mkdir -p $(@D)
	python3 scripts/grade_design.py designs/tcam_tile.json $(DESIGN_SOURCE)/design.json $(DESIGN_SOURCE) \
	  constraints/grades/$(GRADE).sdc $@

grade-design: $(GRADE_DESIGN)/tcam_top.json $(GRADE_DESIGN)/tcam_tile.json

# The grade's views, as make handoff writes release 1.1's
grade-handoff: final-tcam_top final-tcam_tile views-tcam_tile $(BUILD)/tcam_top/views/views.done
	$(call handoff_views,$(BUILD)/tcam_top,$(HANDOFF))

# The sign-off command on both levels and the BIST workload, then every own
# check of the levels; their seen-to-fail cases run with release 1.0's
grade-signoff: grade-design grade-handoff
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_tcam_tile).toml --out $(SIGNOFF_OUT)/tcam_tile
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_tcam_top).toml --out $(SIGNOFF_OUT)/tcam_top
	$(MAKE) signoff-bist-drop
	$(MAKE) grade-checks

grade-checks: check-floorplan-tcam_tile check-floorplan-tcam_top check-scan-tcam_tile check-scan-tcam_top \
    check-reset-x-tcam_top check-reset-x-tcam_tile check-reset-x-netlist-tcam_top check-flat-timing check-slvt \
    check-ir-sum ir-by-instance test-bench-ram-enables-grade equiv-tcam_tile equiv-place-tcam_tile \
    equiv-grade-tcam_top

# The memory pin checks of the bench fail on the memory enable mutants of
# the grade's RTL
test-bench-ram-enables-grade: grade-design
	$(call bench_enables_check,$(GRADE_DESIGN)/tcam_top.json,signoff/$(CONFIG_tcam_top).toml,$(BENCH_CHECK_DIR)/ram_enables)

# Lock, design and bench of the grade's top at its period, and its tile
# through placement with the early sign-off and the floorplan check
grade-ci: grade-design place-tcam_tile check-floorplan-tcam_tile
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_tcam_top).toml --only lock,design,bench \
	  --out $(CI_OUT)/tcam_top_function
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_tcam_tile).toml --early $(BUILD)/tcam_tile/2_place.def \
	  --out $(CI_OUT)/tcam_tile_early

.PHONY: grade-design grade-handoff grade-signoff grade-checks test-bench-ram-enables-grade grade-ci

endif

# The 1.2 GHz grade's views and its abstract against release 1.1's, which
# must be equal in pin shapes (which fix the pin order along each edge),
# outline and obstructions
handoff-1200:
	$(GRADE_1200) grade-handoff

compare-abstract-grades: handoff handoff-1200
	$(call abstract_compare,$(HANDOFF)/tcam_top.lef,build/grade_1200/handoff/tcam_top.lef)

.PHONY: handoff-1200 compare-abstract-grades

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Release 1.3 is the 1.2 GHz grade with spare cells in both levels, built by
# the same flow with SPARES=1 in build/spares_1200. Its sign-off runs write
# to build/spares_1200/signoff.
SPARES_1200 := $(MAKE) GRADE=1200 SPARES=1 BUILD=build/spares_1200

ifeq ($(SPARES),1)
grade-checks: report-spares-tcam_tile report-spares-tcam_top test-report-spares

# The tile with its spares, judged early and by the floorplan and spare
# checks
define spares_tile_ci
	FLOW_LEVEL=tcam_tile FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) \
	  FLOW_CHECK_INPUT=$(abspath $(BUILD)/tcam_tile/2_spares.odb) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/check_floorplan.tcl
	$(MAKE) report-spares-tcam_tile FLOW_CHECK_INPUT=$(BUILD)/tcam_tile/2_spares.odb
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_tcam_tile).toml --early $(BUILD)/tcam_tile/2_spares.def \
	  --out $(CI_OUT)/tcam_tile_early
endef

# Release 1.3's tile, and release 1.3.1's lock, design and bench at the
# period
spares-ci: grade-design spares-tcam_tile slots-source
	$(spares_tile_ci)
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(SLOTS_LEVEL).toml --only lock,design,bench \
	  --out $(CI_OUT)/$(SLOTS_LEVEL)_function

.PHONY: spares-ci
endif

handoff-1.3:
	$(SPARES_1200) grade-handoff

# Release 1.3.1's views: the changed top with release 1.3's tile, in
# build/spares_1200/handoff_1.3.1
handoff-1.3.1:
	$(SPARES_1200) slots-handoff

# Release 1.3's abstract against release 1.2's: the spares stay inside the
# outline and under the obstructions
compare-abstract-spares: handoff-1200 handoff-1.3
	$(call abstract_compare,build/grade_1200/handoff/tcam_top.lef,build/spares_1200/handoff/tcam_top.lef)

.PHONY: handoff-1.3 handoff-1.3.1 compare-abstract-spares

# -----------------------------------------------------------------------------
# Compact derivative
# -----------------------------------------------------------------------------

# Release 2.0 is release 1.3.1's function built from its RTL, with spare
# cells, at the 1.2 GHz grade in the compact outline: the same flow with
# OUTLINE=compact in build/compact_1200. Its sign-off runs write to
# build/compact_1200/signoff.
COMPACT_1200 := $(MAKE) GRADE=1200 SPARES=1 OUTLINE=compact BUILD=build/compact_1200

ifeq ($(OUTLINE),compact)

# The compact tile through placement with its spares, and the top's lock,
# design and bench
compact-ci: grade-design spares-tcam_tile
	$(spares_tile_ci)
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_tcam_top).toml --only lock,design,bench \
	  --out $(CI_OUT)/tcam_top_function

.PHONY: compact-ci

# The floorplan check must reject a compact tile whose utilization is off
# its outcome, here with a third of its cells removed
test-check-floorplan-compact: $(BUILD)/tcam_tile/2_place.odb tests/cases/tile_cells_removed.tcl
	FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) $(PNR_EXE) -exit tests/cases/tile_cells_removed.tcl
	FLOW_LEVEL=tcam_tile FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) \
	  FLOW_CHECK_INPUT=$(abspath $(BUILD)/tcam_tile/tests/cells_removed.odb) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/tcam_tile/tests/cells_removed.log 2>&1; \
	  status=$$?; sed -n '/check FAILED/,$$p' $(BUILD)/tcam_tile/tests/cells_removed.log; \
	  test $$status -ne 0 && grep -q 'FAIL  utilization .* target 69 +/- 2' $(BUILD)/tcam_tile/tests/cells_removed.log && \
	  echo "seen to fail: $(BUILD)/tcam_tile/tests/cells_removed.log"

grade-checks: test-check-floorplan-compact

.PHONY: test-check-floorplan-compact
endif

# Static drop of the top's grid before routing, for each workload: the
# tiles at the compact tile's sign-off power over the whole functional run
# and over the March window, the spine's cells at release 1.3's sign-off
# figures less its tiles', spread by area over the placed cells. A
# derivative with tiles of its own sets its figures in its make file.
IR_ESTIMATE_DEF       ?= $(BUILD)/tcam_top/2_place.def
IR_ESTIMATE_WORKLOADS ?= func:30.6:7.3 bist:43.7:7.2

ir-estimate: $(IR_ESTIMATE_DEF)
	$(foreach workload,$(IR_ESTIMATE_WORKLOADS),\
	  FLOW_LEVEL=tcam_top FLOW_RESULTS=$(abspath $(BUILD)/tcam_top) ESTIMATE_DEF=$(abspath $(IR_ESTIMATE_DEF)) \
	  ESTIMATE_SOURCES=signoff/$(CONFIG_tcam_top).power.toml ESTIMATE_LABEL=$(word 1,$(subst :, ,$(workload))) \
	  ESTIMATE_TILE_MW=$(word 2,$(subst :, ,$(workload))) ESTIMATE_CELLS_MW=$(word 3,$(subst :, ,$(workload))) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/ir_estimate.tcl \
	  > $(BUILD)/tcam_top/logs/ir_estimate_$(word 1,$(subst :, ,$(workload))).log 2>&1 || \
	  { tail -5 $(BUILD)/tcam_top/logs/ir_estimate_$(word 1,$(subst :, ,$(workload))).log; exit 1; };)
	cat $(BUILD)/tcam_top/reports/ir_estimate/func.rpt $(BUILD)/tcam_top/reports/ir_estimate/bist.rpt

.PHONY: ir-estimate

# Release 2.0's views in build/compact_1200/handoff
handoff-2.0:
	$(COMPACT_1200) grade-handoff

.PHONY: handoff-2.0

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_OUT := $(BUILD)/ci

# Bench, coverage and mutants on the RTL, the tile tested where it stands,
# and the bench seen to fail on the memory enable mutants
ci-function:
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tcam_top_function
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_tile.toml --only lock,design,bench --out $(CI_OUT)/tcam_tile_function
	$(MAKE) test-bench-ram-enables

# Release 1.1's patched RTL and bench
ci-eco: $(ECO_SOURCE)/READY
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(ECO_LEVEL).toml --only lock,design,bench --out $(CI_OUT)/$(ECO_LEVEL)_function

# Both levels through placement, the placed tile proved equal to its RTL, and
# each level's constraints and taps judged on its placed layout
ci-layout: place-tcam_tile place-tcam_top equiv-place-tcam_tile test-equiv-place-tcam_tile
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_tile.toml --early $(BUILD)/tcam_tile/2_place.def --out $(CI_OUT)/tcam_tile_early
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_top.toml --early $(BUILD)/tcam_top/2_place.def --out $(CI_OUT)/tcam_top_early

ci-floorplan: check-floorplan-tcam_tile check-floorplan-tcam_top test-check-floorplan

# The 1.2 GHz grade's function at its period and its placed tile
ci-grade:
	$(GRADE_1200) grade-ci

# Release 1.3's placed tile with its spares, and release 1.3.1's function
ci-spares:
	$(SPARES_1200) spares-ci

# Release 2.0's placed tile with its spares, and its top's function
ci-compact:
	$(COMPACT_1200) compact-ci

ci: ci-layout ci-floorplan ci-function ci-eco ci-grade ci-spares ci-compact ci-slots5

.PHONY: ci ci-function ci-layout ci-floorplan ci-eco ci-grade ci-spares ci-compact

# -----------------------------------------------------------------------------
# Pictures for the documents
# -----------------------------------------------------------------------------

# Written from the placed and routed layouts; the README names the run
# that made them
doc/images/%_place.png: $(BUILD)/tcam_%/2_place.odb $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(BUILD)/tcam_$*) FLOW_IMAGE_STAGE=2_place QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

doc/images/%_final.png: $(BUILD)/tcam_%/5_final.odb $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(BUILD)/tcam_$*) FLOW_IMAGE_STAGE=5_final QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

# The spine's units and the tile's collars in colour. The layouts are named
# by absolute path, which no stage rule matches, so that these pictures are
# drawn from the layouts as they stand and never start a rebuild.
doc/images/spine_place.png: $(abspath $(BUILD)/tcam_top/2_place.def $(BUILD)/tcam_tile/views/tcam_tile.lef) \
    $(FLOW_LIBRARY) flow/stages/unit_image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_top FLOW_RESULTS=$(abspath $(BUILD)/tcam_top) FLOW_IMAGE_STAGE=2_place FLOW_IMAGE_KIND=spine \
	  QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=1400 \
	  $(OPENROAD_EXE) -gui -exit -no_splash -threads $(THREADS) flow/stages/unit_image.tcl

doc/images/tile_final_collars.png: $(abspath $(BUILD)/tcam_tile/5_final.def) $(FLOW_LIBRARY) flow/stages/unit_image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_tile FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) FLOW_IMAGE_STAGE=5_final FLOW_IMAGE_KIND=collars \
	  QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=1600 \
	  $(OPENROAD_EXE) -gui -exit -no_splash -threads $(THREADS) flow/stages/unit_image.tcl

# The routed tile and top of the 1.2 GHz grade, drawn from its layouts as
# they stand
GRADE_1200_BUILD := build/grade_1200

doc/images/%_1200_final.png: $(abspath $(GRADE_1200_BUILD))/tcam_%/5_final.def $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(GRADE_1200_BUILD)/tcam_$*) FLOW_IMAGE_STAGE=5_final QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

# Release 2.0's routed tile and top, and the congestion of their global
# routes, drawn from build/compact_1200 as it stands
COMPACT_BUILD := build/compact_1200

doc/images/%_compact_final.png: $(abspath $(COMPACT_BUILD))/tcam_%/5_final.def $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(COMPACT_BUILD)/tcam_$*) FLOW_IMAGE_STAGE=5_final \
	  TCAM_GRADE=1200 TCAM_OUTLINE=compact QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

doc/images/%_compact_congestion.png: $(abspath $(COMPACT_BUILD))/tcam_%/3_cts.def $(FLOW_LIBRARY) \
    flow/stages/congestion_image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(COMPACT_BUILD)/tcam_$*) TCAM_GRADE=1200 TCAM_OUTLINE=compact \
	  QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=1400 \
	  $(OPENROAD_EXE) -gui -exit -no_splash -threads $(THREADS) flow/stages/congestion_image.tcl

# The spine of release 1.3.1 with release 1.3's spare clusters and the
# spares that the change took in colour, drawn from the layout as it stands
SPARES_1200_BUILD := build/spares_1200

doc/images/spine_spares.png: $(abspath $(SPARES_1200_BUILD)/tcam_top_shadow_slots/5_final.def \
    $(SPARES_1200_BUILD)/tcam_tile/views/tcam_tile.lef) $(FLOW_LIBRARY) flow/stages/unit_image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_top FLOW_RESULTS=$(abspath $(SPARES_1200_BUILD)/tcam_top_shadow_slots) FLOW_IMAGE_STAGE=5_final \
	  FLOW_IMAGE_KIND=spares FLOW_IMAGE_USED=$(abspath $(SPARES_1200_BUILD)/tcam_top_shadow_slots/reports/metal_eco/spares_used.txt) \
	  QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=1400 \
	  $(OPENROAD_EXE) -gui -exit -no_splash -threads $(THREADS) flow/stages/unit_image.tcl

doc-images: doc/images/tile_compact_final.png doc/images/top_compact_final.png \
    doc/images/tile_compact_congestion.png doc/images/top_compact_congestion.png doc/images/spine_spares.png \
    doc/images/tile_1200_final.png doc/images/top_1200_final.png doc/images/top_place.png \
    doc/images/tile_place.png doc/images/top_final.png doc/images/tile_final.png doc/images/spine_place.png \
    doc/images/tile_final_collars.png

.PHONY: doc-images
