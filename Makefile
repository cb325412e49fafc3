SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
RUN ?= flow
BUILD := build/$(RUN)
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

include flow/config.mk flow/layout.mk

export PROJECT_ROOT FLOW_HOME PLATFORM_DIR NUM_CORES RTL_FILES
export BUILD := $(PROJECT_ROOT)/$(BUILD)

OPENROAD ?= openroad
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(call stage_threads,01_synth) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
SDC := constraints/func.sdc constraints/mmcs.sdc
COMMON := flow/config.mk flow/setup.tcl $(SDC)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan tapcell pdn scan_swap global_place clone_broadcast scan_stitch place
.PHONY: cts repair_timing global_route detail_route eco_repair eco eco_swap final
.PHONY: check-floorplan test-check-floorplan clean FORCE
all: place

synth: $(BUILD)/01_synth.v
floorplan: $(BUILD)/02_floorplan.odb
tapcell: $(BUILD)/03_tapcell.odb
pdn: $(BUILD)/04_pdn.odb
scan_swap: $(BUILD)/05_scan_swap.odb
global_place: $(BUILD)/06_global_place.odb
clone_broadcast: $(BUILD)/07_clone_broadcast.odb
scan_stitch: $(BUILD)/08_scan_stitch.odb
place: $(BUILD)/09_detail_place.odb
cts: $(BUILD)/10_cts.odb
repair_timing: $(BUILD)/11_repair_timing.odb
global_route: $(BUILD)/12_global_route.odb
detail_route: $(BUILD)/13_detail_route.odb
eco_repair: $(BUILD)/13_eco_repair.odb
eco: $(BUILD)/13_eco.odb
eco_swap: $(BUILD)/13_eco_swap.odb
final: $(BUILD)/14_final.odb

# Threads of each stage, fixed whatever NUM_CORES says, since placement, repair and above
# all the router give another result on another count. They are those of run flow10, so a
# run from a clean checkout repeats it. A stage's key holds its count.
STAGE_THREADS := 01_synth:8 02_floorplan:8 03_tapcell:8 04_pdn:8 05_scan_swap:8 06_global_place:8 \
	07_clone_broadcast:8 08_scan_stitch:8 09_detail_place:8 10_cts:8 11_repair_timing:4 12_global_route:4 \
	13_detail_route:10 13_eco_repair:4 13_eco:4 13_eco_swap:4 14_final:10
stage_threads = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(STAGE_THREADS))),$(error no thread count for stage $(1)))

# A stage reruns when the hash of its inputs changes. Each key file is rewritten only when
# its content differs, so make sees a new date exactly then.
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; $(2) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the values of the flow/layout.mk settings that a stage's scripts read, overrides included
define settings
grep -ohE 'env\([A-Z0-9_]+\)' flow/$(1).tcl $(2) flow/setup.tcl $(PLATFORM_DIR)/fastroute.tcl | sort -u \
	| sed -E 's/env\((.*)\)/\1/' | while read name; do \
		if grep -q "^export $$name " flow/layout.mk; then echo "$$name = $$(printenv $$name)"; fi; done;
endef

# each stage is one openroad session that reads the previous database and writes its own
define stage
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -no_init -exit -threads $(call stage_threads,$(1)) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
		|| { grep -v 'STA-1111\|STA-1212' $(BUILD)/logs/$(1).log | tail -20; exit 1; }
endef

# synthesis
$(BUILD)/01_synth.key: FORCE
	$(call key,$(RTL_FILES) flow/config.mk,echo "threads = $(call stage_threads,01_synth)";)

