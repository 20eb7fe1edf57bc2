# where a sign-off run's power goes, read from the run's folder; POWER_COMPARE names an earlier run to set beside it
POWER_RUN ?= build/signoff/cfr125
POWER_NAME ?= $(notdir $(POWER_RUN))
POWER_OUT ?= runs/power.rst
POWER_COMPARE ?=
POWER_COMPARE_NAME ?= $(notdir $(POWER_COMPARE))

.PHONY: power-record

power-record:
	$(PYTHON) scripts/power_record.py $(POWER_RUN) --name "$(POWER_NAME)" --out $(POWER_OUT) \
		$(if $(POWER_COMPARE),--compare $(POWER_COMPARE) --compare-name "$(POWER_COMPARE_NAME)")
