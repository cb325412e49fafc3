LAYOUT_DB ?= $(BUILD)/14_final.odb
LAYOUT_WORK ?= $(PROJECT_ROOT)/build/layout
LAYOUT_RESULTS := '^\(PASS\|FAIL\|LAYOUT CHECK\)'

.PHONY: check-layout test-check-layout

# broadcast fanout, Vt share and utilization
check-layout: $(call flow_input,$(LAYOUT_DB))
	@mkdir -p $(LAYOUT_WORK)
	LAYOUT_DB=$(LAYOUT_DB) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_layout.tcl > $(LAYOUT_WORK)/check.log 2>&1 \
		|| { grep $(LAYOUT_RESULTS) $(LAYOUT_WORK)/check.log; grep -q '^LAYOUT CHECK FAIL' $(LAYOUT_WORK)/check.log || tail -3 $(LAYOUT_WORK)/check.log; exit 1; }
	@grep $(LAYOUT_RESULTS) $(LAYOUT_WORK)/check.log
	@grep -q '^LAYOUT CHECK PASS$$' $(LAYOUT_WORK)/check.log

# The check must fail on a copy of the layout with twenty extra loads on one broadcast flop
# and 40% of the cells in SLVT.
test-check-layout: $(call flow_input,$(LAYOUT_DB))
	@mkdir -p $(LAYOUT_WORK)
	SOURCE_DB=$(LAYOUT_DB) FAULTS_DB=$(LAYOUT_WORK)/faults.odb FAULTS_LIST=$(LAYOUT_WORK)/faults.txt \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) tests/cases/layout/inject_faults.tcl > $(LAYOUT_WORK)/faults.log 2>&1 \
		|| { tail -20 $(LAYOUT_WORK)/faults.log; exit 1; }
	@if LAYOUT_DB=$(LAYOUT_WORK)/faults.odb $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_layout.tcl \
		> $(LAYOUT_WORK)/check_faults.log 2>&1; then \
		grep $(LAYOUT_RESULTS) $(LAYOUT_WORK)/check_faults.log; echo "check passed a layout with faults"; exit 1; fi
	@if grep 'could not run' $(LAYOUT_WORK)/check_faults.log; then exit 1; fi
	@grep -qF "FAIL fanout/$$(sed -n 's/^fanout //p' $(LAYOUT_WORK)/faults.txt) " $(LAYOUT_WORK)/check_faults.log \
		|| { grep $(LAYOUT_RESULTS) $(LAYOUT_WORK)/check_faults.log; echo "no fanout failure at the loaded flop"; exit 1; }
	@grep -q '^FAIL vt/slvt ' $(LAYOUT_WORK)/check_faults.log \
		|| { grep $(LAYOUT_RESULTS) $(LAYOUT_WORK)/check_faults.log; echo "no failure of the SLVT share"; exit 1; }
	@grep -F "FAIL fanout/$$(sed -n 's/^fanout //p' $(LAYOUT_WORK)/faults.txt) " $(LAYOUT_WORK)/check_faults.log
	@grep '^FAIL vt/slvt ' $(LAYOUT_WORK)/check_faults.log
	@echo "check fails on the layout with faults as it must"
