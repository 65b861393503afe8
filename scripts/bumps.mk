# supply bumps of each top level, from the die and M9 grid of its floorplan
BUMPS_DEF = $(BUILD)/$(1)/2_floorplan.def

.PHONY: bumps bumps-check

bumps:
	@for level in $(TOP_LEVELS); do \
	  $(PYTHON) signoff/bumps.py $$level --def $(call BUMPS_DEF,$$level) || exit 1; \
	done
	@$(MAKE) --no-print-directory bumps-check

# every level is checked, even when the first fails
bumps-check:
	@status=0; \
	for level in $(TOP_LEVELS); do \
	  $(PYTHON) signoff/bumps.py $$level --def $(call BUMPS_DEF,$$level) --check || status=1; \
	  signoff validate signoff/$$level.toml || status=1; \
	done; \
	exit $$status
