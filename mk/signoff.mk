SIGNOFF_CONFIG ?= signoff/jcu.toml
FINAL_NETLIST ?= $(BUILD_DIR)/views/jcu.v
CHECKS := $(BUILD_DIR)/checks
PROJECT_SUMMARY := $(BUILD_DIR)/reports/project_checks.txt
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: signoff project-checks

# Each check leaves its log in the checks folder and its RESULT and FIGURE lines in the summary.
# A check that prints no RESULT line has not run and counts as failed.
define project_check
@mkdir -p $(CHECKS)
@WORK_DIR=$(CHECKS)/$(1) timeout 7200 $(2) > $(CHECKS)/$(1).log 2>&1; \
  grep -q '^RESULT ' $(CHECKS)/$(1).log || echo "RESULT $(1) - FAIL" >> $(CHECKS)/$(1).log; \
  grep -E '^(RESULT|FIGURE) ' $(CHECKS)/$(1).log | tee -a $(PROJECT_SUMMARY)
endef

define project_checks
$(call project_check,fourstate_reset,scripts/fourstate_reset.sh)
$(call project_check,scan_shift,scripts/scan_shift.sh $(FINAL_NETLIST) $(BUILD_DIR)/reports/scan_chains.txt)
$(call project_check,array_fanout,env DB=$(BUILD_DIR)/7_final.odb $(CHECK_OPENROAD) scripts/array_fanout.tcl)
$(call project_check,array_clones,scripts/array_clones.sh $(BUILD_DIR)/1_synth.v $(FINAL_NETLIST))
$(call project_check,utilization,env FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb FINAL_DB=$(BUILD_DIR)/7_final.odb \
  $(CHECK_OPENROAD) scripts/utilization.tcl)
$(call project_check,slvt_share,env DB=$(BUILD_DIR)/7_final.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl)
$(call project_check,clock_insertion,env DB=$(BUILD_DIR)/7_final.odb $(CHECK_OPENROAD) scripts/clock_insertion.tcl)
$(call project_check,macro_clocks,env DB=$(BUILD_DIR)/7_final.odb $(CHECK_OPENROAD) scripts/macro_clocks.tcl)
$(call project_check,views,env VIEWS=$(BUILD_DIR)/views $(CHECK_OPENROAD) scripts/check_views.tcl)
$(call project_check,flat_timing,env VIEWS=$(BUILD_DIR)/views scripts/flat_timing.sh)
@passed=$$(grep -c '^RESULT .* PASS$$' $(PROJECT_SUMMARY)); \
  failed=$$(grep -c '^RESULT .* FAIL$$' $(PROJECT_SUMMARY)); \
  echo "$$passed passed, $$failed failed" | tee -a $(PROJECT_SUMMARY); \
  [ $$failed -eq 0 ]
endef

project-checks:
	@mkdir -p $(BUILD_DIR)/reports
	@rm -f $(PROJECT_SUMMARY)
	$(project_checks)

# The verdict of signoff joins the summary as one more result, PASS only for SIGNOFF PASS, and the
# checks run whatever it was.
signoff: finish views
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@rm -f $(PROJECT_SUMMARY)
	@signoff run $(SIGNOFF_CONFIG) -j 4 2>&1 | tee $(BUILD_DIR)/logs/signoff.log; \
	  word=$$(tail -n 1 $(BUILD_DIR)/logs/signoff.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	  echo "RESULT signoff $${word:--} $$([ "$$word" = PASS ] && echo PASS || echo FAIL)" | tee -a $(PROJECT_SUMMARY)
	$(project_checks)
