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

# $(call layout_checks,LEVEL) gives a level its floorplan and target checks.
define layout_checks
.PHONY: check-floorplan-$(1) check-targets-$(1)
check-floorplan-$(1): $(BUILD_DIR)/$(1)/place/$(1).odb $(LAYOUT_CHECK_SCRIPTS)
	$$(call layout_check,$(1),place,floorplan)
check-targets-$(1): $(BUILD_DIR)/$(1)/$(TARGET_STAGE)/$(1).odb $(LAYOUT_CHECK_SCRIPTS)
	$$(call layout_check,$(1),$(TARGET_STAGE),targets)
endef
$(foreach level,$(LANE_LEVEL) $(TOP_LEVEL),$(eval $(call layout_checks,$(level))))

# Continuous integration holds the placed partition to its floorplan.
ci: check-floorplan-$(LANE_LEVEL)

# DAMAGED INPUTS
# Every check must fail on a layout or setting made wrong on purpose. The
# cases are damaged copies of the good layouts of the configuration's
# partition and top, made afresh in BUILD_DIR/checks. CASES="name ..." runs
# some of them.
.PHONY: check-bad-inputs
check-bad-inputs: $(LANE)/place/$(LANE_LEVEL).odb $(LANE)/route/$(LANE_LEVEL).odb $(TOP)/place/$(TOP_LEVEL).odb \
  $(TOP)/route/$(TOP_LEVEL).odb $(LAYOUT_CHECK_SCRIPTS) tests/cases/checks/damage.tcl tests/cases/checks/cases.tcl
	LAYOUT_CHECKER="$(LAYOUT_CHECKER)" LANE_LEVEL=$(LANE_LEVEL) TOP_LEVEL=$(TOP_LEVEL) tclsh scripts/check_bad_inputs.tcl
	python3 scripts/ir_sum.py --self-test
