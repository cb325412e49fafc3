HOLD_DB ?= $(BUILD)/12_global_route.odb
HOLD_WORK ?= $(PROJECT_ROOT)/build/hold/$(RUN)

.PHONY: hold-causes flop-inverters

# hold buffers of a repaired database by kind of path, corner and clock gates
hold-causes: $(call flow_input,$(HOLD_DB))
	@mkdir -p $(HOLD_WORK)
	HOLD_DB=$(HOLD_DB) HOLD_PREFIX=hold HOLD_TABLE=$(HOLD_WORK)/buffers.tsv \
		$(OPENROAD) -no_init -exit -threads 2 scripts/hold_causes.tcl > $(HOLD_WORK)/causes.log 2>&1 \
		|| { tail -5 $(HOLD_WORK)/causes.log; exit 1; }
	@sed -n '/^hold buffers/,$$p' $(HOLD_WORK)/causes.log

# inverters behind flops with an inverted output only, on the floorplan
flop-inverters: $(call flow_input,$(BUILD)/02_floorplan.odb)
	@mkdir -p $(HOLD_WORK)
	$(OPENROAD) -no_init -exit -threads 1 <(echo "source flow/setup.tcl; read_technology; read_db $(BUILD)/02_floorplan.odb; source scripts/flop_inverters.tcl") \
		> $(HOLD_WORK)/inverters.log 2>&1 || { tail -5 $(HOLD_WORK)/inverters.log; exit 1; }
	@sed -n '/^flops with/,$$p' $(HOLD_WORK)/inverters.log
