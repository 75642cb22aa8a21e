# ============================================================================
# checks.mk  Scan shift and reset checks of both levels
# ============================================================================

include tools/checks.mk

CHECK_DIR := $(BUILD)/checks

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The kit's cell models, read where they lie, and the project's memory model
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v)
CLOCK_GATE_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
MEMORY_MODELS    := tb/models/tcam_sram_fault.sv tb/models/fakeram_256x128.sv

TILE_NETLIST      := $(BUILD)/tcam_tile/5_final.v
TILE_CHAIN_REPORT := $(BUILD)/tcam_tile/reports/place/scan_chains.rpt
TOP_CHAIN_REPORT  := $(BUILD)/tcam_top/reports/place/scan_chains.rpt

# The top's final netlist once it is newer than the placed one
TOP_NETLIST ?= $(if $(shell test $(BUILD)/tcam_top/5_final.v -nt $(BUILD)/tcam_top/2_place.v && echo final),\
  $(BUILD)/tcam_top/5_final.v,$(BUILD)/tcam_top/2_place.v)

# Tiles in the order of their chains at the top
TOP_TILES := u_tile_sw u_tile_nw u_tile_se u_tile_ne

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# $(1): level, $(2): netlists, $(3): run folder, $(4): more arguments
scan_check = tclsh scripts/check_scan.tcl level=$(1) bench=scan_shift_$(subst tcam_,,$(1))_tb \
  "netlists=$(strip $(2))" report=$(CHAIN_REPORT_$(1)) package=$(RTL_PACKAGE) \
  "sources=$(RTL_PACKAGE) $(MEMORY_MODELS) scripts/scan_shift_tb.sv" "libraries=$(CELL_MODELS)" \
  library_flag=$(SIM_LIBRARY_FLAG) "command=$(SIM_NETLIST_COMMAND)" run=$(3) $(4)

CHAIN_REPORT_tcam_tile = $(TILE_CHAIN_REPORT)
CHAIN_REPORT_tcam_top  = $(TOP_CHAIN_REPORT)

TOP_SCAN_ARGUMENTS = tile_report=$(TILE_CHAIN_REPORT) "tiles=$(TOP_TILES)"

# $(1): log of a check that must fail, $(2): the line that it must give
expect_failure = status=$$?; sed -n '/^  \|^FAIL/p' $(1); \
  test $$status -ne 0 && grep -q -- '$(2)' $(1) && echo "seen to fail: $(1)"

TILE_TESTS := $(CHECK_DIR)/tcam_tile/tests
TOP_TESTS  := $(CHECK_DIR)/tcam_top/tests

check-scan-tcam_tile:
	$(call scan_check,tcam_tile,$(TILE_NETLIST),$(CHECK_DIR)/tcam_tile/scan)

check-scan-tcam_top:
	$(call scan_check,tcam_top,$(TOP_NETLIST) $(TILE_NETLIST),$(CHECK_DIR)/tcam_top/scan,$(TOP_SCAN_ARGUMENTS))

# The scan check must reject a tile whose chains 1 and 2 swap their last
# flops, so that both keep their length, and one with an open scan input
test-check-scan-tcam_tile:
	tclsh tests/cases/scan_connection_fault.tcl swap $(TILE_NETLIST) $(TILE_CHAIN_REPORT) $(TILE_TESTS)/scan_swap.v 1 2
	$(call scan_check,tcam_tile,$(TILE_TESTS)/scan_swap.v,$(TILE_TESTS)/scan_swap) > $(TILE_TESTS)/scan_swap.log 2>&1; \
	  $(call expect_failure,$(TILE_TESTS)/scan_swap.log,chain 1: simulation: .* carries scan_in\[2\])
	tclsh tests/cases/scan_connection_fault.tcl open $(TILE_NETLIST) $(TILE_CHAIN_REPORT) $(TILE_TESTS)/scan_open.v 3
	$(call scan_check,tcam_tile,$(TILE_TESTS)/scan_open.v,$(TILE_TESTS)/scan_open) > $(TILE_TESTS)/scan_open.log 2>&1; \
	  $(call expect_failure,$(TILE_TESTS)/scan_open.log,chain 3: scan_out\[3\] is never known)

