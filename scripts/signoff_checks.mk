# =============================================================================
# signoff_checks.mk  Flat timing, SLVT share, IR drop sum and by tile
# =============================================================================

include tools/signoff_checks.mk

SIGNOFF_OUT      := $(BUILD)/signoff
SIGNOFF_CHECKS   := $(BUILD)/checks
SIGNOFF_TESTS    := $(SIGNOFF_CHECKS)/signoff_tests

# $(1): log of a check that must fail, $(2): the line that it must give
expect_check_failure = status=$$?; sed -n '/^  \|^FAIL/p' $(1); \
  test $$status -ne 0 && grep -q -- '$(2)' $(1) && echo "seen to fail: $(1)"

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# The kit's three flavours at each corner, then the memory's typical view
FLAT_VT        := LVT RVT SLVT
FLAT_CORNERS   := SS FF
FLAT_MODES     := func mbist shift
FLAT_TILES     := u_tile_sw u_tile_nw u_tile_se u_tile_ne
FLAT_MIRRORED  := u_tile_sw u_tile_nw
PHYSICAL_CELLS := TAPCELL_* FILLER* DECAP*

flat_liberty = $(foreach vt,$(FLAT_VT),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)

# Folders that hold the levels' sign-off outputs and layouts, which may
# be copies
FLAT_SIGNOFF ?= $(SIGNOFF_OUT)
FLAT_LAYOUT  ?= $(BUILD)
FLAT_TOP_RUN ?= tcam_top

# $(1): output folder, $(2): top constraints with @MODE@, $(3): modes,
# $(4): corners
flat_timing = tclsh scripts/check_flat_timing.tcl "command=$(FLAT_TIMING_COMMAND)" out=$(1) \
  top=tcam_top top_signoff=$(FLAT_SIGNOFF)/$(FLAT_TOP_RUN) top_flow=$(FLAT_LAYOUT)/$(FLAT_TOP_RUN) \
  block=tcam_tile block_signoff=$(FLAT_SIGNOFF)/tcam_tile block_flow=$(FLAT_LAYOUT)/tcam_tile \
  "instances=$(FLAT_TILES)" "mirrored=$(FLAT_MIRRORED)" sdc=$(2) \
  "block_sdc=constraints/tcam_tile/@MODE@.sdc constraints/tcam_tile/common.sdc" \
  "macros=fakeram_256x128" "physical=$(PHYSICAL_CELLS)" "modes=$(3)" "corners=$(4)" \
  "setup=$(FLAT_TIMING_SETUP)" \
  $(foreach corner,$(4),"liberty_$(corner)=$(strip $(call flat_liberty,$(corner)))")

FLAT_TIMING_DIR   ?= $(SIGNOFF_CHECKS)/flat_timing
FLAT_TIMING_TESTS := $(SIGNOFF_TESTS)/flat_timing

check-flat-timing:
	$(call flat_timing,$(FLAT_TIMING_DIR),constraints/tcam_top/@MODE@.sdc,$(FLAT_MODES),$(FLAT_CORNERS))

