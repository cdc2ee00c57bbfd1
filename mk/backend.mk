FUNC_SDC ?= constraints/jcu_func.sdc
VIEWS := $(BUILD_DIR)/views
OBJECTS := $(BUILD_DIR)/objects
ECO_DIR := $(BUILD_DIR)/eco
VIEW_CORNERS := slow typical fast
SIGNOFF_PARASITICS := build/signoff/jcu/parasitics

newer_spef = $(if $(shell [ $(SIGNOFF_PARASITICS)/$(1).spef -nt $(BUILD_DIR)/7_final.odb ] && echo yes),$(SIGNOFF_PARASITICS)/$(1).spef,$(BUILD_DIR)/7_final.spef)
ECO_SPEF_SLOW = $(call newer_spef,SS)
ECO_SPEF_FAST = $(call newer_spef,FF)

export FUNC_SDC := $(abspath $(FUNC_SDC))

.PHONY: cts route finish views eco picture
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
finish: $(BUILD_DIR)/jcu.gds $(REPORTS)/final.png
views: $(VIEWS)/jcu.lef $(VIEWS)/jcu.v $(VIEWS)/jcu.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jcu_$(corner).lib $(VIEWS)/jcu_$(corner).spef)
eco: $(ECO_DIR)/jcu.gds $(ECO_DIR)/reports/final.png

$(STAMPS)/cts.hash: $(BUILD_DIR)/4_place.odb $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl flow/cts.tcl flow/scan_reorder.tcl
$(STAMPS)/route.hash: $(BUILD_DIR)/5_cts.odb $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl flow/route.tcl
$(STAMPS)/finish.hash: $(BUILD_DIR)/6_route.odb $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl flow/finish.tcl
$(STAMPS)/views.hash: $(BUILD_DIR)/7_final.odb $(FUNC_SDC) flow/corners.tcl flow/views.tcl flow/timing_view.tcl
$(STAMPS)/eco.hash: $(BUILD_DIR)/7_final.odb $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl flow/eco.tcl \
	$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.hash
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.hash
	@mkdir -p $(REPORTS) $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

# finish and stream, for the main build and for the ECO alike
define finish_stage
	@mkdir -p $(1)/reports $(1)/logs
	BUILD_DIR=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl 2>&1 | tee $(1)/logs/7_finish.log
endef

define stream_stage
	klayout -zz -rd layout_def=$(1)/7_final.def -rd layout_gds=$(1)/jcu.gds -r flow/stream.py 2>&1 | tee $(1)/logs/7_stream.log
endef

$(BUILD_DIR)/7_final.odb: $(STAMPS)/finish.hash
	$(call finish_stage,$(BUILD_DIR))

$(BUILD_DIR)/jcu.gds: $(BUILD_DIR)/7_final.odb flow/stream.py
	$(call stream_stage,$(BUILD_DIR))

$(REPORTS)/final.png: $(BUILD_DIR)/7_final.odb

# Each timing view is written in a session with its corner alone. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the chip.
$(OBJECTS)/jcu_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS)/jcu_%.lib: $(STAMPS)/views.hash $(OBJECTS)/jcu_model.sdc
	@mkdir -p $(VIEWS) $(LOGS)
	CORNERS=$* MODEL_SDC=$(abspath $(OBJECTS)/jcu_model.sdc) $(OPENROAD) flow/timing_view.tcl 2>&1 | tee $(LOGS)/8_view_$*.log

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jcu_$(corner).spef): $(VIEWS)/jcu_%.spef: $(VIEWS)/jcu_%.lib

# abstract, netlists, layout and the constraints of each mode
SHIFT_SDC := $(abspath constraints/jcu_shift.sdc)

views: $(VIEWS)/jcu_pwr.v $(VIEWS)/jcu_shift.sdc $(VIEWS)/jcu.gds

$(VIEWS)/jcu.lef: $(STAMPS)/views.hash
	@mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/8_views.log

$(VIEWS)/jcu.v $(VIEWS)/jcu_pwr.v: $(VIEWS)/jcu.lef

$(VIEWS)/jcu.sdc: $(STAMPS)/views.hash flow/sdc_view.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	MODE_SDC=$(FUNC_SDC) VIEW_SDC=$@ $(OPENROAD) flow/sdc_view.tcl 2>&1 | tee $(LOGS)/8_view_func.log

$(VIEWS)/jcu_shift.sdc: $(STAMPS)/views.hash flow/sdc_view.tcl $(SHIFT_SDC)
	@mkdir -p $(VIEWS) $(LOGS)
	MODE_SDC=$(SHIFT_SDC) VIEW_SDC=$@ $(OPENROAD) flow/sdc_view.tcl 2>&1 | tee $(LOGS)/8_view_shift.log

$(VIEWS)/jcu.gds: $(BUILD_DIR)/jcu.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# ECO on the final database, written to its own build folder and finished there. Sign-off's own
# extraction is taken where it is newer than the final database, so that the repair sees the slack
# that sign-off reports.
$(ECO_DIR)/6_route.odb: $(STAMPS)/eco.hash
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) ECO_BASE=$(BUILD_DIR)/7_final.odb \
	ECO_PARASITICS="slow $(ECO_SPEF_SLOW) fast $(ECO_SPEF_FAST)" \
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/6_eco.log

$(ECO_DIR)/7_final.odb: $(ECO_DIR)/6_route.odb flow/finish.tcl
	$(call finish_stage,$(ECO_DIR))

$(ECO_DIR)/jcu.gds: $(ECO_DIR)/7_final.odb flow/stream.py
	$(call stream_stage,$(ECO_DIR))

$(ECO_DIR)/reports/final.png: $(ECO_DIR)/7_final.odb

# the routed layout in the README, committed from the signed-off build
picture: $(BUILD_DIR)/7_final.odb flow/picture.tcl
	BUILD_DIR=$(BUILD_DIR) IMAGE=doc/images/jcu_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	  2>&1 | tee $(LOGS)/7_picture.log
