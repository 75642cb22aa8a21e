# ============================================================================
# bench_checks.mk  Seen-to-fail case of the testbench's memory pin checks
# ============================================================================

BENCH_CHECK_DIR = $(CHECK_DIR)/bench_checks

BENCH_MUTANTS   = scripts/ram_idle_mutants.tcl tests/cases/bench_ram_write_stuck.tcl \
  tests/cases/bench_readback_whole_bucket.tcl

# Each memory pin mutant must fail every run of the design's bench, the
# configuration's extra runs included, with the message of the memory pin
# check, and the design pass them all. A mutant marked 'runs some' must fail
# at least one run, and pass or fail with its message in every other.
# $(1): design description, $(2): configuration, $(3): run folder
bench_enables_check = mkdir -p $(dir $(3)) && \
  tclsh scripts/check_bench_ram_enables.tcl definitions="$(BENCH_MUTANTS)" design=$(1) config=$(2) \
  run=$(3) threads=$(THREADS) > $(3).log 2>&1; \
  status=$$?; grep '^  \|^design\|^seen to fail\|^PASS\|^FAIL' $(3).log; exit $$status

test-bench-ram-enables:
	$(call bench_enables_check,design.json,signoff/tcam_top.toml,$(BENCH_CHECK_DIR)/ram_enables)

.PHONY: test-bench-ram-enables