# The check must reject the functional constraints with core_clk at 0.5 ns,
# the same with reg_clk held still, tile parasitics that lack one net, a
# tile netlist whose module has another name, and constraints that leave
# no timed endpoint in u_tile_ne
test-check-flat-timing:
	tclsh tests/cases/sdc_changed.tcl constraints/tcam_top/func.sdc $(FLAT_TIMING_TESTS)/short_period/func.sdc \
	  period core_clk 500
	$(call flat_timing,$(FLAT_TIMING_TESTS)/short_period/run,$(FLAT_TIMING_TESTS)/short_period/@MODE@.sdc,func,SS) \
	  > $(FLAT_TIMING_TESTS)/short_period.log 2>&1; \
	  $(call expect_check_failure,$(FLAT_TIMING_TESTS)/short_period.log,func SS: slack: func SS setup WNS -)
	tclsh tests/cases/sdc_changed.tcl constraints/tcam_top/func.sdc $(FLAT_TIMING_TESTS)/still_clock/func.sdc \
	  line 'set_case_analysis 0 [get_ports reg_clk]'
	$(call flat_timing,$(FLAT_TIMING_TESTS)/still_clock/run,$(FLAT_TIMING_TESTS)/still_clock/@MODE@.sdc,func,SS) \
	  > $(FLAT_TIMING_TESTS)/still_clock.log 2>&1; \
	  $(call expect_check_failure,$(FLAT_TIMING_TESTS)/still_clock.log,func endpoints: endpoints: [0-9]* unconstrained endpoints)
	tclsh tests/cases/spef_net_removed.tcl $(SIGNOFF_OUT)/tcam_tile $(BUILD)/tcam_tile $(FLAT_TIMING_TESTS)/net_removed/tcam_tile.spef
	$(call flat_timing,$(FLAT_TIMING_TESTS)/net_removed/run,constraints/tcam_top/@MODE@.sdc,func,SS) \
	  block_parasitics=$(FLAT_TIMING_TESTS)/net_removed/tcam_tile.spef > $(FLAT_TIMING_TESTS)/net_removed.log 2>&1; \
	  $(call expect_check_failure,$(FLAT_TIMING_TESTS)/net_removed.log,func SS: parasitics: 4 loaded drivers lack parasitics)
	tclsh tests/cases/netlist_changed.tcl rename $(SIGNOFF_OUT)/tcam_tile $(BUILD)/tcam_tile $(FLAT_TIMING_TESTS)/renamed/tcam_tile.v
	$(call flat_timing,$(FLAT_TIMING_TESTS)/renamed/run,constraints/tcam_top/@MODE@.sdc,func,SS) \
	  block_netlist=$(FLAT_TIMING_TESTS)/renamed/tcam_tile.v > $(FLAT_TIMING_TESTS)/renamed.log 2>&1; \
	  $(call expect_check_failure,$(FLAT_TIMING_TESTS)/renamed.log,func SS: link: 4 instances of tcam_tile have no library cell and no module)
	tclsh tests/cases/sdc_changed.tcl constraints/tcam_top/func.sdc $(FLAT_TIMING_TESTS)/tile_untimed/func.sdc \
	  line 'set_false_path -to [get_cells u_tile_ne/*]'
	$(call flat_timing,$(FLAT_TIMING_TESTS)/tile_untimed/run,$(FLAT_TIMING_TESTS)/tile_untimed/@MODE@.sdc,func,SS) \
	  > $(FLAT_TIMING_TESTS)/tile_untimed.log 2>&1; \
	  $(call expect_check_failure,$(FLAT_TIMING_TESTS)/tile_untimed.log,func SS: by part: setup: no timed endpoint in u_tile_ne)

.PHONY: check-flat-timing test-check-flat-timing

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

SLVT_LEVELS := tcam_tile tcam_top
SLVT_TESTS  := $(SIGNOFF_TESTS)/slvt

# $(1): more arguments
slvt_check = tclsh scripts/check_slvt.tcl "levels=$(SLVT_LEVELS)" limit=35 "physical=$(PHYSICAL_CELLS)" \
  $(foreach level,$(SLVT_LEVELS),signoff_$(level)=$(SIGNOFF_OUT)/$(level) flow_$(level)=$(BUILD)/$(level)) $(1)

check-slvt:
	$(slvt_check)

# The check must reject a tile netlist whose cells are all made SLVT, and
# one with a line that is no netlist statement
test-check-slvt:
	tclsh tests/cases/netlist_changed.tcl slvt $(SIGNOFF_OUT)/tcam_tile $(BUILD)/tcam_tile $(SLVT_TESTS)/all_slvt.v
	$(call slvt_check,netlist_tcam_tile=$(SLVT_TESTS)/all_slvt.v) > $(SLVT_TESTS)/all_slvt.log 2>&1; \
	  $(call expect_check_failure,$(SLVT_TESTS)/all_slvt.log,tcam_tile: SLVT share 100.0 % .* over 35 %)
	tclsh tests/cases/netlist_changed.tcl garble $(SIGNOFF_OUT)/tcam_tile $(BUILD)/tcam_tile $(SLVT_TESTS)/garbled.v
	$(call slvt_check,netlist_tcam_tile=$(SLVT_TESTS)/garbled.v) > $(SLVT_TESTS)/garbled.log 2>&1; \
	  $(call expect_check_failure,$(SLVT_TESTS)/garbled.log,tcam_tile: line [0-9]* is not read)

.PHONY: check-slvt test-check-slvt

# -----------------------------------------------------------------------------
# Summed IR drop
# -----------------------------------------------------------------------------

