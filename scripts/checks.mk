# LAYOUT CHECKS
# The floorplan and scan checks read the DEF of a placed level, the target
# checks that of the final one (TARGET_STAGE=route for the routed database
# before the ECO). Each check prints one line and any miss fails the target.
LAYOUT_CHECKER ?= openroad -exit -no_init
TARGET_STAGE ?= $(FINAL_STAGE)

define layout_check
	@mkdir -p $(BUILD_DIR)/$(1)/$(2)/reports
	@LEVEL=$(1) STAGE=$(2) $(LAYOUT_CHECKER) scripts/check_$(3).tcl > $(BUILD_DIR)/$(1)/$(2)/reports/$(3)_checks.log 2>&1; \
	  status=$$?; grep -h -E "^(check:|Error)" $(BUILD_DIR)/$(1)/$(2)/reports/$(3)_checks.log; exit $$status
endef

LAYOUT_CHECK_SCRIPTS := scripts/check_layout.tcl scripts/check_floorplan.tcl scripts/check_targets.tcl

.PHONY: check-floorplan-trk_lane check-floorplan-grafton_trk check-targets-trk_lane check-targets-grafton_trk
check-floorplan-trk_lane: $(LANE)/place/trk_lane.odb $(LAYOUT_CHECK_SCRIPTS)
	$(call layout_check,trk_lane,place,floorplan)
check-floorplan-grafton_trk: $(TOP)/place/grafton_trk.odb $(LAYOUT_CHECK_SCRIPTS)
	$(call layout_check,grafton_trk,place,floorplan)
check-targets-trk_lane: $(LANE)/$(TARGET_STAGE)/trk_lane.odb $(LAYOUT_CHECK_SCRIPTS)
	$(call layout_check,trk_lane,$(TARGET_STAGE),targets)
check-targets-grafton_trk: $(TOP)/$(TARGET_STAGE)/grafton_trk.odb $(LAYOUT_CHECK_SCRIPTS)
	$(call layout_check,grafton_trk,$(TARGET_STAGE),targets)

# Continuous integration holds the placed partition to its floorplan.
ci: check-floorplan-trk_lane

# DAMAGED INPUTS
# Every check must fail on a layout or setting made wrong on purpose. The
# cases are damaged copies of the good layouts, made afresh in
# BUILD_DIR/checks. CASES="name ..." runs some of them.
.PHONY: check-bad-inputs
check-bad-inputs: $(LANE)/place/trk_lane.odb $(LANE)/$(FINAL_STAGE)/trk_lane.odb $(TOP)/place/grafton_trk.odb \
  $(TOP)/$(FINAL_STAGE)/grafton_trk.odb $(LAYOUT_CHECK_SCRIPTS) tests/cases/checks/damage.tcl tests/cases/checks/cases.tcl
	LAYOUT_CHECKER="$(LAYOUT_CHECKER)" tclsh scripts/check_bad_inputs.tcl
	python3 scripts/ir_sum.py --self-test
