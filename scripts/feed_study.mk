# =============================================================================
# feed_study.mk  Drop of each top at bump rows moved along the straps
# =============================================================================

# A chip may place the block's bump rows anywhere on its own 50 um grid, so
# the drop of every top of the build is also judged with both rails' rows
# moved up by a quarter, a half and three quarters of the pitch, on the
# functional and the BIST workload. Offset 0 is the feed that the sign-off
# configurations include. The tiles' BIST power comes from the build's own
# tile run, as in signoff-bist-drop.
FEED_OFFSETS := 0 12.5 25 37.5
FEED_DIR     := $(BUILD)/feed

ifneq ($(OUTLINE),)
FEED_LEVELS := $(CONFIG_tcam_top)
else ifeq ($(SPARES),1)
FEED_LEVELS := $(CONFIG_tcam_top) $(SLOTS_LEVEL)
else ifeq ($(GRADE),1000)
FEED_LEVELS := $(CONFIG_tcam_top) $(ECO_LEVEL)
else
FEED_LEVELS := $(CONFIG_tcam_top)
endif

# A grade's sign-off runs read its design descriptions
FEED_DESIGN := $(if $(filter-out 1000,$(GRADE)),grade-design)

# The final DEF that a configuration names
feed_def = $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/$(1).toml)

# The feed file that a configuration includes
feed_power = $(shell sed -n 's/^ *"\(signoff\/[a-z0-9_]*\.power\.toml\)".*/\1/p' signoff/$(1).toml)

$(BIST_TILE_OUT)/report.json: | $(FEED_DESIGN)
	$(bist_tile_run)

# The tile's functional drop, for the sums, from the tile's sign-off run
# where there is one. A grade's top also reads the tile's power from it.
FEED_TILE_OUT := $(SIGNOFF_OUT)/tcam_tile

$(FEED_TILE_OUT)/report.json: | $(FEED_DESIGN)
	$(SIGNOFF_EXE) run signoff/$(CONFIG_tcam_tile).toml --only power,ir -j $(THREADS) --out $(@D)

# $(1): configuration, $(2): offset in um
define feed_run
$(FEED_DIR)/$(1)_$(2).power.toml: $(call feed_def,$(1)) scripts/bump_sources.py
	mkdir -p $(FEED_DIR)
	python3 scripts/bump_sources.py $$< --staggered --offset $(2) > $$@

$(FEED_DIR)/$(1)_$(2).toml: signoff/$(1).toml $(FEED_DIR)/$(1)_$(2).power.toml
	{ awk '/^\[/ { exit } /^name *=/ { found = 1 } END { exit !found }' $$< || echo 'name = "$(1)"'; \
	  sed -e 's|"$(call feed_power,$(1))"|"$(FEED_DIR)/$(1)_$(2).power.toml"|' $$<; } > $$@
	grep -q '"$(FEED_DIR)/$(1)_$(2).power.toml"' $$@ || { echo "FAIL $$< includes no feed file"; exit 1; }

$(FEED_DIR)/$(1)_$(2)/func/report.json: $(FEED_DIR)/$(1)_$(2).toml $(FEED_TILE_OUT)/report.json | $(FEED_DESIGN)
	python3 scripts/feed_table.py func-config $$< $(1) $(FEED_TILE_OUT) > $(FEED_DIR)/$(1)_$(2)_func.toml
	$(SIGNOFF_EXE) run $(FEED_DIR)/$(1)_$(2)_func.toml --only power,ir -j $(THREADS) --out $$(@D) || \
	  python3 scripts/feed_table.py judged $$(@D)

$(FEED_DIR)/$(1)_$(2)/bist/report.json: $(FEED_DIR)/$(1)_$(2).toml $(BIST_TILE_OUT)/report.json | $(FEED_DESIGN) \
    $(FEED_TILE_OUT)/report.json
	python3 scripts/bist_power_config.py config $$< $(1) $(BIST_TILE_OUT)/report.json > $(FEED_DIR)/$(1)_$(2)_bist.toml
	$(SIGNOFF_EXE) run $(FEED_DIR)/$(1)_$(2)_bist.toml -D workload=$(BIST_WORKLOAD) --only power,ir \
	  -j $(THREADS) --out $$(@D) || python3 scripts/feed_table.py judged $$(@D)
	python3 scripts/bist_power_config.py window $$(@D)

FEED_REPORTS += $(FEED_DIR)/$(1)_$(2)/func/report.json $(FEED_DIR)/$(1)_$(2)/bist/report.json
endef

$(foreach level,$(FEED_LEVELS),$(foreach offset,$(FEED_OFFSETS),$(eval $(call feed_run,$(level),$(offset)))))

# The table of every top of the build, with the tile's BIST drop for the sums
feed-study: $(FEED_REPORTS) $(FEED_TILE_OUT)/report.json $(BIST_TILE_OUT)/report.json scripts/feed_table.py
	python3 scripts/feed_table.py table $(FEED_DIR) $(FEED_TILE_OUT) $(BIST_TILE_OUT) "$(FEED_LEVELS)" "$(FEED_OFFSETS)" \
	  | tee $(FEED_DIR)/table.txt

.PHONY: feed-study

# -----------------------------------------------------------------------------
# Feed file check
# -----------------------------------------------------------------------------

# The feed file that each top of the build includes must be the staggered
# feed of that top's final DEF
BUMP_CHECKS := $(CHECK_DIR)/bump_sources

# $(1): final DEF, $(2): feed file, $(3): name of the comparison
bump_check = python3 scripts/bump_sources.py $(1) --staggered > $(BUMP_CHECKS)/$(3).generated.toml && \
  grep -v '^\# [=t]\|^\#$$\|^$$' $(2) > $(BUMP_CHECKS)/$(3).committed.toml && \
  { diff $(BUMP_CHECKS)/$(3).generated.toml $(BUMP_CHECKS)/$(3).committed.toml > $(BUMP_CHECKS)/$(3).diff.txt || \
    { head -5 $(BUMP_CHECKS)/$(3).diff.txt; echo "FAIL $(2) is not the feed of $(1)"; exit 1; }; } && \
  echo "bump sources: $(2) is the feed of $(1)"

check-bump-sources: $(foreach level,$(FEED_LEVELS),$(call feed_def,$(level))) scripts/bump_sources.py
	mkdir -p $(BUMP_CHECKS)
	$(foreach level,$(FEED_LEVELS),$(call bump_check,$(call feed_def,$(level)),$(call feed_power,$(level)),$(level));)

# The check must reject the feed that releases 1.0 to 1.3.1 had before,
# whose rows start 4.5 um up every strap for both rails
test-check-bump-sources: $(BUILD)/tcam_top/5_final.def scripts/bump_sources.py
	mkdir -p $(BUMP_CHECKS)
	python3 scripts/bump_sources.py $< > $(BUMP_CHECKS)/uncentred.power.toml
	( $(call bump_check,$<,$(BUMP_CHECKS)/uncentred.power.toml,uncentred) ) > $(BUMP_CHECKS)/uncentred.log 2>&1; \
	  $(call expect_check_failure,$(BUMP_CHECKS)/uncentred.log,is not the feed of)

signoff-checks: check-bump-sources test-check-bump-sources
grade-checks: check-bump-sources test-check-bump-sources

.PHONY: check-bump-sources test-check-bump-sources
