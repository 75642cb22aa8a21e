# ============================================================================
# eco.mk  Synthesis and equivalence of the release 1.1 change
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis and equivalence of an engineering change
# ----------------------------------------------------------------------------

# The patched copy of the RTL, in the order of the release's file list
eco_rtl_files = $(ECO_SOURCE)/rtl/tcam_pkg.sv \
  $$(ls $(ECO_SOURCE)/rtl/*.sv | grep -v '/tcam_pkg.sv$$' | LC_ALL=C sort | tr '\n' ' ')

$(ECO_RESULTS)/synth.v: tools/synth.tcl tools/eco.mk $(ECO_SOURCE)/RTL_READY $(wildcard constraints/tcam_top/*.sdc)
	mkdir -p $(ECO_RESULTS)
	$(SYNTH_EXE) tools/synth.tcl top=tcam_top out=$(ECO_RESULTS) sdc=constraints/tcam_top/func.sdc \
	  threads=$(THREADS) "vt=$(SYNTH_VT)" "libs=$(SYNTH_LIBS)" "macro_libs=$(MACRO_LIBS)" \
	  "blackbox=$(SYNTH_BLACKBOX_tcam_top)" "scan_exclude=$(SCAN_EXCLUDE)" "rtl=$(eco_rtl_files)" \
	  > $(ECO_RESULTS)/synth.log 2>&1 || (tail -20 $(ECO_RESULTS)/synth.log; exit 1)
	cp constraints/tcam_top/func.sdc $(ECO_RESULTS)/synth.sdc

synth-eco: $(ECO_RESULTS)/synth.v
.PHONY: synth-eco

# The changed top's final netlist against the patched RTL, in functional
# mode with scan_en and test_mode low. The tiles are black boxes on both
# sides, and the netlist copy loses its scan outputs and physical cells.
ECO_EQUIV_DIR  := $(ECO_RESULTS)/equiv
ECO_EQUIV_TEST := $(ECO_RESULTS)/equiv_changed_gate
ECO_NETLIST    := $(ECO_RESULTS)/5_final.v

ECO_EQUIV_INPUTS := $(ECO_RESULTS)/5_final.v $(ECO_SOURCE)/RTL_READY tools/tcam_top_eco.eqcheck.yaml \
  tools/functional_netlist.tcl tools/eco.mk

# $(1): run folder, $(2): final netlist, $(3): exit status expected, $(4):
# the patched RTL where it is not the error count's, $(5): the record of
# the spare flops that a metal-only change took and their registers
define eco_equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top tcam_top $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --blackbox tcam_tile \
	  --remove-port $(PLACE_SCAN_OUTPUTS) --threads $(THREADS) \
	  -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(if $(4),$(4),$(eco_rtl_files)) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; exit 1)
	tclsh tools/functional_netlist.tcl $(2) $(1)/in/5_final.v tcam_top \
	  "$(PLACE_SCAN_OUTPUTS)" "$(PLACE_PHYSICAL)" "$(EQUIV_SPARES)" $(5)
	sed -e 's|@LIBERTY_FILES@|$(PLACE_EQUIV_LIBS)|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/tcam_top_eco.eqcheck.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; echo "exit $$status"; test $$status -eq $(3)
endef

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_INPUTS)
	$(call eco_equiv_run,$(ECO_EQUIV_DIR),$(ECO_NETLIST),0)
	touch $@

equiv-eco: $(ECO_EQUIV_DIR)/passed

# The same check must reject the changed top with one gate changed
test-equiv-eco: $(ECO_EQUIV_INPUTS) tests/cases/eco_changed_gate.tcl
	mkdir -p $(ECO_RESULTS)/tests
	tclsh tests/cases/eco_changed_gate.tcl $(ECO_NETLIST) $(ECO_RESULTS)/tests/changed_gate.v
	$(call eco_equiv_run,$(ECO_EQUIV_TEST),$(ECO_RESULTS)/tests/changed_gate.v,1)

.PHONY: equiv-eco test-equiv-eco

# ----------------------------------------------------------------------------
# Equivalence of a speed grade's top
# ----------------------------------------------------------------------------

# A grade other than 1000 is release 1.1's RTL laid out afresh, so its final
# top is proved against the same patched RTL by the same job (make
# GRADE=1200 equiv-grade-tcam_top); a derivative's against its own patched
# copy, release 1.3.1's for the compact derivative and the 5-slot copy for
# release 3.0
GRADE_EQUIV_DIR := $(BUILD)/tcam_top/equiv

design_rtl_files = $(DESIGN_SOURCE)/rtl/tcam_pkg.sv \
  $$(ls $(DESIGN_SOURCE)/rtl/*.sv | grep -v '/tcam_pkg.sv$$' | LC_ALL=C sort | tr '\n' ' ')

$(GRADE_EQUIV_DIR)/passed: $(BUILD)/tcam_top/5_final.v $(DESIGN_SOURCE)/RTL_READY tools/tcam_top_eco.eqcheck.yaml \
    tools/functional_netlist.tcl tools/eco.mk
	$(call eco_equiv_run,$(GRADE_EQUIV_DIR),$(BUILD)/tcam_top/5_final.v,0,$(if $(OUTLINE),$(design_rtl_files)))
	touch $@

equiv-grade-tcam_top: $(GRADE_EQUIV_DIR)/passed
.PHONY: equiv-grade-tcam_top

# ============================================================================
# Release 1.3.1: synthesis and equivalence of the slots change
# ============================================================================

# ----------------------------------------------------------------------------
# Full synthesis of the patched RTL
# ----------------------------------------------------------------------------

# files.synth of the change, built as the release's netlist is
slots_rtl_files = $(SLOTS_SOURCE)/rtl/tcam_pkg.sv \
  $$(ls $(SLOTS_SOURCE)/rtl/*.sv | grep -v '/tcam_pkg.sv$$' | LC_ALL=C sort | tr '\n' ' ')

$(SLOTS_RESULTS)/synth.v: tools/synth.tcl tools/eco.mk $(SLOTS_SOURCE)/RTL_READY $(wildcard constraints/tcam_top/*.sdc) \
    $(GRADE_SDC)
	mkdir -p $(SLOTS_RESULTS)
	$(SYNTH_EXE) tools/synth.tcl top=tcam_top out=$(SLOTS_RESULTS) sdc=constraints/tcam_top/func.sdc \
	  threads=$(THREADS) "vt=$(SYNTH_VT)" "libs=$(SYNTH_LIBS)" "macro_libs=$(MACRO_LIBS)" \
	  "blackbox=$(SYNTH_BLACKBOX_tcam_top)" "scan_exclude=$(SCAN_EXCLUDE)" "rtl=$(slots_rtl_files)" \
	  > $(SLOTS_RESULTS)/synth.log 2>&1 || (tail -20 $(SLOTS_RESULTS)/synth.log; exit 1)
	cp constraints/tcam_top/func.sdc $(SLOTS_RESULTS)/synth.sdc

synth-slots: $(SLOTS_RESULTS)/synth.v
.PHONY: synth-slots

# ----------------------------------------------------------------------------
# The change's own logic on the spare masters
# ----------------------------------------------------------------------------

# The delta module is built for area from the spare masters alone, at SS,
# in every flavour that the spares use
SLOTS_DELTA_LIBS := $(foreach vt,LVT RVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

$(SLOTS_RESULTS)/delta/delta.v: tools/eco_spares.tcl tools/eco.mk $(SLOTS_DIR)/delta.sv $(SLOTS_SPARE_MASTERS)
	mkdir -p $(@D)
	$(SYNTH_EXE) tools/eco_spares.tcl top=tcam_shadow_slots_delta out=$(@D) threads=$(THREADS) \
	  "libs=$(SLOTS_DELTA_LIBS)" "cells=$$(cat $(SLOTS_SPARE_MASTERS))" "rtl=$(SLOTS_DIR)/delta.sv" \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

delta-slots: $(SLOTS_RESULTS)/delta/delta.v
.PHONY: delta-slots

# ----------------------------------------------------------------------------
# Equivalence of the changed top
# ----------------------------------------------------------------------------

# The final netlist of the change against the slots patch's RTL, by release
# 1.1's job: tiles as black boxes, scan_en and test_mode low, scan outputs
# and physical cells taken off
SLOTS_EQUIV_DIR  := $(SLOTS_RESULTS)/equiv
SLOTS_EQUIV_TEST := $(SLOTS_RESULTS)/equiv_changed_gate

SLOTS_REGISTERS    := $(SLOTS_RESULTS)/reports/metal_eco/registers.txt
SLOTS_EQUIV_INPUTS := $(SLOTS_RESULTS)/5_final.v $(SLOTS_SOURCE)/RTL_READY tools/tcam_top_eco.eqcheck.yaml \
  tools/functional_netlist.tcl tools/eco.mk

$(SLOTS_EQUIV_DIR)/passed: $(SLOTS_EQUIV_INPUTS)
	$(call eco_equiv_run,$(SLOTS_EQUIV_DIR),$(SLOTS_RESULTS)/5_final.v,0,$(slots_rtl_files),$(SLOTS_REGISTERS))
	touch $@

equiv-slots: $(SLOTS_EQUIV_DIR)/passed

# The same job must reject the changed top with slot 3 loaded from a partial
# word-fail term in place of the traced net
test-equiv-slots: $(SLOTS_EQUIV_INPUTS) tests/cases/slots_wrong_tap.tcl
	mkdir -p $(SLOTS_RESULTS)/tests
	tclsh tests/cases/slots_wrong_tap.tcl $(SLOTS_RESULTS)/5_final.v $(SLOTS_RESULTS)/reports/metal_eco/taps.txt \
	  $(SLOTS_RESULTS)/tests/wrong_tap.v
	$(call eco_equiv_run,$(SLOTS_EQUIV_TEST),$(SLOTS_RESULTS)/tests/wrong_tap.v,1,$(slots_rtl_files),$(SLOTS_REGISTERS))

.PHONY: equiv-slots test-equiv-slots
