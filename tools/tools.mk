# ============================================================================
# tools.mk  Tools and synthesis rules of the lookup block
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= laypnr
OPENROAD_EXE ?= openroad
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
SIGNOFF_EXE  ?= signoff
KLAYOUT_EXE  ?= klayout

THREADS ?= 4
BUILD   ?= build

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# LVT first: it gives every register and, in the layout, the clock buffers.
# Each speed grade has its own list.
SYNTH_VT_1000 := LVT RVT
SYNTH_VT_1200 := LVT RVT
SYNTH_VT      := $(SYNTH_VT_$(GRADE))

SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 1.0's RTL; a later grade takes release 1.1's, the same files and
# those that the error count's patch adds, from the patched RTL copy. A
# derivative takes its own copy (DESIGN_SOURCE in the Makefile) with the
# files that any of its patches adds (DESIGN_PATCHES). The copy's files are
# only ordered after its stamp, so the rules that read them also name the
# stamp.
RELEASE_RTL_FILES := rtl/tcam_pkg.sv $(filter-out rtl/tcam_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ifeq ($(GRADE),1000)
RTL_PACKAGE := rtl/tcam_pkg.sv
RTL_FILES   := $(RELEASE_RTL_FILES)
RTL_READY   :=
else
GRADE_NEW_RTL := $(filter-out $(RELEASE_RTL_FILES),$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(DESIGN_PATCHES)))
RTL_PACKAGE   := $(DESIGN_SOURCE)/rtl/tcam_pkg.sv
RTL_FILES     := $(addprefix $(DESIGN_SOURCE)/,$(RELEASE_RTL_FILES) $(sort $(GRADE_NEW_RTL)))
RTL_READY     := $(DESIGN_SOURCE)/RTL_READY
$(RTL_FILES): | $(RTL_READY) ;
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The tile is built flat with its memories as black boxes from their
# Liberty. The top builds the spine flat and takes the four tiles as black
# boxes, for which only their ports are read.
SYNTH_BLACKBOX_tcam_tile :=
SYNTH_BLACKBOX_tcam_top  := tcam_tile

# Flops that no scan chain takes: reset synchronizers and the first stages
# of the data synchronizers
SCAN_EXCLUDE := *reset_sync.* *_sync.stage_q*

# $(1): level, which is also its top module
define synth_rule
$(BUILD)/$(1)/synth.v: tools/synth.tcl tools/tools.mk $(RTL_FILES) $(RTL_READY) $(wildcard constraints/$(1)/*.sdc) \
    $(GRADE_SDC)
	mkdir -p $(BUILD)/$(1)
	$(SYNTH_EXE) tools/synth.tcl top=$(1) out=$(BUILD)/$(1) sdc=constraints/$(1)/func.sdc \
	  threads=$(THREADS) "vt=$(SYNTH_VT)" "libs=$(SYNTH_LIBS)" "macro_libs=$(MACRO_LIBS)" \
	  "blackbox=$(SYNTH_BLACKBOX_$(1))" "scan_exclude=$(SCAN_EXCLUDE)" "rtl=$(RTL_FILES)" > $(BUILD)/$(1)/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	cp constraints/$(1)/func.sdc $(BUILD)/$(1)/synth.sdc

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef

$(foreach level,tcam_tile tcam_top,$(eval $(call synth_rule,$(level))))

# ----------------------------------------------------------------------------
# Equivalence of the synthesized tile
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.
EQUIV_DIR := $(BUILD)/tcam_tile/equiv

comma      := ,
empty      :=
space      := $(empty) $(empty)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))

$(EQUIV_DIR)/passed: $(BUILD)/tcam_tile/synth.v tools/tcam_tile.eqcheck.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(BUILD)/tcam_tile/synth.v $(BUILD)/tcam_tile/reference.v $(BUILD)/tcam_tile/reference.v.boxes $(EQUIV_DIR)/in/
	cp -r $(BUILD)/tcam_tile/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBERTY_FILES@|$(EQUIV_LIBS)|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/tcam_tile.eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "exit $$status"; test $$status -eq 0
	touch $@

equiv-tcam_tile: $(EQUIV_DIR)/passed
.PHONY: equiv-tcam_tile

# ----------------------------------------------------------------------------
# Equivalence of the placed tile
# ----------------------------------------------------------------------------

# The placed tile is proved in functional mode, with scan_en and test_mode
# held low. Both designs lose the scan outputs, and the netlist copy loses
# its tap and filler cells, which have no function and no Liberty. Timing
# repair adds SLVT cells, so the job reads all three flavours.
PLACE_EQUIV_DIR     := $(BUILD)/tcam_tile/equiv_place
PLACE_EQUIV_TEST    := $(BUILD)/tcam_tile/equiv_place_changed_gate
PLACE_NETLIST       := $(BUILD)/tcam_tile/$(CTS_INPUT).v
PLACE_SCAN_OUTPUTS  := scan_out
PLACE_PHYSICAL      := TAPCELL_* FILLER* DECAP*

# With spare cells the placed tile is the one with its spares, whose idle
# flops the netlist copy drops: nothing in functional mode shows them
EQUIV_SPARES := $(if $(filter 1,$(SPARES)),spare_*)

PLACE_EQUIV_VT   := LVT RVT SLVT
PLACE_EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(strip \
  $(foreach vt,$(PLACE_EQUIV_VT),\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(MACRO_LIBS)))

PLACE_EQUIV_INPUTS := $(BUILD)/tcam_tile/$(CTS_INPUT).odb tools/tcam_tile_place.eqcheck.yaml \
  tools/functional_netlist.tcl tools/tools.mk $(RTL_FILES) $(RTL_READY)

# $(1): run folder, $(2): placed netlist, $(3): exit status expected
define place_equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top tcam_tile $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	  --remove-port $(PLACE_SCAN_OUTPUTS) --threads $(THREADS) \
	  -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; exit 1)
	tclsh tools/functional_netlist.tcl $(2) $(1)/in/2_place.v tcam_tile \
	  "$(PLACE_SCAN_OUTPUTS)" "$(PLACE_PHYSICAL)" "$(EQUIV_SPARES)"
	sed -e 's|@LIBERTY_FILES@|$(PLACE_EQUIV_LIBS)|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/tcam_tile_place.eqcheck.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; echo "exit $$status"; test $$status -eq $(3)
endef

$(PLACE_EQUIV_DIR)/passed: $(PLACE_EQUIV_INPUTS)
	$(call place_equiv_run,$(PLACE_EQUIV_DIR),$(PLACE_NETLIST),0)
	touch $@

equiv-place-tcam_tile: $(PLACE_EQUIV_DIR)/passed

# The same check must reject a placed netlist with one gate changed
test-equiv-place-tcam_tile: $(PLACE_EQUIV_INPUTS) tests/cases/tile_changed_gate.tcl
	tclsh tests/cases/tile_changed_gate.tcl $(PLACE_NETLIST) $(BUILD)/tcam_tile/tests/changed_gate.v
	$(call place_equiv_run,$(PLACE_EQUIV_TEST),$(BUILD)/tcam_tile/tests/changed_gate.v,1)

.PHONY: equiv-place-tcam_tile test-equiv-place-tcam_tile