# Sign-off output folders whose reports give each level's drop
IR_REPORT_tcam_tile ?= $(SIGNOFF_OUT)/tcam_tile
IR_REPORT_tcam_top  ?= $(SIGNOFF_OUT)/tcam_top
IR_TESTS            := $(SIGNOFF_TESTS)/ir_sum

# $(1): tile report folder, $(2): top report folder
ir_sum_check = tclsh scripts/check_ir_sum.tcl "levels=tcam_tile tcam_top" limit=3 \
  report_tcam_tile=$(1) report_tcam_top=$(2)

check-ir-sum:
	$(call ir_sum_check,$(IR_REPORT_tcam_tile),$(IR_REPORT_tcam_top))

# The check must pass a top report copy with 1 % on each rail, and reject
# one with VDD at 2.8 % and one with no VSS figure
test-check-ir-sum:
	tclsh tests/cases/ir_report_drop.tcl $(IR_REPORT_tcam_top) $(IR_TESTS)/low_drop VDD=1.0 VSS=1.0
	$(call ir_sum_check,$(IR_REPORT_tcam_tile),$(IR_TESTS)/low_drop) > $(IR_TESTS)/low_drop.log 2>&1 \
	  || (cat $(IR_TESTS)/low_drop.log; exit 1)
	tclsh tests/cases/ir_report_drop.tcl $(IR_REPORT_tcam_top) $(IR_TESTS)/high_drop VDD=2.8 VSS=1.0
	$(call ir_sum_check,$(IR_REPORT_tcam_tile),$(IR_TESTS)/high_drop) > $(IR_TESTS)/high_drop.log 2>&1; \
	  $(call expect_check_failure,$(IR_TESTS)/high_drop.log,VDD: .* over 3 %)
	tclsh tests/cases/ir_report_drop.tcl $(IR_REPORT_tcam_top) $(IR_TESTS)/no_figure VDD=1.0 VSS=remove
	$(call ir_sum_check,$(IR_REPORT_tcam_tile),$(IR_TESTS)/no_figure) > $(IR_TESTS)/no_figure.log 2>&1; \
	  $(call expect_check_failure,$(IR_TESTS)/no_figure.log,tcam_top: no drop figure for VSS)

.PHONY: check-ir-sum test-check-ir-sum

# -----------------------------------------------------------------------------
# Drop on the BIST workload
# -----------------------------------------------------------------------------

# The BIST run draws more than the functional workload. Both levels take
# power over the March window, which the bench prints as two figures that
# the generated configurations name. The top takes each tile at the power of
# the tile's own BIST run, which its configuration gives the sign-off
# command as the tile's macro power. Each run is then held to the window.
BIST_WORKLOAD    := test=bist,seed=6
BIST_TILE_OUT    := $(SIGNOFF_OUT)/tcam_tile.bist
BIST_TOP_OUT     := $(SIGNOFF_OUT)/tcam_top.bist
BIST_TILE_CONFIG := $(SIGNOFF_OUT)/tcam_tile_bist.toml
BIST_TOP_CONFIG  := $(SIGNOFF_OUT)/tcam_top_bist.toml

# The tile's BIST run, which the tops take as their tiles' power
define bist_tile_run
	mkdir -p $(SIGNOFF_OUT)
	python3 scripts/bist_power_config.py config signoff/$(CONFIG_tcam_tile).toml $(CONFIG_tcam_tile) \
	  > $(BIST_TILE_CONFIG)
	$(SIGNOFF_EXE) run $(BIST_TILE_CONFIG) -D workload=$(BIST_WORKLOAD) --only power,ir -j $(THREADS) \
	  --out $(BIST_TILE_OUT)
	python3 scripts/bist_power_config.py window $(BIST_TILE_OUT)
endef

signoff-bist-drop:
	$(bist_tile_run)
	python3 scripts/bist_power_config.py config signoff/$(CONFIG_tcam_top).toml $(CONFIG_tcam_top) \
	  $(BIST_TILE_OUT)/report.json > $(BIST_TOP_CONFIG)
	$(SIGNOFF_EXE) run $(BIST_TOP_CONFIG) -D workload=$(BIST_WORKLOAD) --only power,ir -j $(THREADS) \
	  --out $(BIST_TOP_OUT)
	python3 scripts/bist_power_config.py window $(BIST_TOP_OUT)
	$(call ir_sum_check,$(BIST_TILE_OUT),$(BIST_TOP_OUT))

