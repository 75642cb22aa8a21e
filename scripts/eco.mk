# =============================================================================
# eco.mk  Release 1.1 error count as a change on the routed release 1.0 top
# =============================================================================

ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)

# -----------------------------------------------------------------------------
# Patched copies of the RTL and testbench
# -----------------------------------------------------------------------------

# Synthesis reads only the RTL copy (RTL_READY). The bench copy (READY)
# adds the testbench and a design.json that names the patched files, so
# that a bench change leaves the layouts as they are.

# Hunks of patch $(2) on rtl/ ($(1) is ~) or on every other file ($(1) is
# !~). The RTL patch also lists its new file in design.json, and that hunk
# goes to the bench copy. A new file's --- line may name /dev/null, so the
# +++ line below it decides.
patch_hunks = awk '{ if (previous ~ /^--- / && /^\+\+\+ /) keep = ($$2 $(1) "^b/rtl/"); \
  if (NR > 1 && keep) print previous; previous = $$0 } END { if (keep) print previous }' $(2)

# $(1): copy, $(2): patches, $(3): ~ or !~ as for patch_hunks
define apply_patches
	for patch in $(2); do \
	  $(call patch_hunks,$(3),$$patch) > $(1)/hunks.patch && \
	  patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $(1)/hunks.patch || exit 1; \
	done
	rm -f $(1)/hunks.patch
endef

$(ECO_SOURCE)/RTL_READY: $(ECO_DIR)/rtl.patch $(RELEASE_RTL_FILES)
	rm -rf $(ECO_SOURCE)/rtl
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	$(call apply_patches,$(ECO_SOURCE),$(ECO_DIR)/rtl.patch,~)
	touch $@

