FUNC_SDC ?= constraints/jcu_func.sdc
VIEWS := $(BUILD_DIR)/views
OBJECTS := $(BUILD_DIR)/objects
VIEW_CORNERS := slow typical fast

export FUNC_SDC := $(abspath $(FUNC_SDC))

.PHONY: cts route finish views eco picture
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
finish: $(BUILD_DIR)/jcu.gds $(REPORTS)/final.png
views: $(VIEWS)/jcu.lef $(VIEWS)/jcu.v $(VIEWS)/jcu.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jcu_$(corner).lib $(VIEWS)/jcu_$(corner)_min.lib $(VIEWS)/jcu_$(corner).spef)
eco: $(BUILD_DIR)/6_eco.odb

$(STAMPS)/cts.hash: $(BUILD_DIR)/4_place.odb $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl flow/cts.tcl flow/scan_reorder.tcl \
	flow/margins.tcl
$(STAMPS)/route.hash: $(BUILD_DIR)/5_cts.odb $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl flow/route.tcl flow/margins.tcl
$(STAMPS)/eco.hash: $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.spef $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl \
	flow/eco.tcl
$(STAMPS)/finish.hash: $(BUILD_DIR)/6_eco.odb $(FLOW_SDC) flow/corners.tcl flow/rc.tcl flow/summary.tcl flow/finish.tcl
$(STAMPS)/views.hash: $(BUILD_DIR)/7_final.odb $(FUNC_SDC) flow/corners.tcl flow/views.tcl flow/timing_view.tcl flow/model_arcs.tcl

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.hash
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.hash
	@mkdir -p $(REPORTS) $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

$(BUILD_DIR)/6_route.spef: $(BUILD_DIR)/6_route.odb

# The last hold and setup repair, on the routed database and the route stage's own extraction of it,
# which every rebuild writes. With nothing to repair the database passes unchanged.
$(BUILD_DIR)/6_eco.odb: $(STAMPS)/eco.hash
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log

# finish and stream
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
# write_timing_model counts the SDC's driving cell into every arc, and its output load into every
# clock-to-output arc on top of the load that the chip puts at the pin (28 ps at SS on run 012's
# outputs), so the model SDC has neither.
$(OBJECTS)/jcu_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e '/set_load/d' $< > $@

# The three sessions run side by side, since each times every port's paths at several transitions
# and loads for its model's tables (flow/model_arcs.tcl), one corner a session as before.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jcu_$(corner).lib $(VIEWS)/jcu_$(corner)_min.lib) &: $(STAMPS)/views.hash \
	$(OBJECTS)/jcu_model.sdc
	@mkdir -p $(VIEWS) $(LOGS) $(OBJECTS)
	@for corner in $(VIEW_CORNERS); do \
	  ( CORNERS=$$corner MODEL_SDC=$(abspath $(OBJECTS)/jcu_model.sdc) $(OPENROAD) flow/timing_view.tcl \
	    > $(LOGS)/8_view_$$corner.log 2>&1; echo $$? > $(OBJECTS)/view_$$corner.status ) & \
	done; wait; \
	for corner in $(VIEW_CORNERS); do \
	  tail -n 3 $(LOGS)/8_view_$$corner.log; \
	  [ "$$(cat $(OBJECTS)/view_$$corner.status)" = 0 ] || { echo "timing view $$corner failed, see $(LOGS)/8_view_$$corner.log"; \
	    rm -f $(VIEWS)/jcu_$$corner.lib $(VIEWS)/jcu_$${corner}_min.lib; exit 1; }; \
	done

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

# the routed layout in the README, committed from the signed-off build
picture: $(BUILD_DIR)/7_final.odb flow/picture.tcl
	BUILD_DIR=$(BUILD_DIR) IMAGE=doc/images/jcu_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	  2>&1 | tee $(LOGS)/7_picture.log