# The window check must reject the tile's BIST run with the bench's window
# figures taken out of its log, and with them moved off the span that the
# power check simulated
BIST_WINDOW_TESTS := $(SIGNOFF_TESTS)/bist_window

test-bist-window:
	tclsh tests/cases/bist_window_changed.tcl $(BIST_TILE_OUT) $(BIST_WINDOW_TESTS)/removed removed
	python3 scripts/bist_power_config.py window $(BIST_WINDOW_TESTS)/removed > $(BIST_WINDOW_TESTS)/removed.log 2>&1; \
	  status=$$?; cat $(BIST_WINDOW_TESTS)/removed.log; \
	  test $$status -ne 0 && grep -q 'gives 0 march_start_ns figures, expected one: no March window' \
	  $(BIST_WINDOW_TESTS)/removed.log && echo "seen to fail: $(BIST_WINDOW_TESTS)/removed.log"
	tclsh tests/cases/bist_window_changed.tcl $(BIST_TILE_OUT) $(BIST_WINDOW_TESTS)/moved moved
	python3 scripts/bist_power_config.py window $(BIST_WINDOW_TESTS)/moved > $(BIST_WINDOW_TESTS)/moved.log 2>&1; \
	  status=$$?; cat $(BIST_WINDOW_TESTS)/moved.log; \
	  test $$status -ne 0 && grep -q 'not the March window' $(BIST_WINDOW_TESTS)/moved.log \
	  && echo "seen to fail: $(BIST_WINDOW_TESTS)/moved.log"

signoff-checks: test-bist-window

.PHONY: signoff-bist-drop test-bist-window

# -----------------------------------------------------------------------------
# IR drop by tile
# -----------------------------------------------------------------------------

# Sign-off output folder of the top, and the table written from it
IR_INSTANCE_REPORT ?= $(SIGNOFF_OUT)/tcam_top
IR_INSTANCE_TABLE  ?= $(SIGNOFF_CHECKS)/ir_by_instance.txt
IR_INSTANCE_TESTS  := $(SIGNOFF_TESTS)/ir_by_instance

# $(1): sign-off output folder, $(2): table
ir_by_instance = tclsh scripts/ir_by_instance.tcl folder=$(1) out=$(2) supply=0.7 power=VDD ground=VSS \
  "instances=$(FLAT_TILES)" "mirrored=$(FLAT_MIRRORED)"

ir-by-instance:
	$(call ir_by_instance,$(IR_INSTANCE_REPORT),$(IR_INSTANCE_TABLE))

# The table must not be written from voltages without the lines of
# u_tile_ne on VSS, with a VDD line cut short, or without the VSS file
test-ir-by-instance:
	tclsh tests/cases/ir_voltage_changed.tcl $(IR_INSTANCE_REPORT) $(IR_INSTANCE_TESTS)/tile_removed remove VSS u_tile_ne
	$(call ir_by_instance,$(IR_INSTANCE_TESTS)/tile_removed,$(IR_INSTANCE_TESTS)/tile_removed.txt) \
	  > $(IR_INSTANCE_TESTS)/tile_removed.log 2>&1; \
	  $(call expect_check_failure,$(IR_INSTANCE_TESTS)/tile_removed.log,VSS: no terminal of u_tile_ne)
	tclsh tests/cases/ir_voltage_changed.tcl $(IR_INSTANCE_REPORT) $(IR_INSTANCE_TESTS)/garbled garble VDD
	$(call ir_by_instance,$(IR_INSTANCE_TESTS)/garbled,$(IR_INSTANCE_TESTS)/garbled.txt) \
	  > $(IR_INSTANCE_TESTS)/garbled.log 2>&1; \
	  $(call expect_check_failure,$(IR_INSTANCE_TESTS)/garbled.log,VDD.voltage.csv line [0-9]* does not read)
	tclsh tests/cases/ir_voltage_changed.tcl $(IR_INSTANCE_REPORT) $(IR_INSTANCE_TESTS)/missing missing VSS
	$(call ir_by_instance,$(IR_INSTANCE_TESTS)/missing,$(IR_INSTANCE_TESTS)/missing.txt) \
	  > $(IR_INSTANCE_TESTS)/missing.log 2>&1; \
	  $(call expect_check_failure,$(IR_INSTANCE_TESTS)/missing.log,cannot read .*VSS.voltage.csv)

signoff-checks: ir-by-instance test-ir-by-instance

.PHONY: ir-by-instance test-ir-by-instance