$(BUILD)/01_synth.v: $(BUILD)/01_synth.key
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/01_synth.log 2>&1 || { tail -20 $(BUILD)/01_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/01_synth_stat.txt

# layout stages, each reading the database of the one before
# A stage's key covers that database, the shared scripts and constraints, its own script
# and any others that it sources, and the settings that these read.
define layout_stage
$$(BUILD)/$(2).key: $$(BUILD)/$(1) FORCE
	$$(call key,$$(BUILD)/$(1) $$(COMMON) flow/$(3).tcl $(4),$$(call settings,$(3),$(4)) echo "threads = $$(call stage_threads,$(2))";)

$$(BUILD)/$(2).odb: $$(BUILD)/$(2).key
	$$(call stage,$(2),$(3))
endef

$(eval $(call layout_stage,01_synth.v,02_floorplan,floorplan))
$(eval $(call layout_stage,02_floorplan.odb,03_tapcell,tapcell))
$(eval $(call layout_stage,03_tapcell.odb,04_pdn,pdn))
$(eval $(call layout_stage,04_pdn.odb,05_scan_swap,scan_swap))
$(eval $(call layout_stage,05_scan_swap.odb,06_global_place,global_place))
$(eval $(call layout_stage,06_global_place.odb,07_clone_broadcast,clone_broadcast))
$(eval $(call layout_stage,07_clone_broadcast.odb,08_scan_stitch,scan_stitch))
$(eval $(call layout_stage,08_scan_stitch.odb,09_detail_place,detail_place))
$(eval $(call layout_stage,09_detail_place.odb,10_cts,cts))
$(eval $(call layout_stage,10_cts.odb,11_repair_timing,repair_timing))
$(eval $(call layout_stage,11_repair_timing.odb,12_global_route,global_route))
$(eval $(call layout_stage,12_global_route.odb,13_detail_route,detail_route))
$(eval $(call layout_stage,13_detail_route.odb,13_eco_repair,eco_repair,flow/eco_timing.tcl flow/extract.tcl))

# The ECO's route takes one session a round, since the router reads the block once in a
# session. A round that stops on pin access leaves 13_eco_retry.odb for the next.
ECO_SCRIPTS := flow/eco_timing.tcl flow/extract.tcl flow/eco_rules.tcl flow/eco_check.tcl
$(BUILD)/13_eco.key: $(BUILD)/13_eco_repair.odb FORCE
	$(call key,$(BUILD)/13_eco_repair.odb $(COMMON) flow/eco.tcl $(ECO_SCRIPTS),$(call settings,eco,$(ECO_SCRIPTS)) echo "threads = $(call stage_threads,13_eco)";)

$(BUILD)/13_eco.odb: $(BUILD)/13_eco.key
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/13_eco_retry.odb $(BUILD)/reports/13_eco_rounds.txt $(BUILD)/reports/13_eco_check_*.rpt
	@for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
		if ECO_ROUND=$$round $(OPENROAD) -no_init -exit -threads $(call stage_threads,13_eco) flow/eco.tcl > $(BUILD)/logs/13_eco_$$round.log 2>&1; then \
			cp $(BUILD)/logs/13_eco_$$round.log $(BUILD)/logs/13_eco.log; exit 0; fi; \
		grep -v 'STA-1111\|STA-1212' $(BUILD)/logs/13_eco_$$round.log | tail -5; \
		test -f $(BUILD)/13_eco_retry.odb || exit 1; \
	done; exit 1

$(eval $(call layout_stage,13_eco.odb,13_eco_swap,eco_swap,flow/eco_timing.tcl flow/extract.tcl))
$(eval $(call layout_stage,13_eco_swap.odb,14_final,final))

# GDS
# KLayout reads the LEFs relative to the DEF's folder, so its technology file is written
# beside the DEF. The kit ships no layout for the SRAM, whose cell stays empty.
PYTHON_EXE ?= python3
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
.PHONY: gds
gds: $(BUILD)/mmcs.gds

$(BUILD)/mmcs.gds: $(BUILD)/14_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mmcs -rd in_def=$(BUILD)/14_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# A check depends on the database that it reads, so that make builds the flow that far.
# The checks that signoff runs get FLOW_BUILT and read what it built as it stands. A nested
# make gets none of the outer -o options, and the stage keys would remake any stage whose
# inputs changed.
FLOW_BUILT ?=
flow_input = $(if $(FLOW_BUILT),,$(1))

# floorplan and scan targets
check-floorplan: $(call flow_input,$(BUILD)/09_detail_place.odb)
	FLOORPLAN_DB=$(BUILD)/02_floorplan.odb PLACED_DB=$(BUILD)/09_detail_place.odb SETTINGS=flow/layout.mk \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must fail on a placement whose pins stand on the wrong edge.
test-check-floorplan:
	@mkdir -p $(BUILD)
	@if FLOORPLAN_DB=tests/cases/pin_side/placed.def PLACED_DB=tests/cases/pin_side/placed.def SETTINGS=flow/layout.mk \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(BUILD)/pin_side.log 2>&1; then \
		cat $(BUILD)/pin_side.log; echo "check passed a wrong pin side"; exit 1; fi
	@grep -q '^FAIL pins/side vi_event\[0\]' $(BUILD)/pin_side.log || { cat $(BUILD)/pin_side.log; exit 1; }
	@grep '^FAIL pins/side' $(BUILD)/pin_side.log
	@echo "check fails on tests/cases/pin_side as it must"

clean:
	rm -rf $(BUILD)

FORCE:

# continuous integration
SIGNOFF_OUT := build/signoff-ci
.PHONY: ci ci-function ci-model ci-floorplan ci-early
# The gate runs the flow through global placement and scan stitching, and holds that
# database to the floorplan and scan targets and to early sign-off.
CI_DB := $(BUILD)/08_scan_stitch.odb
ci: ci-function ci-model xstate test-xstate ci-floorplan test-check-floorplan ci-early

ci-function:
	signoff run signoff/mmcs.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

ci-model:
	python3 -m unittest discover -s model
	python3 model/gen_vectors.py --check

ci-floorplan: $(CI_DB)
	FLOORPLAN_DB=$(BUILD)/02_floorplan.odb PLACED_DB=$(CI_DB) SETTINGS=flow/layout.mk \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

ci-early: $(CI_DB)
	signoff run signoff/mmcs.toml --early $(CI_DB) --out $(SIGNOFF_OUT)/early

# sign-off
# The command judges the GDS and the final database in both modes. The project's own checks
# run beside it on CHECK_CORES threads, each with its failing case, whatever the verdict,
# and read only what this make has built. Every result is listed at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_CHECKS := check-floorplan test-check-floorplan check-layout test-check-layout \
	scan-shift test-scan-shift gate-latency test-gate-latency xstate test-xstate
SIGNOFF_ARGS ?=
CHECK_CORES ?= 2
.PHONY: signoff
signoff: $(BUILD)/mmcs.gds
	@signoff run signoff/mmcs.toml -D run=$(RUN) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(RUN) \
		> $(BUILD)/logs/signoff.log 2>&1 & command=$$!; \
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory NUM_CORES=$(CHECK_CORES) GATE_JOBS=$(CHECK_CORES) FLOW_BUILT=yes $$check \
			> $(BUILD)/logs/$$check.log 2>&1; then echo "PASS $$check"; \
		else echo "FAIL $$check (log $(BUILD)/logs/$$check.log)"; status=1; fi; \
	done; \
	wait $$command || status=1; \
	tail -1 $(BUILD)/logs/signoff.log; \
	exit $$status

# layout picture for the README, from the final database
.PHONY: picture
picture: $(BUILD)/14_final.odb
	BOXES=$(BUILD)/boxes.txt $(OPENROAD) -no_init -exit -threads 1 <(echo "read_db $(BUILD)/14_final.odb; source scripts/layout_boxes.tcl") > $(BUILD)/logs/picture.log 2>&1
	klayout -zz -rd boxes=$(BUILD)/boxes.txt -rd picture=doc/layout.png -rd here=scripts -r scripts/layout_picture.py

# checks of the project's own, one fragment each
include $(sort $(wildcard mk/*.mk))
