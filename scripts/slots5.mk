# =============================================================================
# slots5.mk  Release 3.0, the 5-slot derivative
# =============================================================================

# Release 3.0 is release 2.0's function at five entry slots a bucket, built
# from RTL with spare cells at the 1.2 GHz grade in an outline of its own:
# the same flow with SLOTS=5 in build/slots5_1200. Its sign-off runs write
# to build/slots5_1200/signoff.
SLOTS5_1200  := $(MAKE) GRADE=1200 SPARES=1 SLOTS=5 BUILD=build/slots5_1200
SLOTS5_BUILD := build/slots5_1200

# Release 3.0's views in build/slots5_1200/handoff, and the same as a
# chain of make layouts
handoff-3.0:
	$(SLOTS5_1200) grade-handoff

layouts-3.0:
	$(SLOTS5_1200) grade-handoff

# Release 3.0's placed tile with its spares, and its top's function
ci-slots5:
	$(SLOTS5_1200) slots5-ci

.PHONY: handoff-3.0 layouts-3.0 ci-slots5

ifeq ($(SLOTS),5)

# -----------------------------------------------------------------------------
# Patched copies of the RTL and testbench
# -----------------------------------------------------------------------------

# Release 1.3.1's patched copies, built in this folder, with the patch set
# of eco/slots5 on top of them
SLOTS5_DIR     := eco/slots5
SLOTS5_SOURCE  := $(DESIGN_SOURCE_slots5)
SLOTS5_PATCHES := $(SLOTS5_DIR)/rtl.patch $(wildcard $(SLOTS5_DIR)/tb.patch)

$(SLOTS5_SOURCE)/RTL_READY: $(SLOTS5_DIR)/rtl.patch $(SLOTS_SOURCE)/RTL_READY
	rm -rf $(SLOTS5_SOURCE)/rtl
	mkdir -p $(SLOTS5_SOURCE)
	cp -r $(SLOTS_SOURCE)/rtl $(SLOTS5_SOURCE)/
	$(call apply_patches,$(SLOTS5_SOURCE),$(SLOTS5_DIR)/rtl.patch,~)
	touch $@

$(SLOTS5_SOURCE)/READY: $(SLOTS5_SOURCE)/RTL_READY $(SLOTS5_PATCHES) $(SLOTS_SOURCE)/READY
	rm -rf $(SLOTS5_SOURCE)/tb $(SLOTS5_SOURCE)/design.json
	cp -r $(SLOTS_SOURCE)/tb $(SLOTS_SOURCE)/design.json $(SLOTS5_SOURCE)/
	$(call apply_patches,$(SLOTS5_SOURCE),$(SLOTS5_PATCHES),!~)
	sed -i -e 's|"$(SLOTS_SOURCE)/|"$(SLOTS5_SOURCE)/|' $(SLOTS5_SOURCE)/design.json
	touch $@

slots5-source: $(SLOTS5_SOURCE)/RTL_READY $(SLOTS5_SOURCE)/READY
.PHONY: slots5-source

# Placement takes the chain count from the patched package
$(BUILD)/tcam_tile/2_place.odb $(BUILD)/tcam_top/2_place.odb: $(RTL_PACKAGE)

# -----------------------------------------------------------------------------
# Drop estimate
# -----------------------------------------------------------------------------

# The tiles and the spine's cells at the derivative's sign-off figures
# (run slots5_closure): each tile at 37.4 mW over the functional run and
# 53.8 mW over the March window, and the spine's cells at the top's power
# less its four tiles'
IR_ESTIMATE_WORKLOADS := func:37.4:7.9 bist:53.8:8.1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The 5-slot tile through placement with its spares, and the top's lock,
# design, bench and mutants
slots5-ci: grade-design spares-tcam_tile
	$(spares_tile_ci)
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(CONFIG_tcam_top).toml --only lock,design,bench,mutants \
	  --out $(CI_OUT)/tcam_top_function

.PHONY: slots5-ci

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# The floorplan check must reject a 5-slot tile whose utilization is off the
# requirements' 54%. The macros alone cover 48% of the core, and a third of
# the cells removed moved the figure by 1.9 points, within the tolerance,
# so the case removes half of them.
test-check-floorplan-slots5: $(BUILD)/tcam_tile/2_place.odb tests/cases/tile_cells_halved.tcl
	FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) $(PNR_EXE) -exit tests/cases/tile_cells_halved.tcl
	FLOW_LEVEL=tcam_tile FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) \
	  FLOW_CHECK_INPUT=$(abspath $(BUILD)/tcam_tile/tests/cells_halved.odb) \
	  $(PNR_EXE) -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/tcam_tile/tests/cells_halved.log 2>&1; \
	  status=$$?; sed -n '/check FAILED/,$$p' $(BUILD)/tcam_tile/tests/cells_halved.log; \
	  test $$status -ne 0 && grep -q 'FAIL  utilization .* target 54 +/- 2' $(BUILD)/tcam_tile/tests/cells_halved.log && \
	  echo "seen to fail: $(BUILD)/tcam_tile/tests/cells_halved.log"

grade-checks: test-check-floorplan-slots5

.PHONY: test-check-floorplan-slots5

endif

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# Release 3.0's placed and routed tile and top, and the congestion of their
# global routes, drawn from build/slots5_1200 as it stands
doc/images/%_slots5_place.png: $(abspath $(SLOTS5_BUILD))/tcam_%/2_place.def $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(SLOTS5_BUILD)/tcam_$*) FLOW_IMAGE_STAGE=2_place \
	  TCAM_GRADE=1200 TCAM_OUTLINE=slots5 QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

doc/images/%_slots5_final.png: $(abspath $(SLOTS5_BUILD))/tcam_%/5_final.def $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(SLOTS5_BUILD)/tcam_$*) FLOW_IMAGE_STAGE=5_final \
	  TCAM_GRADE=1200 TCAM_OUTLINE=slots5 QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

doc/images/%_slots5_congestion.png: $(abspath $(SLOTS5_BUILD))/tcam_%/3_cts.def $(FLOW_LIBRARY) \
    flow/stages/congestion_image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_$* FLOW_RESULTS=$(abspath $(SLOTS5_BUILD)/tcam_$*) TCAM_GRADE=1200 TCAM_OUTLINE=slots5 \
	  QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=1400 \
	  $(OPENROAD_EXE) -gui -exit -no_splash -threads $(THREADS) flow/stages/congestion_image.tcl
