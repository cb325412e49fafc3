# workload power by group and by unit, from the power check of a sign-off run
POWER_RUN ?= build/signoff/$(RUN)
POWER_CASE := tests/cases/power_split
POWER_WORK := $(PROJECT_ROOT)/build/power-split

.PHONY: power-split test-power-split

power-split:
	python3 scripts/power_split.py --config signoff/mmcs.toml $(POWER_RUN)

# The split must fail on the case, whose report holds 2 mW more than its table gives.
test-power-split:
	@mkdir -p $(POWER_WORK)
	@if python3 scripts/power_split.py --config signoff/mmcs.toml $(POWER_CASE) > $(POWER_WORK)/case.log 2>&1; then \
		cat $(POWER_WORK)/case.log; echo "split passed a table that does not add up"; exit 1; fi
	@grep -q '^POWER SPLIT FAIL: groups add up to 4.1416 mW' $(POWER_WORK)/case.log || { cat $(POWER_WORK)/case.log; exit 1; }
	@grep '^POWER SPLIT FAIL' $(POWER_WORK)/case.log
	@echo "split fails on $(POWER_CASE) as it must"
