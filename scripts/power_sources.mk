# Supply feed points of the sign-off

PYTHON ?= python3
POWER_SOURCES := $(PYTHON) scripts/gen_power_sources.py

.PHONY: power-sources check-power-sources

# Rewrite the generated [power] sources blocks from the grid settings
power-sources:
	$(POWER_SOURCES)

# Fail when the committed blocks differ from the grid settings
check-power-sources:
	PYTHONDONTWRITEBYTECODE=1 $(POWER_SOURCES) --check