# The same at the top, on spine chains 24 and 25 and on the register port's
# chain 32
test-check-scan-tcam_top:
	tclsh tests/cases/scan_connection_fault.tcl swap $(TOP_NETLIST) $(TOP_CHAIN_REPORT) $(TOP_TESTS)/scan_swap.v 24 25
	$(call scan_check,tcam_top,$(TOP_TESTS)/scan_swap.v $(TILE_NETLIST),$(TOP_TESTS)/scan_swap,$(TOP_SCAN_ARGUMENTS)) \
	  > $(TOP_TESTS)/scan_swap.log 2>&1; \
	  $(call expect_failure,$(TOP_TESTS)/scan_swap.log,chain 24: simulation: .* carries scan_in\[25\])
	tclsh tests/cases/scan_connection_fault.tcl open $(TOP_NETLIST) $(TOP_CHAIN_REPORT) $(TOP_TESTS)/scan_open.v 32
	$(call scan_check,tcam_top,$(TOP_TESTS)/scan_open.v $(TILE_NETLIST),$(TOP_TESTS)/scan_open,$(TOP_SCAN_ARGUMENTS)) \
	  > $(TOP_TESTS)/scan_open.log 2>&1; \
	  $(call expect_failure,$(TOP_TESTS)/scan_open.log,chain 32: scan_out\[32\] is never known)

.PHONY: check-scan-tcam_tile check-scan-tcam_top test-check-scan-tcam_tile test-check-scan-tcam_top

# -----------------------------------------------------------------------------
# Known outputs after reset
# -----------------------------------------------------------------------------

# $(1): level, $(2): bench, $(3): sources, $(4): netlists, $(5): libraries,
# $(6): command, $(7): run folder
reset_check = tclsh scripts/check_reset_x.tcl level=$(1) bench=$(2) "sources=$(strip $(3))" \
  "netlists=$(strip $(4))" "libraries=$(strip $(5))" library_flag=$(SIM_LIBRARY_FLAG) \
  "command=$(6)" run=$(7)

TOP_RESET_SOURCES  = $(1) $(MEMORY_MODELS) scripts/reset_x_top_tb.sv
TILE_RESET_SOURCES := $(RTL_PACKAGE) $(MEMORY_MODELS) scripts/reset_x_tile_tb.sv
BROKEN_RTL_FILES   := $(filter-out rtl/tcam_merge.sv,$(RTL_FILES)) $(TOP_TESTS)/tcam_merge.sv

check-reset-x-tcam_top:
	$(call reset_check,tcam_top,reset_x_top_tb,$(call TOP_RESET_SOURCES,$(RTL_FILES)),,$(CLOCK_GATE_MODEL),$(SIM_RTL_COMMAND),$(CHECK_DIR)/tcam_top/reset_x)

check-reset-x-tcam_tile:
	$(call reset_check,tcam_tile,reset_x_tile_tb,$(TILE_RESET_SOURCES),$(TILE_NETLIST),$(CELL_MODELS),$(SIM_NETLIST_COMMAND),$(CHECK_DIR)/tcam_tile/reset_x)

# The top's netlist with its tiles, on the bench of the RTL
check-reset-x-netlist-tcam_top:
	$(call reset_check,tcam_top,reset_x_top_tb,$(call TOP_RESET_SOURCES,$(RTL_PACKAGE)),$(TOP_NETLIST) $(TILE_NETLIST),$(CELL_MODELS),$(SIM_NETLIST_COMMAND),$(CHECK_DIR)/tcam_top/reset_x_netlist)

# The reset check must reject the RTL with the reset of result_valid taken out
test-check-reset-x-tcam_top:
	tclsh tests/cases/reset_removed.tcl rtl/tcam_merge.sv $(TOP_TESTS)/tcam_merge.sv result_valid
	$(call reset_check,tcam_top,reset_x_top_tb,$(call TOP_RESET_SOURCES,$(BROKEN_RTL_FILES)),,$(CLOCK_GATE_MODEL),$(SIM_RTL_COMMAND),$(TOP_TESTS)/reset_x) \
	  > $(TOP_TESTS)/reset_x.log 2>&1; \
	  $(call expect_failure,$(TOP_TESTS)/reset_x.log,FAIL at .*: result_valid x)

# and the tile's netlist whose lookup_valid flop takes its own output as D
test-check-reset-x-tcam_tile:
	tclsh tests/cases/netlist_reset_removed.tcl $(TILE_NETLIST) $(TILE_TESTS)/reset_removed.v lookup_valid tcam_tile
	$(call reset_check,tcam_tile,reset_x_tile_tb,$(TILE_RESET_SOURCES),$(TILE_TESTS)/reset_removed.v,$(CELL_MODELS),$(SIM_NETLIST_COMMAND),$(TILE_TESTS)/reset_x) \
	  > $(TILE_TESTS)/reset_x.log 2>&1; \
	  $(call expect_failure,$(TILE_TESTS)/reset_x.log,FAIL at .*: lookup_valid x)

.PHONY: check-reset-x-tcam_top check-reset-x-tcam_tile check-reset-x-netlist-tcam_top \
  test-check-reset-x-tcam_top test-check-reset-x-tcam_tile
