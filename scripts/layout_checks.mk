# Layout checks outside the sign-off

# Stricter antenna deck on the final GDS
ANTENNA_GDS ?= $(LAYOUT_BUILD)/eco/6_final.gds
ANTENNA_DIR ?= $(LAYOUT_BUILD)/checks/antenna_strict
ANTENNA_THREADS ?= $(THREADS)

.PHONY: antenna_strict
antenna_strict:
	$(PROJECT_ROOT)/scripts/antenna_strict.sh $(ANTENNA_GDS) $(DESIGN) $(ANTENNA_DIR) $(ANTENNA_THREADS)

# The same check on small layouts built to pass and to fail it
.PHONY: antenna_strict_failures
antenna_strict_failures:
	$(PROJECT_ROOT)/tests/scripts/test_antenna_strict.sh $(LAYOUT_BUILD)/failures/antenna_strict
