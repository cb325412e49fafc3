# cells by unit, from two more runs of the flow's synthesis
UNIT_WORK := $(PROJECT_ROOT)/build/unit-size
UNIT_FLOW_STAT ?= $(BUILD)/01_synth_stat.txt
UNIT_FLOW_NETLIST ?= $(BUILD)/01_synth.v
UNIT_LAYOUT_DB ?= $(BUILD)/11_repair_timing.odb
UNIT_LAYOUT_RUN ?= $(RUN)
UNIT_RECORD ?= runs/unit-size.rst
# an earlier run's synthesis report to compare with, and its name, both optional
UNIT_PREVIOUS_STAT ?=
UNIT_PREVIOUS_RUN ?=
# module names as the slang frontend gives them, one per instance
UNIT_KEEP := summer$$mmcs.u_summer sequencer$$mmcs.u_seq register_bank$$mmcs.u_regbank \
	register_port$$mmcs.u_regport reset_sync$$mmcs.u_core_reset reset_sync$$mmcs.u_cfg_reset \
	reset_sync$$mmcs.u_core_reset_to_cfg reset_sync$$mmcs.u_cfg_reset_to_core
# Lane 0 and the arm stage are kept by name beside their multipliers and rounding adders,
# because the gates of a kept submodule no longer count toward the size that keeps its parent.
UNIT_PARTS := lane$$mmcs.g_lane[0].u_lane arm_stage$$mmcs.u_arm \
	$(foreach part,slope_multiplier width_multiplier charge_multiplier insert_multiplier,booth_multiplier$$mmcs.g_lane[0].u_lane.u_$(part)) \
	$(foreach part,slope_round width_round charge_round insert_round,rounding_adder$$mmcs.g_lane[0].u_lane.u_$(part)) \
	$(foreach part,step full resistive,booth_multiplier$$mmcs.u_arm.u_$(part)_multiplier) \
	$(foreach part,step full resistive,rounding_adder$$mmcs.u_arm.u_$(part)_round)
UNIT_STAT = $(UNIT_WORK)/$(1)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt

define unit_synth
	rm -rf $(UNIT_WORK)/$(1)
	mkdir -p $(UNIT_WORK)/$(1)
	SYNTH_KEEP_MODULES='$(2)' $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
		WORK_HOME=$(UNIT_WORK)/$(1) NUM_CORES=1 DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		$(UNIT_WORK)/$(1)/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.v > $(UNIT_WORK)/$(1).log 2>&1 \
		|| { tail -20 $(UNIT_WORK)/$(1).log; exit 1; }
endef

.PHONY: unit-size unit-synth unit-synth-units unit-synth-parts

unit-synth-units:
	$(call unit_synth,units,$(UNIT_KEEP))

unit-synth-parts:
	$(call unit_synth,parts,$(UNIT_KEEP) $(UNIT_PARTS))

# the two syntheses run side by side, one thread each
unit-synth:
	$(MAKE) --no-print-directory -j2 unit-synth-units unit-synth-parts

# cells of the flow's netlist that drive nothing once its hierarchy is flattened
UNIT_LIBS := $(foreach file,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SEQ_RVT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

.PHONY: unit-unloaded
unit-unloaded:
	@test -f $(UNIT_FLOW_NETLIST) || { echo "no netlist $(UNIT_FLOW_NETLIST)"; exit 1; }
	@mkdir -p $(UNIT_WORK)
	yosys -q -l $(UNIT_WORK)/unloaded.log -p "$(foreach lib,$(UNIT_LIBS),read_liberty -lib $(lib);) \
		read_verilog $(UNIT_FLOW_NETLIST); hierarchy -check -top mmcs; setattr -mod -unset keep_hierarchy *; flatten; \
		tee -q -o $(UNIT_WORK)/cells_before.txt select -list mmcs/c:*; opt_clean; \
		tee -q -o $(UNIT_WORK)/cells_after.txt select -list mmcs/c:*" > /dev/null

# The layout figures are counted in the database of the run named, after timing repair. The
# run's files are read as they stand, so that no stage of the flow is started from here. A run
# without layout sets UNIT_LAYOUT_DB empty, and its record then leaves the layout out.
unit-size: unit-synth unit-unloaded
	@for file in $(UNIT_FLOW_STAT) $(UNIT_LAYOUT_DB) $(UNIT_PREVIOUS_STAT); do test -f $$file || { echo "no file $$file"; exit 1; }; done
	$(if $(UNIT_LAYOUT_DB),$(OPENROAD) -no_init -exit -threads 1 <(echo "read_db $(UNIT_LAYOUT_DB); source scripts/unit_layout.tcl") \
		> $(UNIT_WORK)/layout.txt 2>&1 || { tail -20 $(UNIT_WORK)/layout.txt; exit 1; })
	python3 scripts/unit_size.py --flow $(UNIT_FLOW_STAT) --flow-netlist $(UNIT_FLOW_NETLIST) \
		--units $(call UNIT_STAT,units) --units-netlist $(UNIT_WORK)/units/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.v \
		--parts $(call UNIT_STAT,parts) \
		--before $(UNIT_WORK)/cells_before.txt --after $(UNIT_WORK)/cells_after.txt \
		$(if $(UNIT_LAYOUT_DB),--layout $(UNIT_WORK)/layout.txt) --layout-run $(UNIT_LAYOUT_RUN) \
		$(if $(UNIT_PREVIOUS_STAT),--previous $(UNIT_PREVIOUS_STAT) --previous-run $(UNIT_PREVIOUS_RUN)) \
		--record $(UNIT_RECORD)
