# =============================================================================
# Makefile  Synthesis and layout of the lookup block
# =============================================================================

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

FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))

# Stage script $(2) of level $(1) in the layout tool
define run_stage
	mkdir -p $(BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) \
	  $(PNR_EXE) -exit -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2).log flow/stages/$(2).tcl
endef

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------

# A stage reruns only when its own sections of setup.tcl change: each stamp
# holds the text of those sections and keeps its date while that stays equal
floorplan_sections := Common|Floorplan|Power grid
place_sections     := Common|Placement
abstract_sections  := Common|Placement

$(BUILD)/%/settings/floorplan.txt $(BUILD)/%/settings/place.txt $(BUILD)/%/settings/abstract.txt: flow/%/setup.tcl
	mkdir -p $(@D)
	for stage in floorplan place abstract; do \
	  case $$stage in \
	    floorplan) sections='$(floorplan_sections)' ;; \
	    place)     sections='$(place_sections)' ;; \
	    abstract)  sections='$(abstract_sections)' ;; \
	  esac; \
	  awk -v sections="^($$sections)$$" \
	    'previous ~ /^# ---/ && /^# [A-Z]/ { section = substr($$0, 3) } \
	     section ~ sections { print } { previous = $$0 }' $< > $(@D)/$$stage.new; \
	  if cmp -s $(@D)/$$stage.new $(@D)/$$stage.txt; then rm $(@D)/$$stage.new; \
	  else mv $(@D)/$$stage.new $(@D)/$$stage.txt; fi; \
	done

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.SECONDEXPANSION:
.SECONDARY:

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $(FLOW_LIBRARY) flow/stages/floorplan.tcl \
    $(BUILD)/%/settings/floorplan.txt flow/%/floorplan.tcl flow/%/pdn.tcl tools/tools.mk \
    $$(wildcard constraints/$$*/*.sdc)
	$(call run_stage,$*,floorplan)

$(BUILD)/%/2_place.odb: $(BUILD)/%/1_floorplan.odb $(FLOW_LIBRARY) flow/stages/place.tcl rtl/tcam_pkg.sv \
    $(BUILD)/%/settings/place.txt
	$(call run_stage,$*,place)

# The tile's abstract and its timing view of each corner, one corner a session
VIEW_CORNERS := ss tt ff

$(BUILD)/%/views/tcam_tile.lef: $(BUILD)/%/2_place.odb $(FLOW_LIBRARY) flow/stages/abstract.tcl \
    $(BUILD)/%/settings/abstract.txt
	mkdir -p $(BUILD)/$*/logs
	for corner in $(VIEW_CORNERS); do \
	  FLOW_LEVEL=$* FLOW_RESULTS=$(abspath $(BUILD)/$*) FLOW_CORNER=$$corner \
	    $(PNR_EXE) -exit -threads $(THREADS) -log $(BUILD)/$*/logs/abstract_$$corner.log flow/stages/abstract.tcl \
	    || exit 1; \
	done

# The top reads the placed tile's abstract and timing views
$(BUILD)/tcam_top/1_floorplan.odb: $(BUILD)/tcam_tile/views/tcam_tile.lef

# Picture of each placed level: tile.png, top.png
define image_rule
$(BUILD)/$(1)/reports/place/$(subst tcam_,,$(1)).png: $(BUILD)/$(1)/2_place.odb $(FLOW_LIBRARY) flow/stages/image.tcl
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) QT_QPA_PLATFORM=offscreen \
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
$(1): place-$(1) image-$(1)

early-$(1): $(BUILD)/$(1)/2_place.odb
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(1).toml --early $(BUILD)/$(1)/2_place.def

check-floorplan-$(1): $(BUILD)/$(1)/2_place.odb
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/check_floorplan.tcl

.PHONY: $(1) floorplan-$(1) place-$(1) image-$(1) early-$(1) check-floorplan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

abstract-tcam_tile: $(BUILD)/tcam_tile/views/tcam_tile.lef

# The floorplan check must reject a placed tile with one macro flipped
test-check-floorplan: $(BUILD)/tcam_tile/2_place.odb tests/cases/tile_flipped_macro.tcl
	FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) $(PNR_EXE) -exit tests/cases/tile_flipped_macro.tcl
	FLOW_LEVEL=tcam_tile FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) \
	  FLOW_CHECK_INPUT=$(abspath $(BUILD)/tcam_tile/tests/flipped_macro.odb) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/tcam_tile/tests/flipped_macro.log 2>&1; \
	  status=$$?; sed -n '/check FAILED/,$$p' $(BUILD)/tcam_tile/tests/flipped_macro.log; \
	  test $$status -ne 0 && grep -q 'FAIL  slot 1 active macro orientation R0, MY' $(BUILD)/tcam_tile/tests/flipped_macro.log

.PHONY: abstract-tcam_tile test-check-floorplan

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_OUT := $(BUILD)/ci

# Bench, coverage and mutants on the RTL; the tile is tested where it stands
ci-function:
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/tcam_top_function
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_tile.toml --only lock,design,bench --out $(CI_OUT)/tcam_tile_function

# Both levels through placement, the placed tile proved equal to its RTL, and
# each level's constraints and taps judged on its placed layout
ci-layout: place-tcam_tile place-tcam_top equiv-place-tcam_tile test-equiv-place-tcam_tile
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_tile.toml --early $(BUILD)/tcam_tile/2_place.def --out $(CI_OUT)/tcam_tile_early
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tcam_top.toml --early $(BUILD)/tcam_top/2_place.def --out $(CI_OUT)/tcam_top_early

ci-floorplan: check-floorplan-tcam_tile check-floorplan-tcam_top test-check-floorplan

ci: ci-layout ci-floorplan ci-function

.PHONY: ci ci-function ci-layout ci-floorplan

# -----------------------------------------------------------------------------
# Pictures for the documents
# -----------------------------------------------------------------------------

# Written from the placed layouts; the README names the run that made them
doc/images/%_place.png: $(BUILD)/tcam_%/2_place.odb $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(BUILD)/tcam_$*) QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

doc-images: doc/images/top_place.png doc/images/tile_place.png

.PHONY: doc-images
