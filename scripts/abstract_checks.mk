# =============================================================================
# abstract_checks.mk  Pin access and comparison of the block abstract
# =============================================================================

ABSTRACT_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
ABSTRACT_TESTS    := $(TOP_TESTS)/abstract

# The abstract under check, and the abstract that it is compared with
ABSTRACT_LEF       ?= $(HANDOFF)/tcam_top.lef
ABSTRACT_REFERENCE ?=

# $(1): abstract
abstract_pin_check = tclsh scripts/check_abstract_pins.tcl lef=$(1) tech=$(ABSTRACT_TECH_LEF)

# $(1): reference, $(2): candidate
abstract_compare = tclsh scripts/compare_abstracts.tcl reference=$(1) candidate=$(2)

# -----------------------------------------------------------------------------
# Pin access
# -----------------------------------------------------------------------------

check-abstract:
	$(call abstract_pin_check,$(ABSTRACT_LEF))

# The pin check must reject a copy with the cut of key_value[3] filled in,
# one with that pin 1 um in from the edge and its cut still at the edge,
# one whose M5 obstruction is wide metal up to the cuts, one with a polygon
# in the M5 obstruction and one that ends before OBS
test-check-abstract:
	mkdir -p $(ABSTRACT_TESTS)
	tclsh tests/cases/abstract_changed.tcl cover $(ABSTRACT_LEF) $(ABSTRACT_TESTS)/pin_covered.lef 'key_value[3]'
	$(call abstract_pin_check,$(ABSTRACT_TESTS)/pin_covered.lef) > $(ABSTRACT_TESTS)/pin_covered.log 2>&1; \
	  $(call expect_failure,$(ABSTRACT_TESTS)/pin_covered.log,key_value\[3\] M5 [0-9. ]*: overlaps obstruction)
	tclsh tests/cases/abstract_changed.tcl lift $(ABSTRACT_LEF) $(ABSTRACT_TESTS)/pin_lifted.lef 'key_value[3]' 1 \
	  $(ABSTRACT_TECH_LEF)
	$(call abstract_pin_check,$(ABSTRACT_TESTS)/pin_lifted.lef) > $(ABSTRACT_TESTS)/pin_lifted.log 2>&1; \
	  $(call expect_failure,$(ABSTRACT_TESTS)/pin_lifted.log,key_value\[3\] M5 [0-9. ]*: cut does not reach the south edge)
	tclsh tests/cases/abstract_changed.tcl plain $(ABSTRACT_LEF) $(ABSTRACT_TESTS)/plain.lef
	$(call abstract_pin_check,$(ABSTRACT_TESTS)/plain.lef) > $(ABSTRACT_TESTS)/plain.log 2>&1; \
	  $(call expect_failure,$(ABSTRACT_TESTS)/plain.log,key_value\[3\] M5 [0-9. ]*: is 0.024 um from obstruction [0-9. ]*$(comma) spacing 0.072 um)
	tclsh tests/cases/abstract_changed.tcl polygon $(ABSTRACT_LEF) $(ABSTRACT_TESTS)/polygon.lef 'key_value[3]'
	$(call abstract_pin_check,$(ABSTRACT_TESTS)/polygon.lef) > $(ABSTRACT_TESTS)/polygon.log 2>&1; \
	  $(call expect_failure,$(ABSTRACT_TESTS)/polygon.log,cannot read the abstract: .* line [0-9]*: .POLYGON .* is not read)
	tclsh tests/cases/abstract_changed.tcl truncate $(ABSTRACT_LEF) $(ABSTRACT_TESTS)/truncated.lef
	$(call abstract_pin_check,$(ABSTRACT_TESTS)/truncated.lef) > $(ABSTRACT_TESTS)/truncated.log 2>&1; \
	  $(call expect_failure,$(ABSTRACT_TESTS)/truncated.log,cannot read the abstract: .* without END LIBRARY)

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

compare-abstract:
	$(call abstract_compare,$(ABSTRACT_REFERENCE),$(ABSTRACT_LEF))

# The comparison must report key_value[3] moved by one M5 track
test-compare-abstract:
	mkdir -p $(ABSTRACT_TESTS)
	tclsh tests/cases/abstract_changed.tcl move $(ABSTRACT_LEF) $(ABSTRACT_TESTS)/pin_moved.lef 'key_value[3]' 0.048 0
	$(call abstract_compare,$(ABSTRACT_LEF),$(ABSTRACT_TESTS)/pin_moved.lef) > $(ABSTRACT_TESTS)/pin_moved.log 2>&1; \
	  $(call expect_failure,$(ABSTRACT_TESTS)/pin_moved.log,pin key_value\[3\]: M5 258.72 0 258.744 0.384 in the reference$(comma) M5 258.768 0 258.792 0.384 in the candidate)

.PHONY: check-abstract test-check-abstract compare-abstract test-compare-abstract
