# hand-off views of the block, from the final database
# HANDOFF_DB and HANDOFF_GDS name another database and GDS, and HANDOFF_PARASITICS=global_route
# takes parasitics from the global route of an unrouted database.
HANDOFF_DB ?= $(BUILD)/14_final.odb
HANDOFF_GDS ?= $(BUILD)/mmcs.gds
HANDOFF_PARASITICS ?= extracted
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := mmcs.gds mmcs.odb mmcs.lef mmcs.v mmcs_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),mmcs_$(corner).lib mmcs_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),mmcs_$(mode).sdc)
HANDOFF_PATHS = HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)
HANDOFF_ENV = HANDOFF_DB=$(abspath $(HANDOFF_DB)) $(HANDOFF_PATHS)

.PHONY: handoff handoff-check test-handoff-check
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

# one openroad session: script, log name, extra environment
define handoff_session
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) $(3) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/$(1).tcl > $(HANDOFF_WORK)/logs/$(2).log 2>&1 \
		|| { grep -v 'STA-1111\|STA-1212' $(HANDOFF_WORK)/logs/$(2).log | tail -20; exit 1; }
endef

$(HANDOFF)/mmcs.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/mmcs.odb: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF)
	cp $< $@

# abstract, netlists and parasitics
$(HANDOFF)/mmcs.lef $(HANDOFF)/mmcs.v $(HANDOFF)/mmcs_physical.v $(HANDOFF_WORK)/mmcs.spef &: \
		$(HANDOFF_DB) scripts/handoff_views.tcl scripts/handoff_setup.tcl
	$(call handoff_session,handoff_views,views)

# The kit has one set of extraction rules, so the corners' SPEF files are links to one.
$(HANDOFF)/mmcs_%.spef: $(HANDOFF_WORK)/mmcs.spef
	ln -f $< $@

# constraints by mode, as sign-off reads them
$(HANDOFF)/mmcs_%.sdc: constraints/%.sdc constraints/mmcs.sdc scripts/handoff_sdc.tcl scripts/handoff_setup.tcl \
		$(HANDOFF_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mmcs_$(corner).spef)
	$(call handoff_session,handoff_sdc,sdc_$*,HANDOFF_MODE=$*)

# write_timing_model counts a port's driving cell into the port's arcs, and the chip's own
# driver then comes on top. A clock port's cell entered every arc (25 ps). With the data
# inputs' cells, the models of run flow8 read input setup worse and input hold better than
# the netlist by 2.5 ps per fF of the port's capacitance, 6.3 ps at vi_event[71]; without
# them, within 4.6 ps. The timing models are therefore written from the functional
# constraints without any set_driving_cell.
$(HANDOFF_WORK)/views_func.sdc: $(HANDOFF)/mmcs_func.sdc
	grep -v '^set_driving_cell ' $< > $@
	@grep -q '^set_driving_cell .*\[get_ports {clk}\]$$' $< || { echo "$< has no driving cell on clk"; exit 1; }

# timing model of the block, one session a corner
$(HANDOFF)/mmcs_%.lib: $(HANDOFF)/mmcs_%.spef $(HANDOFF_WORK)/views_func.sdc scripts/handoff_model.tcl scripts/handoff_setup.tcl $(HANDOFF_DB)
	$(call handoff_session,handoff_model,model_$*,HANDOFF_CORNER=$*)

# read-back of the views
# Each check reads the views as a new user would, writes its log and a result line, and
# leaves the others to run. The LEF and netlist checks take the database copy as reference.
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/check
# A model's clock-to-output arc is the latest one, so hold into a neighbour reads later
# from the model than from the netlist by the spread of the clock tree and of the output
# paths. The comparison allows that much at outputs and no more.
HANDOFF_MODEL_TOLERANCE ?= 5
HANDOFF_OUTPUT_HOLD_LIMIT ?= 30
HANDOFF_TIMEOUT ?= 1800
HANDOFF_CHECKS := copies gds lef netlist_physical netlist_logic \
	$(foreach corner,$(HANDOFF_CORNERS),sdc_func_$(corner) sdc_shift_$(corner) ports_$(corner) model_$(corner))
HANDOFF_CHECK_ENV = HANDOFF_DB=$(HANDOFF)/mmcs.odb $(HANDOFF_PATHS) HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
	HANDOFF_OUTPUT_HOLD_LIMIT=$(HANDOFF_OUTPUT_HOLD_LIMIT)
CHECK_OPENROAD = $(OPENROAD) -no_init -exit -threads 1
CHECK_STA = sta -no_init -exit

# check name, environment, command, prerequisites
define handoff_check
$$(HANDOFF_CHECK_DIR)/$(1).result: FORCE $(4) | $(filter handoff,$(MAKECMDGOALS))
	@mkdir -p $$(HANDOFF_CHECK_DIR)
	@if $$(HANDOFF_CHECK_ENV) HANDOFF_CHECK=$(1) $(2) timeout $$(HANDOFF_TIMEOUT) $(3) > $$(HANDOFF_CHECK_DIR)/$(1).log 2>&1 \
		&& grep -q '^HANDOFF CHECK $(1) PASS' $$(HANDOFF_CHECK_DIR)/$(1).log && ! grep -q '^FAIL' $$(HANDOFF_CHECK_DIR)/$(1).log; \
	then echo "PASS $(1)" > $$@; else echo "FAIL $(1) (log $$(HANDOFF_CHECK_DIR)/$(1).log)" > $$@; fi
endef

