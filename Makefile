SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
RUN ?= flow
BUILD := build/$(RUN)
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

include flow/config.mk

export PROJECT_ROOT FLOW_HOME PLATFORM_DIR NUM_CORES RTL_FILES
export BUILD := $(PROJECT_ROOT)/$(BUILD)

OPENROAD ?= openroad
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
SDC := constraints/func.sdc constraints/mmcs.sdc
COMMON := flow/config.mk flow/setup.tcl $(SDC)

.PHONY: all synth floorplan tapcell pdn scan_swap global_place scan_stitch place
.PHONY: check-floorplan test-check-floorplan clean FORCE
all: place

synth: $(BUILD)/01_synth.v
floorplan: $(BUILD)/02_floorplan.odb
tapcell: $(BUILD)/03_tapcell.odb
pdn: $(BUILD)/04_pdn.odb
scan_swap: $(BUILD)/05_scan_swap.odb
global_place: $(BUILD)/06_global_place.odb
scan_stitch: $(BUILD)/07_scan_stitch.odb
place: $(BUILD)/08_detail_place.odb

# A stage reruns when the hash of its inputs changes. Each key file is rewritten only when
# its content differs, so make sees a new date exactly then.
define key
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each stage is one openroad session that reads the previous database and writes its own
define stage
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
		|| { grep -v 'STA-1111\|STA-1212' $(BUILD)/logs/$(1).log | tail -20; exit 1; }
endef

# synthesis
$(BUILD)/01_synth.key: FORCE
	$(call key,$(RTL_FILES) flow/config.mk)

$(BUILD)/01_synth.v: $(BUILD)/01_synth.key
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/01_synth.log 2>&1 || { tail -20 $(BUILD)/01_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/01_synth_stat.txt

# floorplan
$(BUILD)/02_floorplan.key: $(BUILD)/01_synth.v FORCE
	$(call key,$(BUILD)/01_synth.v $(COMMON) flow/floorplan.tcl)

$(BUILD)/02_floorplan.odb: $(BUILD)/02_floorplan.key
	$(call stage,02_floorplan,floorplan)

# taps and power grid
$(BUILD)/03_tapcell.key: $(BUILD)/02_floorplan.odb FORCE
	$(call key,$(BUILD)/02_floorplan.odb $(COMMON) flow/tapcell.tcl)

$(BUILD)/03_tapcell.odb: $(BUILD)/03_tapcell.key
	$(call stage,03_tapcell,tapcell)

$(BUILD)/04_pdn.key: $(BUILD)/03_tapcell.odb FORCE
	$(call key,$(BUILD)/03_tapcell.odb $(COMMON) flow/pdn.tcl)

$(BUILD)/04_pdn.odb: $(BUILD)/04_pdn.key
	$(call stage,04_pdn,pdn)

# scan flops, placement and chains
$(BUILD)/05_scan_swap.key: $(BUILD)/04_pdn.odb FORCE
	$(call key,$(BUILD)/04_pdn.odb $(COMMON) flow/scan_swap.tcl)

$(BUILD)/05_scan_swap.odb: $(BUILD)/05_scan_swap.key
	$(call stage,05_scan_swap,scan_swap)

$(BUILD)/06_global_place.key: $(BUILD)/05_scan_swap.odb FORCE
	$(call key,$(BUILD)/05_scan_swap.odb $(COMMON) flow/global_place.tcl)

$(BUILD)/06_global_place.odb: $(BUILD)/06_global_place.key
	$(call stage,06_global_place,global_place)

$(BUILD)/07_scan_stitch.key: $(BUILD)/06_global_place.odb FORCE
	$(call key,$(BUILD)/06_global_place.odb $(COMMON) flow/scan_stitch.tcl)

$(BUILD)/07_scan_stitch.odb: $(BUILD)/07_scan_stitch.key
	$(call stage,07_scan_stitch,scan_stitch)

$(BUILD)/08_detail_place.key: $(BUILD)/07_scan_stitch.odb FORCE
	$(call key,$(BUILD)/07_scan_stitch.odb $(COMMON) flow/detail_place.tcl)

$(BUILD)/08_detail_place.odb: $(BUILD)/08_detail_place.key
	$(call stage,08_detail_place,detail_place)

# floorplan and scan targets
check-floorplan: $(BUILD)/08_detail_place.odb
	FLOORPLAN_DB=$(BUILD)/02_floorplan.odb PLACED_DB=$(BUILD)/08_detail_place.odb SETTINGS=flow/config.mk \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must fail on a placement whose pins stand on the wrong edge.
test-check-floorplan:
	@mkdir -p $(BUILD)
	@if FLOORPLAN_DB=tests/cases/pin_side/placed.def PLACED_DB=tests/cases/pin_side/placed.def SETTINGS=flow/config.mk \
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
CI_DB := $(BUILD)/07_scan_stitch.odb
ci: ci-function ci-model ci-floorplan test-check-floorplan ci-early

ci-function:
	signoff run signoff/mmcs.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

ci-model:
	python3 -m unittest discover -s model
	python3 model/gen_vectors.py --check

ci-floorplan: $(CI_DB)
	FLOORPLAN_DB=$(BUILD)/02_floorplan.odb PLACED_DB=$(CI_DB) SETTINGS=flow/config.mk \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

ci-early: $(CI_DB)
	signoff run signoff/mmcs.toml --early $(CI_DB) --out $(SIGNOFF_OUT)/early

# layout picture for the README, from the placed database
.PHONY: picture
picture: $(BUILD)/08_detail_place.odb
	BOXES=$(BUILD)/boxes.txt $(OPENROAD) -no_init -exit -threads 1 <(echo "read_db $(BUILD)/08_detail_place.odb; source scripts/layout_boxes.tcl") > $(BUILD)/logs/picture.log 2>&1
	klayout -zz -rd boxes=$(BUILD)/boxes.txt -rd picture=doc/layout.png -r scripts/layout_picture.py
