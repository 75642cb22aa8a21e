# ============================================================================
# eco.mk  Synthesis and equivalence of the release 1.1 change
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis and equivalence of an engineering change
# ----------------------------------------------------------------------------

# The patched copy of the RTL, in the order of the release's file list
eco_rtl_files = $(ECO_SOURCE)/rtl/tcam_pkg.sv \
  $$(ls $(ECO_SOURCE)/rtl/*.sv | grep -v '/tcam_pkg.sv$$' | LC_ALL=C sort | tr '\n' ' ')

$(ECO_RESULTS)/synth.v: tools/synth.tcl tools/eco.mk $(ECO_SOURCE)/READY $(wildcard constraints/tcam_top/*.sdc)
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

ECO_EQUIV_INPUTS := $(ECO_RESULTS)/5_final.v $(ECO_SOURCE)/READY tools/tcam_top_eco.eqcheck.yaml \
  tools/functional_netlist.tcl tools/eco.mk

# $(1): run folder, $(2): final netlist, $(3): exit status expected
define eco_equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top tcam_top $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --blackbox tcam_tile \
	  --remove-port $(PLACE_SCAN_OUTPUTS) --threads $(THREADS) \
	  -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(eco_rtl_files) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; exit 1)
	tclsh tools/functional_netlist.tcl $(2) $(1)/in/5_final.v tcam_top \
	  "$(PLACE_SCAN_OUTPUTS)" "$(PLACE_PHYSICAL)"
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
# GRADE=1200 equiv-grade-tcam_top)
GRADE_EQUIV_DIR := $(BUILD)/tcam_top/equiv

$(GRADE_EQUIV_DIR)/passed: $(BUILD)/tcam_top/5_final.v $(ECO_SOURCE)/READY tools/tcam_top_eco.eqcheck.yaml \
    tools/functional_netlist.tcl tools/eco.mk
	$(call eco_equiv_run,$(GRADE_EQUIV_DIR),$(BUILD)/tcam_top/5_final.v,0)
	touch $@

equiv-grade-tcam_top: $(GRADE_EQUIV_DIR)/passed
.PHONY: equiv-grade-tcam_top
