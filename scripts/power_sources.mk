# Supply feed points of the sign-off

PYTHON ?= python3
POWER_SOURCES := $(PYTHON) scripts/gen_power_sources.py

.PHONY: power-sources check-power-sources

# Rewrite the generated [power] sources blocks from the grid settings
# The compact derivative's blocks follow its own layouts, so only GRADE=compact takes them in.
POWER_SOURCES_LEVELS = $(if $(filter compact,$(GRADE)),,--released)
power-sources:
	$(POWER_SOURCES) $(POWER_SOURCES_LEVELS)

# Fail when the committed blocks differ from the grid settings
check-power-sources:
	PYTHONDONTWRITEBYTECODE=1 $(POWER_SOURCES) --check $(POWER_SOURCES_LEVELS)
