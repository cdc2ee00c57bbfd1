-include mk/ci.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build/jcu
DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/jcu_flow.sdc
THREADS ?= 8

export BUILD_DIR THREADS
export FLOW_SDC := $(abspath $(FLOW_SDC))

REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_WORK := $(abspath $(BUILD_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/jcu/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan pdn place FORCE
synth: $(BUILD_DIR)/1_synth.v $(REPORTS)/synth_cells.txt
floorplan: $(BUILD_DIR)/2_floorplan.odb $(REPORTS)/synth_cells.txt
pdn: $(BUILD_DIR)/3_pdn.odb $(REPORTS)/synth_cells.txt
place: $(BUILD_DIR)/4_place.odb $(REPORTS)/4_place.png $(REPORTS)/synth_cells.txt

# A stage runs again only when the content of its inputs changes. Each hash file
# is rewritten only when it differs, so its date moves with the content.
$(STAMPS)/synth.hash: $(RTL_FILES) $(DESIGN_JSON) flow/config.mk $(FLOW_SDC)
$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl
$(STAMPS)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl
$(STAMPS)/place.hash: $(BUILD_DIR)/3_pdn.odb $(FLOW_SDC) flow/setup.tcl flow/rc.tcl flow/place.tcl flow/scan_stitch.tcl

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_DONT_USE)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* has new inputs"; fi

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(REPORTS) $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(REPORTS)/synth_cells.txt: $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/synth_report.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(LOGS)/1_synth_report.log

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

$(REPORTS)/4_place.png: $(BUILD_DIR)/4_place.odb flow/placement_picture.py
	klayout -zz -rd cells=$(BUILD_DIR)/4_place_cells.txt -rd image=$(REPORTS)/4_place.png -r flow/placement_picture.py 2>&1 | tee $(LOGS)/4_picture.log

-include mk/backend.mk
-include mk/signoff.mk
