# =============================================================================
# path_classes.mk  Worst setup slack by class of path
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
