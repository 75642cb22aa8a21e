# =============================================================================
# path_classes.mk  Slack by class of path and port register arrival
# =============================================================================

# The stage's database is named by absolute path, which no stage rule
# matches, so that a report never starts a rebuild
PATH_STAGE ?= 5_final

# $(1): level, $(2): stage, $(3): class table, empty for the level's own,
# $(4): log
path_classes_stage = mkdir -p $(BUILD)/$(1)/reports/path_classes && \
  FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)) FLOW_PATH_STAGE=$(2) \
  $(if $(3),FLOW_PATH_CLASSES=$(abspath $(3))) \
  $(PNR_EXE) -exit -threads $(THREADS) -log $(4) flow/stages/path_classes.tcl

define path_classes_rule
path-classes-$(1): $(abspath $(BUILD)/$(1)/$(PATH_STAGE).odb) flow/stages/path_classes.tcl \
    flow/$(1)/path_classes.tcl
	$(call path_classes_stage,$(1),$(PATH_STAGE),,$(BUILD)/$(1)/reports/path_classes/$(PATH_STAGE).log)

.PHONY: path-classes-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call path_classes_rule,$(level))))

# A class whose pattern matches nothing, and one whose patterns match but
# share no path, must each stop the report
PATH_CLASS_TESTS = $(CHECK_DIR)/tcam_tile/tests

test-path-classes: $(abspath $(BUILD)/tcam_tile/2_place.odb) flow/stages/path_classes.tcl \
    tests/cases/path_class_unmatched.tcl
	mkdir -p $(PATH_CLASS_TESTS)
	$(call path_classes_stage,tcam_tile,2_place,tests/cases/path_class_unmatched.tcl,$(PATH_CLASS_TESTS)/path_class_unmatched.log) \
	  > /dev/null 2>&1; \
	  status=$$?; grep -A3 'path classes of' $(PATH_CLASS_TESTS)/path_class_unmatched.log; \
	  test $$status -ne 0 \
	  && grep -q 'parity register: -to u_control.parity_reg\* matches no port, instance or pin' $(PATH_CLASS_TESTS)/path_class_unmatched.log \
	  && grep -q 'result to parity: no timed path in func' $(PATH_CLASS_TESTS)/path_class_unmatched.log \
	  && ! test -e $(BUILD)/tcam_tile/reports/path_classes/2_place_path_class_unmatched.rpt \
	  && echo "seen to fail: $(PATH_CLASS_TESTS)/path_class_unmatched.log"

.PHONY: test-path-classes

# -----------------------------------------------------------------------------
# Port register arrival
# -----------------------------------------------------------------------------

# Clock arrival of the tile's port registers against its sinks at SS, on a
# database of the tree or later, named by absolute path as above
ARRIVAL_STAGE ?= 5_final
ARRIVAL_REPORTS = $(BUILD)/tcam_tile/reports/port_arrival

# $(1): stage, $(2): database, $(3): log
port_arrival = mkdir -p $(ARRIVAL_REPORTS) && \
  FLOW_LEVEL=tcam_tile FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) FLOW_ARRIVAL_STAGE=$(1) \
  FLOW_ARRIVAL_INPUT=$(abspath $(2)) $(PNR_EXE) -exit -threads $(THREADS) -log $(3) scripts/report_port_arrival.tcl

report-port-arrival-tcam_tile: $(abspath $(BUILD)/tcam_tile/$(ARRIVAL_STAGE).odb) scripts/report_port_arrival.tcl
	$(call port_arrival,$(ARRIVAL_STAGE),$(BUILD)/tcam_tile/$(ARRIVAL_STAGE).odb,$(ARRIVAL_REPORTS)/$(ARRIVAL_STAGE).log) \
	  > /dev/null; status=$$?; grep '^port arrival' $(ARRIVAL_REPORTS)/$(ARRIVAL_STAGE).log; \
	  grep -A4 '^Error' $(ARRIVAL_REPORTS)/$(ARRIVAL_STAGE).log; exit $$status

# A tile whose data inputs reach no register must stop the report
ARRIVAL_TESTS = $(CHECK_DIR)/tcam_tile/tests

test-report-port-arrival: $(abspath $(BUILD)/tcam_tile/3_cts.odb) scripts/report_port_arrival.tcl \
    tests/cases/port_inputs_disconnected.tcl
	mkdir -p $(ARRIVAL_TESTS)
	FLOW_RESULTS=$(abspath $(BUILD)/tcam_tile) $(PNR_EXE) -exit tests/cases/port_inputs_disconnected.tcl \
	  > $(ARRIVAL_TESTS)/port_inputs_disconnected_edit.log 2>&1
	rm -f $(ARRIVAL_REPORTS)/port_inputs_disconnected.rpt
	$(call port_arrival,3_cts,$(BUILD)/tcam_tile/tests/port_inputs_disconnected.odb,$(ARRIVAL_TESTS)/port_inputs_disconnected.log) \
	  > /dev/null 2>&1; \
	  status=$$?; grep -A4 'port arrival of' $(ARRIVAL_TESTS)/port_inputs_disconnected.log; \
	  test $$status -ne 0 \
	  && grep -q 'key_\*: no register of core_clk captures' $(ARRIVAL_TESTS)/port_inputs_disconnected.log \
	  && grep -q 'cmd_\*: no register of core_clk captures' $(ARRIVAL_TESTS)/port_inputs_disconnected.log \
	  && ! test -e $(ARRIVAL_REPORTS)/port_inputs_disconnected.rpt \
	  && echo "seen to fail: $(ARRIVAL_TESTS)/port_inputs_disconnected.log"

.PHONY: report-port-arrival-tcam_tile test-report-port-arrival