$(eval $(call handoff_check,copies,,scripts/handoff_check_copies.sh $(HANDOFF) $(HANDOFF_DB) $(HANDOFF_GDS)))
$(eval $(call handoff_check,gds,,$(PYTHON_EXE) scripts/handoff_check_gds.py $(HANDOFF)/mmcs.gds $(HANDOFF)/mmcs.lef))
$(eval $(call handoff_check,lef,HANDOFF_LEF=$(HANDOFF)/mmcs.lef,$(CHECK_OPENROAD) scripts/handoff_check_lef.tcl))
$(foreach kind,physical logic,$(eval $(call handoff_check,netlist_$(kind),\
	HANDOFF_NETLIST=$(HANDOFF)/$(if $(filter physical,$(kind)),mmcs_physical.v,mmcs.v) HANDOFF_NETLIST_KIND=$(kind),\
	$(CHECK_OPENROAD) scripts/handoff_check_netlist.tcl)))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check,sdc_$(mode)_$(corner),\
	HANDOFF_CORNER=$(corner) HANDOFF_TIMING=$(mode),$(CHECK_STA) scripts/handoff_check_timing.tcl))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check,ports_$(corner),\
	HANDOFF_CORNER=$(corner) HANDOFF_TIMING=ports,$(CHECK_STA) scripts/handoff_check_timing.tcl)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check,model_$(corner),HANDOFF_CORNER=$(corner),\
	$(CHECK_STA) scripts/handoff_check_model.tcl,$(HANDOFF_CHECK_DIR)/ports_$(corner).result)))

handoff-check: $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_CHECK_DIR)/$(check).result)
	@for check in $(HANDOFF_CHECKS); do grep -h '^\(PASS\|FAIL\|NOTE\)' $(HANDOFF_CHECK_DIR)/$$check.log; done \
		> $(HANDOFF_CHECK_DIR)/summary.log
	@cat $^ | tee -a $(HANDOFF_CHECK_DIR)/summary.log
	@if grep -q '^FAIL' $^; then echo "HANDOFF CHECK FAIL" | tee -a $(HANDOFF_CHECK_DIR)/summary.log; exit 1; fi
	@echo "HANDOFF CHECK PASS" | tee -a $(HANDOFF_CHECK_DIR)/summary.log

# The read-back must fail on three broken views: the abstract without pin vi_event[0], the
# logic netlist with a cell that the kit lacks, and the SS model given as the FF one.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
CASE_ENV = $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_CASES)/views HANDOFF_WORK=$(HANDOFF_CASES)

test-handoff-check: $(HANDOFF_CHECK_DIR)/ports_FF.result
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/views $(HANDOFF_CASES)/check
	sed -f tests/cases/handoff/pin_removed.sed $(HANDOFF)/mmcs.lef > $(HANDOFF_CASES)/views/mmcs.lef
	@if $(CASE_ENV) HANDOFF_CHECK=lef HANDOFF_LEF=$(HANDOFF_CASES)/views/mmcs.lef \
		$(CHECK_OPENROAD) scripts/handoff_check_lef.tcl > $(HANDOFF_CASES)/lef.log 2>&1; then \
		cat $(HANDOFF_CASES)/lef.log; echo "the abstract check passed a LEF without vi_event[0]"; exit 1; fi
	@grep "^FAIL lef/pins " $(HANDOFF_CASES)/lef.log | grep -F "missing 1 (vi_event[0])" || { cat $(HANDOFF_CASES)/lef.log; exit 1; }
	sed -f tests/cases/handoff/unknown_cell.sed $(HANDOFF)/mmcs.v > $(HANDOFF_CASES)/views/mmcs.v
	@if $(CASE_ENV) HANDOFF_CHECK=netlist_logic HANDOFF_NETLIST=$(HANDOFF_CASES)/views/mmcs.v HANDOFF_NETLIST_KIND=logic \
		$(CHECK_OPENROAD) scripts/handoff_check_netlist.tcl > $(HANDOFF_CASES)/netlist.log 2>&1; then \
		cat $(HANDOFF_CASES)/netlist.log; echo "the netlist check passed a cell that the kit lacks"; exit 1; fi
	@grep 'master BUFx2_ASAP7_75t_UNKNOWN not found' $(HANDOFF_CASES)/netlist.log || { cat $(HANDOFF_CASES)/netlist.log; exit 1; }
	@grep '^FAIL netlist/link/logic' $(HANDOFF_CASES)/netlist.log || { cat $(HANDOFF_CASES)/netlist.log; exit 1; }
	cp $(HANDOFF)/mmcs.v $(HANDOFF_CASES)/views/mmcs.v
	cp $(HANDOFF_CHECK_DIR)/ports_FF.txt $(HANDOFF_CASES)/check/
	sed -f tests/cases/handoff/slow_as_fast.sed $(HANDOFF)/mmcs_SS.lib > $(HANDOFF_CASES)/views/mmcs_FF.lib
	@if $(CASE_ENV) HANDOFF_CHECK=model_FF HANDOFF_CORNER=FF \
		$(CHECK_STA) scripts/handoff_check_model.tcl > $(HANDOFF_CASES)/model.log 2>&1; then \
		cat $(HANDOFF_CASES)/model.log; echo "the model check passed the SS model as the FF one"; exit 1; fi
	@grep '^FAIL model/output_setup/FF ' $(HANDOFF_CASES)/model.log || { cat $(HANDOFF_CASES)/model.log; exit 1; }
	@grep '^FAIL model/input_setup/FF ' $(HANDOFF_CASES)/model.log || { cat $(HANDOFF_CASES)/model.log; exit 1; }
	@echo "the read-back fails on tests/cases/handoff as it must"