$(ECO_SOURCE)/READY: $(ECO_SOURCE)/RTL_READY $(ECO_PATCHES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json
	rm -rf $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json
	cp -r tb design.json $(ECO_SOURCE)/
	$(call apply_patches,$(ECO_SOURCE),$(ECO_PATCHES),!~)
	sed -i -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/tcam_|"$(ECO_SOURCE)/tb/tcam_|' $(ECO_SOURCE)/design.json
	touch $@

eco-source: $(ECO_SOURCE)/READY
.PHONY: eco-source

# -----------------------------------------------------------------------------
# Layout of the change
# -----------------------------------------------------------------------------

# The change runs on the routed release top and its netlist; the final
# stage, the GDS and the views are those of the release, on the change's
# folder
ECO_FLOW := $(FLOW_LIBRARY) flow/lib/eco.tcl flow/stages/eco.tcl flow/tcam_top/eco.tcl flow/tcam_top/setup.tcl \
  $(wildcard constraints/tcam_top/*.sdc)

eco_stage = mkdir -p $(ECO_RESULTS)/logs && FLOW_LEVEL=tcam_top FLOW_RESULTS=$(abspath $(ECO_RESULTS)) \
  FLOW_ECO=$(ECO_NAME) FLOW_ECO_START=$(abspath $(BUILD)/tcam_top)

$(ECO_RESULTS)/4_route.odb: $(ECO_RESULTS)/synth.v $(BUILD)/tcam_top/5_final.odb $(BUILD)/tcam_top/synth.v $(ECO_FLOW)
	$(eco_stage) $(PNR_EXE) -exit -threads $(THREADS) -log $(ECO_RESULTS)/logs/eco.log flow/stages/eco.tcl

$(ECO_RESULTS)/5_final.odb $(ECO_RESULTS)/5_final.def $(ECO_RESULTS)/5_final.v $(ECO_RESULTS)/5_final.spef &: \
    $(ECO_RESULTS)/4_route.odb $(FLOW_LIBRARY) flow/stages/finish.tcl flow/tcam_top/finish.tcl
	$(eco_stage) $(PNR_EXE) -exit -threads $(THREADS) -log $(ECO_RESULTS)/logs/finish.log flow/stages/finish.tcl

$(ECO_RESULTS)/5_final.gds: $(ECO_RESULTS)/5_final.def $(BUILD)/tcam_tile/5_final.gds flow/stages/gds.py
	$(KLAYOUT_EXE) -zz -r flow/stages/gds.py -rd design=tcam_top -rd def_file=$< -rd gds_file=$@ \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd "lef_files=$(stream_lefs_tcam_top)" \
	  -rd "cell_layouts=$(stream_gds_tcam_top)" -rd "allow_empty=fakeram.*" > $(ECO_RESULTS)/logs/gds.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/logs/gds.log; exit 1)

$(ECO_RESULTS)/views/views.done: $(ECO_RESULTS)/5_final.odb $(ECO_RESULTS)/5_final.spef $(FLOW_LIBRARY) \
    flow/stages/views.tcl $(wildcard constraints/tcam_top/*.sdc)
	lef=1; for corner in $(VIEW_CORNERS); do \
	  $(eco_stage) FLOW_CORNER=$$corner FLOW_WRITE_LEF=$$lef \
	    $(PNR_EXE) -exit -threads $(THREADS) -log $(ECO_RESULTS)/logs/views_$$corner.log flow/stages/views.tcl \
	    || exit 1; \
	  lef=0; \
	done
	touch $@

$(ECO_RESULTS)/reports/finish/layout.png: $(ECO_RESULTS)/5_final.def $(FLOW_LIBRARY) flow/stages/image.tcl
	mkdir -p $(@D)
	FLOW_LEVEL=tcam_top FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_IMAGE_STAGE=5_final QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=2400 \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/stages/image.tcl

eco-route: $(ECO_RESULTS)/4_route.odb
final-eco: $(ECO_RESULTS)/5_final.odb $(ECO_RESULTS)/5_final.gds $(ECO_RESULTS)/reports/finish/layout.png
views-eco: $(ECO_RESULTS)/views/views.done

# The hand-off also brings the bench copy up to date, which the change's
# sign-off reads, as release 1.3.1's does
handoff: eco-source

.PHONY: eco-route final-eco views-eco

# -----------------------------------------------------------------------------
# Frozen table
# -----------------------------------------------------------------------------

# The committed table lists the gates that the change removes; it is
# written again from the change's record
ECO_FROZEN := signoff/$(ECO_LEVEL).frozen.toml

eco-frozen: $(ECO_RESULTS)/4_route.odb scripts/eco_frozen.tcl
	tclsh scripts/eco_frozen.tcl $(BUILD)/tcam_top/5_final.def $(ECO_RESULTS)/reports/eco/changed_cells.txt $(ECO_FROZEN)

.PHONY: eco-frozen

# -----------------------------------------------------------------------------
# Proof of the count unit
# -----------------------------------------------------------------------------

# The outcome of a count at the clearing edge cannot be seen at the ports,
# so the counters are proved from any start state, on the patched unit
ECO_PROOF_DIR := $(ECO_RESULTS)/proof
ECO_TESTS     := $(ECO_RESULTS)/tests

# $(1): folder, $(2): count unit, $(3): exit status expected, $(4): line the log must hold
define eco_proof_run
	rm -rf $(1)
	mkdir -p $(1)
	sed -e 's|@PACKAGE@|$(abspath $(ECO_SOURCE))/rtl/tcam_pkg.sv|' -e 's|@UNIT@|$(abspath $(2))|' \
	  -e 's|@CHECK@|$(abspath $(ECO_DIR))/tcam_error_count_check.sv|' $(ECO_DIR)/error_count.sby > $(1)/error_count.sby
	cd $(1) && timeout 600 sby -f error_count.sby > sby.log 2>&1; \
	  status=$$?; grep -h 'DONE\|failed assertion' sby.log; echo "exit $$status"; \
	  test $$status -eq $(3) && grep -q '$(4)' sby.log
endef

check-error-count-proof: $(ECO_SOURCE)/READY $(ECO_DIR)/error_count.sby $(ECO_DIR)/tcam_error_count_check.sv
	$(call eco_proof_run,$(ECO_PROOF_DIR),$(ECO_SOURCE)/rtl/tcam_error_count.sv,0,successful proof by k-induction)

# The proof must fail on a unit whose clear drops a count at the same edge
test-check-error-count-proof: $(ECO_SOURCE)/READY $(ECO_DIR)/error_count.sby $(ECO_DIR)/tcam_error_count_check.sv \
    tests/cases/error_count_clear_wins.tcl
	tclsh tests/cases/error_count_clear_wins.tcl $(ECO_SOURCE)/rtl/tcam_error_count.sv $(ECO_TESTS)/clear_wins/tcam_error_count.sv
	$(call eco_proof_run,$(ECO_TESTS)/proof_clear_wins,$(ECO_TESTS)/clear_wins/tcam_error_count.sv,2,failed assertion tcam_error_count_check)

# The bench must reject its own model with the clear of ERROR_COUNT moved six
# core edges early, in the meeting case of the error_count run
ECO_WINDOW_TESTS := $(ECO_TESTS)/clear_window
ECO_BENCH_FILES   = $(ECO_RTL_FILES) $(addprefix $(ECO_SOURCE)/tb/,models/tcam_sram_fault.sv \
  models/fakeram_256x128.sv models/ICGx1_ASAP7_75t_R.sv tcam_model.sv)

test-bench-clear-window: $(ECO_SOURCE)/READY tests/cases/error_count_window_early.tcl
	tclsh tests/cases/error_count_window_early.tcl $(ECO_SOURCE)/tb/tcam_tb.sv $(ECO_WINDOW_TESTS)/tcam_tb.sv 6
	printf '%s\n' $(abspath $(ECO_BENCH_FILES) $(ECO_WINDOW_TESTS)/tcam_tb.sv) > $(ECO_WINDOW_TESTS)/sources.f
	cd $(ECO_WINDOW_TESTS) && $(subst @TOP@,tcam_tb,$(subst @SOURCES@,sources.f,$(SIM_RTL_COMMAND))) \
	  +test=error_count +seed=14 > simulation.log 2>&1; \
	  grep -m 3 'BENCH ERROR' simulation.log; \
	  grep -q '^BENCH FAIL' simulation.log && grep -q 'of the meeting case: ERROR_COUNT read' simulation.log \
	  && echo "seen to fail: $(ECO_WINDOW_TESTS)/simulation.log"

.PHONY: check-error-count-proof test-check-error-count-proof test-bench-clear-window

# -----------------------------------------------------------------------------
# Checks of the changed top
# -----------------------------------------------------------------------------

# The release's own checks on the changed top: scan shift through every
# chain with the change's chain lengths, known outputs after reset on its
# RTL and netlist, flat timing with the tiles, the SLVT share, the summed
# drop on both workloads and the drop by tile. Their seen-to-fail cases run
# on the release, with the same scripts.
ECO_CHECKS       := $(CHECK_DIR)/$(ECO_LEVEL)
ECO_SIGNOFF      := $(SIGNOFF_OUT)/$(ECO_LEVEL)
ECO_CHAIN_REPORT := $(ECO_RESULTS)/reports/eco/scan_chains.rpt
ECO_RTL_FILES     = $(ECO_SOURCE)/rtl/tcam_pkg.sv $(filter-out %/tcam_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

check-scan-eco: $(ECO_SOURCE)/READY
	$(call scan_check,tcam_top,$(ECO_RESULTS)/5_final.v $(TILE_NETLIST),$(ECO_CHECKS)/scan,$(TOP_SCAN_ARGUMENTS) \
	  report=$(ECO_CHAIN_REPORT) package=$(ECO_SOURCE)/rtl/tcam_pkg.sv "sources=$(ECO_SOURCE)/rtl/tcam_pkg.sv $(MEMORY_MODELS) scripts/scan_shift_tb.sv")

check-reset-x-eco: $(ECO_SOURCE)/READY
	$(call reset_check,tcam_top,reset_x_top_tb,$(call TOP_RESET_SOURCES,$(ECO_RTL_FILES)),,$(CLOCK_GATE_MODEL),$(SIM_RTL_COMMAND),$(ECO_CHECKS)/reset_x)

check-reset-x-netlist-eco: $(ECO_SOURCE)/READY
	$(call reset_check,tcam_top,reset_x_top_tb,$(call TOP_RESET_SOURCES,$(ECO_SOURCE)/rtl/tcam_pkg.sv),$(ECO_RESULTS)/5_final.v $(TILE_NETLIST),$(CELL_MODELS),$(SIM_NETLIST_COMMAND),$(ECO_CHECKS)/reset_x_netlist)

check-flat-timing-eco:
	$(MAKE) check-flat-timing FLAT_TOP_RUN=$(ECO_LEVEL) FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing

check-slvt-eco:
	$(call slvt_check,signoff_tcam_top=$(ECO_SIGNOFF) flow_tcam_top=$(ECO_RESULTS))

check-ir-sum-eco:
	$(call ir_sum_check,$(IR_REPORT_tcam_tile),$(ECO_SIGNOFF))

ir-by-instance-eco:
	$(call ir_by_instance,$(ECO_SIGNOFF),$(ECO_CHECKS)/ir_by_instance.txt)

# The changed top at the tiles' BIST power, as for the release
ECO_BIST_OUT    := $(SIGNOFF_OUT)/$(ECO_LEVEL).bist
ECO_BIST_CONFIG := $(SIGNOFF_OUT)/$(ECO_LEVEL)_bist.toml

signoff-bist-drop-eco:
	python3 scripts/bist_power_config.py config signoff/$(ECO_LEVEL).toml $(ECO_LEVEL) $(BIST_TILE_OUT)/report.json \
	  > $(ECO_BIST_CONFIG)
	$(SIGNOFF_EXE) run $(ECO_BIST_CONFIG) -D workload=$(BIST_WORKLOAD) --only power,ir -j $(THREADS) \
	  --out $(ECO_BIST_OUT)
	python3 scripts/bist_power_config.py window $(ECO_BIST_OUT)
	$(call ir_sum_check,$(BIST_TILE_OUT),$(ECO_BIST_OUT))

# The memory pin checks of the bench fail on the memory enable mutants of
# the patched RTL
test-bench-ram-enables-eco: $(ECO_SOURCE)/READY
	$(call bench_enables_check,$(ECO_SOURCE)/design.json,signoff/$(ECO_LEVEL).toml,$(ECO_CHECKS)/ram_enables)

signoff-checks-eco: check-scan-eco check-reset-x-eco check-reset-x-netlist-eco check-flat-timing-eco check-slvt-eco \
    check-ir-sum-eco ir-by-instance-eco check-error-count-proof test-check-error-count-proof test-bench-clear-window \
    equiv-eco test-equiv-eco test-bench-ram-enables-eco

.PHONY: check-scan-eco check-reset-x-eco check-reset-x-netlist-eco check-flat-timing-eco check-slvt-eco \
  check-ir-sum-eco ir-by-instance-eco signoff-bist-drop-eco test-bench-ram-enables-eco signoff-checks-eco

# The spine of release 1.1 with the change's cells in colour, drawn from the
# layout as it stands
doc/images/spine_change.png: $(abspath $(ECO_RESULTS)/5_final.def $(BUILD)/tcam_tile/views/tcam_tile.lef) \
    $(FLOW_LIBRARY) flow/stages/unit_image.tcl
	mkdir -p doc/images
	FLOW_LEVEL=tcam_top FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_IMAGE_STAGE=5_final FLOW_IMAGE_KIND=change \
	  QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=1400 \
	  $(OPENROAD_EXE) -gui -exit -no_splash -threads $(THREADS) flow/stages/unit_image.tcl

# Slack of the change's own paths at SS and FF in functional mode
$(ECO_RESULTS)/reports/eco_paths/change_paths.rpt: $(ECO_RESULTS)/5_final.odb $(ECO_RESULTS)/5_final.spef \
    $(FLOW_LIBRARY) flow/stages/eco_paths.tcl
	$(eco_stage) $(PNR_EXE) -exit -threads $(THREADS) -log $(ECO_RESULTS)/logs/eco_paths.log flow/stages/eco_paths.tcl

eco-paths: $(ECO_RESULTS)/reports/eco_paths/change_paths.rpt
.PHONY: eco-paths

# =============================================================================
# Release 1.3.1: SHADOW_ERROR slots as a metal-only change
# =============================================================================

# The change runs on release 1.3's routed top (make GRADE=1200 SPARES=1). Its
# RTL is release 1.1's patched copy with the slots patch on top.
SLOTS_NAME    := shadow_slots
SLOTS_LEVEL   := tcam_top_$(SLOTS_NAME)
SLOTS_DIR     := eco/$(SLOTS_NAME)
SLOTS_SOURCE  := $(BUILD)/eco/$(SLOTS_NAME)/src
SLOTS_RESULTS := $(BUILD)/$(SLOTS_LEVEL)
SLOTS_START   := $(BUILD)/tcam_top
SLOTS_PATCHES := $(SLOTS_DIR)/rtl.patch $(wildcard $(SLOTS_DIR)/tb.patch)

# -----------------------------------------------------------------------------
# Patched copies of the RTL and testbench
# -----------------------------------------------------------------------------

$(SLOTS_SOURCE)/RTL_READY: $(SLOTS_DIR)/rtl.patch $(ECO_SOURCE)/RTL_READY
	rm -rf $(SLOTS_SOURCE)/rtl
	mkdir -p $(SLOTS_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(SLOTS_SOURCE)/
	$(call apply_patches,$(SLOTS_SOURCE),$(SLOTS_DIR)/rtl.patch,~)
	touch $@

$(SLOTS_SOURCE)/READY: $(SLOTS_SOURCE)/RTL_READY $(SLOTS_PATCHES) $(ECO_SOURCE)/READY
	rm -rf $(SLOTS_SOURCE)/tb $(SLOTS_SOURCE)/design.json
	cp -r $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $(SLOTS_SOURCE)/
	$(call apply_patches,$(SLOTS_SOURCE),$(SLOTS_PATCHES),!~)
	sed -i -e 's|"$(ECO_SOURCE)/|"$(SLOTS_SOURCE)/|' $(SLOTS_SOURCE)/design.json
	touch $@

# The sign-off design of the change, at the grade's core period
SLOTS_DESIGN := $(BUILD)/design/$(SLOTS_LEVEL).json

$(SLOTS_DESIGN): design.json $(SLOTS_SOURCE)/READY scripts/grade_design.py constraints/grades/$(GRADE).sdc
	mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(SLOTS_SOURCE)/design.json $(SLOTS_SOURCE) \
	  constraints/grades/$(GRADE).sdc $@

slots-source: $(SLOTS_SOURCE)/READY $(SLOTS_DESIGN)
.PHONY: slots-source

# -----------------------------------------------------------------------------
# Spare masters
# -----------------------------------------------------------------------------

# The masters of the release's spare gates, ties and flops aside, are the
# only cells that the change's logic may take
SLOTS_SPARE_MASTERS := $(SLOTS_RESULTS)/spare_masters.txt

$(SLOTS_SPARE_MASTERS): $(SLOTS_START)/5_final.def
	mkdir -p $(@D)
	awk '/^COMPONENTS/, /^END COMPONENTS/ { if ($$1 == "-" && $$2 ~ /^spare_/ && $$3 !~ /^(TIE|SDF|DFF)/) print $$3 }' \
	  $< | sort -u > $@
	test -s $@ || (echo "no spare gate in $<"; exit 1)

# -----------------------------------------------------------------------------
# Layout of the change
# -----------------------------------------------------------------------------

# Spares take the change's gates and flops, only their nets are routed, and
# the final netlist, parasitics and GDS are written from the result
SLOTS_FLOW := $(FLOW_LIBRARY) flow/stages/metal_eco.tcl flow/tcam_top/shadow_slots.tcl flow/tcam_top/setup.tcl \
  $(wildcard constraints/tcam_top/*.sdc) $(GRADE_SDC)

slots_stage = mkdir -p $(SLOTS_RESULTS)/logs && FLOW_LEVEL=tcam_top FLOW_RESULTS=$(abspath $(SLOTS_RESULTS)) \
  FLOW_ECO=$(SLOTS_NAME) FLOW_ECO_START=$(abspath $(SLOTS_START)) \
  FLOW_ECO_DELTA=$(abspath $(SLOTS_RESULTS)/delta/delta.v)

$(SLOTS_RESULTS)/5_final.odb $(SLOTS_RESULTS)/5_final.def $(SLOTS_RESULTS)/5_final.v $(SLOTS_RESULTS)/5_final.spef &: \
    $(SLOTS_RESULTS)/delta/delta.v $(SLOTS_START)/5_final.odb $(SLOTS_FLOW)
	$(slots_stage) $(PNR_EXE) -exit -threads $(THREADS) -log $(SLOTS_RESULTS)/logs/metal_eco.log \
	  flow/stages/metal_eco.tcl

$(SLOTS_RESULTS)/5_final.gds: $(SLOTS_RESULTS)/5_final.def $(BUILD)/tcam_tile/5_final.gds flow/stages/gds.py
	$(KLAYOUT_EXE) -zz -r flow/stages/gds.py -rd design=tcam_top -rd def_file=$< -rd gds_file=$@ \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd "lef_files=$(stream_lefs_tcam_top)" \
	  -rd "cell_layouts=$(stream_gds_tcam_top)" -rd "allow_empty=fakeram.*" > $(SLOTS_RESULTS)/logs/gds.log 2>&1 \
	  || (tail -20 $(SLOTS_RESULTS)/logs/gds.log; exit 1)

final-slots: $(SLOTS_RESULTS)/5_final.odb $(SLOTS_RESULTS)/5_final.gds
.PHONY: final-slots

$(SLOTS_RESULTS)/views/views.done: $(SLOTS_RESULTS)/5_final.odb $(SLOTS_RESULTS)/5_final.spef $(FLOW_LIBRARY) \
    flow/stages/views.tcl $(wildcard constraints/tcam_top/*.sdc) $(GRADE_SDC)
	lef=1; for corner in $(VIEW_CORNERS); do \
	  $(slots_stage) FLOW_CORNER=$$corner FLOW_WRITE_LEF=$$lef \
	    $(PNR_EXE) -exit -threads $(THREADS) -log $(SLOTS_RESULTS)/logs/views_$$corner.log flow/stages/views.tcl \
	    || exit 1; \
	  lef=0; \
	done
	touch $@

views-slots: $(SLOTS_RESULTS)/views/views.done
.PHONY: views-slots

# -----------------------------------------------------------------------------
# Hand-off and sign-off of the change
# -----------------------------------------------------------------------------

# The views that the chip takes of release 1.3.1, as make handoff writes
# release 1.1's: the changed top with release 1.3's tile
SLOTS_HANDOFF := $(BUILD)/handoff_1.3.1
SLOTS_CHECKS  := $(CHECK_DIR)/$(SLOTS_LEVEL)
SLOTS_SIGNOFF := $(SIGNOFF_OUT)/$(SLOTS_LEVEL)

slots-handoff: final-slots views-slots final-tcam_tile views-tcam_tile slots-source synth-slots
	$(call handoff_views,$(SLOTS_RESULTS),$(SLOTS_HANDOFF))

# The sign-off command on the changed top, its BIST workload, and the
# release's own checks on it
slots-signoff: slots-handoff
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/$(SLOTS_LEVEL).toml --out $(SLOTS_SIGNOFF)
	$(MAKE) signoff-bist-drop-slots
	$(MAKE) slots-checks

SLOTS_BIST_OUT    := $(SIGNOFF_OUT)/$(SLOTS_LEVEL).bist
SLOTS_BIST_CONFIG := $(SIGNOFF_OUT)/$(SLOTS_LEVEL)_bist.toml

signoff-bist-drop-slots:
	python3 scripts/bist_power_config.py config signoff/$(SLOTS_LEVEL).toml $(SLOTS_LEVEL) $(BIST_TILE_OUT)/report.json \
	  > $(SLOTS_BIST_CONFIG)
	$(SIGNOFF_EXE) run $(SLOTS_BIST_CONFIG) -D workload=$(BIST_WORKLOAD) --only power,ir -j $(THREADS) \
	  --out $(SLOTS_BIST_OUT)
	python3 scripts/bist_power_config.py window $(SLOTS_BIST_OUT)
	$(call ir_sum_check,$(BIST_TILE_OUT),$(SLOTS_BIST_OUT))

# Scan shift through every chain with release 1.3's chains, which the change
# keeps; known outputs after reset on the patched RTL and the final netlist;
# flat timing with the tiles; the SLVT share; the drop sums and the drop by
# tile; the equivalence proof and its failing case; the bench's failure on the memory
# enable mutants; the spares with the change's own named as used
SLOTS_RTL_FILES = $(SLOTS_SOURCE)/rtl/tcam_pkg.sv $(filter-out %/tcam_pkg.sv,$(sort $(wildcard $(SLOTS_SOURCE)/rtl/*.sv)))

check-scan-slots: $(SLOTS_SOURCE)/READY
	$(call scan_check,tcam_top,$(SLOTS_RESULTS)/5_final.v $(TILE_NETLIST),$(SLOTS_CHECKS)/scan,$(TOP_SCAN_ARGUMENTS) \
	  report=$(TOP_CHAIN_REPORT) package=$(SLOTS_SOURCE)/rtl/tcam_pkg.sv "sources=$(SLOTS_SOURCE)/rtl/tcam_pkg.sv $(MEMORY_MODELS) scripts/scan_shift_tb.sv")

check-reset-x-slots: $(SLOTS_SOURCE)/READY
	$(call reset_check,tcam_top,reset_x_top_tb,$(call TOP_RESET_SOURCES,$(SLOTS_RTL_FILES)),,$(CLOCK_GATE_MODEL),$(SIM_RTL_COMMAND),$(SLOTS_CHECKS)/reset_x)

check-reset-x-netlist-slots: $(SLOTS_SOURCE)/READY
	$(call reset_check,tcam_top,reset_x_top_tb,$(call TOP_RESET_SOURCES,$(SLOTS_SOURCE)/rtl/tcam_pkg.sv),$(SLOTS_RESULTS)/5_final.v $(TILE_NETLIST),$(CELL_MODELS),$(SIM_NETLIST_COMMAND),$(SLOTS_CHECKS)/reset_x_netlist)

check-flat-timing-slots:
	$(MAKE) check-flat-timing FLAT_TOP_RUN=$(SLOTS_LEVEL) FLAT_TIMING_DIR=$(SLOTS_CHECKS)/flat_timing

check-slvt-slots:
	$(call slvt_check,signoff_tcam_top=$(SLOTS_SIGNOFF) flow_tcam_top=$(SLOTS_RESULTS))

check-ir-sum-slots:
	$(call ir_sum_check,$(IR_REPORT_tcam_tile),$(SLOTS_SIGNOFF))

ir-by-instance-slots:
	$(call ir_by_instance,$(SLOTS_SIGNOFF),$(SLOTS_CHECKS)/ir_by_instance.txt)

# The memory pin checks of the bench fail on the memory enable mutants of
# the patched RTL
test-bench-ram-enables-slots: $(SLOTS_DESIGN)
	$(call bench_enables_check,$(SLOTS_DESIGN),signoff/$(SLOTS_LEVEL).toml,$(SLOTS_CHECKS)/ram_enables)

report-spares-slots: $(SLOTS_RESULTS)/5_final.odb
	$(MAKE) report-spares-tcam_top FLOW_CHECK_INPUT=$(SLOTS_RESULTS)/5_final.odb \
	  SPARES_USED="$$(cat $(SLOTS_RESULTS)/reports/metal_eco/spares_used.txt)"

# The change's abstract against release 1.3's: a metal-only change keeps
# pins, outline and obstructions
compare-abstract-slots: slots-handoff
	$(call abstract_compare,$(HANDOFF)/tcam_top.lef,$(SLOTS_HANDOFF)/tcam_top.lef)

# The masks that the change touched: each routing layer on which a net's
# wiring differs from release 1.3's, with the count of such nets
changed-masks-slots: $(SLOTS_RESULTS)/5_final.def scripts/changed_masks.py
	python3 scripts/changed_masks.py $(SLOTS_START)/5_final.def $(SLOTS_RESULTS)/5_final.def \
	  > $(SLOTS_RESULTS)/reports/metal_eco/changed_masks.txt
	cat $(SLOTS_RESULTS)/reports/metal_eco/changed_masks.txt

slots-checks: changed-masks-slots check-scan-slots check-reset-x-slots check-reset-x-netlist-slots check-flat-timing-slots check-slvt-slots \
    check-ir-sum-slots ir-by-instance-slots equiv-slots test-equiv-slots test-bench-ram-enables-slots report-spares-slots \
    compare-abstract-slots

.PHONY: slots-handoff slots-signoff signoff-bist-drop-slots check-scan-slots check-reset-x-slots \
  check-reset-x-netlist-slots check-flat-timing-slots check-slvt-slots check-ir-sum-slots ir-by-instance-slots \
  test-bench-ram-enables-slots report-spares-slots compare-abstract-slots changed-masks-slots slots-checks
