include tools/tools.mk

BUILD_DIR ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
RTL_DIR ?= rtl

# ENGINE COUNT AND CONFIGURATIONS
# ENGINES selects the configuration. At the package's 3 channel engines a
# partition the levels are the released trk_lane and grafton_trk (96
# channels); at 4 they are the derivative's trk_lane_32 and grafton_trk_128
# (128 channels), the same modules built in a folder of their own. ENGINES=5
# is taken by synthesis and simulation alone, and the layout stages refuse it.
# A sub-make inherits the configuration's folder, so it is not appended twice.
ENGINES ?= 3
BUILD_ROOT := $(patsubst %/engines$(ENGINES),%,$(BUILD_DIR))
ifneq ($(ENGINES),3)
override BUILD_DIR := $(BUILD_ROOT)/engines$(ENGINES)
endif
ifeq ($(ENGINES),4)
LANE_LEVEL := trk_lane_32
TOP_LEVEL := grafton_trk_128
else
LANE_LEVEL := trk_lane
TOP_LEVEL := grafton_trk
endif
export BUILD_DIR PLATFORM_DIR THREADS RTL_DIR PNR_HOOKS

RTL_FILES := $(wildcard $(RTL_DIR)/*.sv)

# The routed database after the ECO on extracted wires is the one that the
# views, the stream and sign-off take.
FINAL_STAGE := eco
FLOW_COMMON := flow/common.tcl flow/levels.tcl

.PHONY: all ci ci-place trk_lane grafton_trk clean-trk_lane clean-grafton_trk
all: $(TOP_LEVEL)

# CONTENT STAMPS
# Each stage depends on the stamp in its own folder, which holds the sha256
# sums of the stage's inputs and is rewritten only when a sum changes. A file
# that is touched but not changed therefore redoes nothing. A new stamp takes
# the date of its newest input, so that a build folder from before the stamps
# keeps its stages. The stamps are written under make -n too, so that a dry
# run lists only the stages that would run. An input that a dry run has not
# built is left out of the sum, which counts as a change. An include that adds
# an input to a stage adds it to the stamp, not to the stage's output.
%/inputs.sha256:
	+@mkdir -p $(@D)
	+@sha256sum $^ > $@.new 2> /dev/null || true
	+@if [ ! -f $@ ]; then mv $@.new $@; touch -r "$$(ls -t $^ 2> /dev/null | head -n 1)" $@; \
	elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PARTITION
LANE := $(BUILD_DIR)/$(LANE_LEVEL)
LANE_SOURCES ?= $(RTL_DIR)/trk_pkg.sv $(RTL_DIR)/trk_lane.sv
LANE_MACROS := fakeregfile_64x64
LANE_FLOW := $(FLOW_COMMON) flow/trk_lane/setup.tcl
LANE_SDC := constraints/trk_lane.func.sdc constraints/trk_lane.shift.sdc

$(LANE)/synth/inputs.sha256: $(RTL_FILES) $(LANE_SOURCES) constraints/trk_lane.func.sdc tools/synth.tcl
ifeq ($(LAYOUT_TAKEN),)
$(LANE)/synth/trk_lane.v: $(LANE)/synth/inputs.sha256
	@mkdir -p $(@D)
	DESIGN=trk_lane OUT_DIR=$(@D) SOURCES="$(LANE_SOURCES)" SDC_FILE=constraints/trk_lane.func.sdc \
	MACROS="$(LANE_MACROS)" EXTRA_LIBS= BLACKBOXES= KEEP_MODULES=trk_lane_fifo DEFINES=TRK_ENGINES=$(ENGINES) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(@D))
endif

$(LANE)/floorplan/inputs.sha256: $(LANE)/synth/trk_lane.v flow/trk_lane/floorplan.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/pdn/inputs.sha256: $(LANE)/floorplan/$(LANE_LEVEL).odb flow/trk_lane/pdn.tcl $(LANE_FLOW)
$(LANE)/place/inputs.sha256: $(LANE)/pdn/$(LANE_LEVEL).odb flow/trk_lane/place.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/clock/inputs.sha256: $(LANE)/place/$(LANE_LEVEL).odb flow/trk_lane/clock.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/hold/inputs.sha256: $(LANE)/clock/$(LANE_LEVEL).odb flow/trk_lane/hold.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/route/inputs.sha256: $(LANE)/hold/$(LANE_LEVEL).odb flow/trk_lane/route.tcl $(LANE_FLOW) $(LANE_SDC)

LANE_VIEWS := $(LANE)/abstract/$(LANE_LEVEL).lef $(foreach corner,SS TT FF,$(LANE)/abstract/$(LANE_LEVEL)_$(corner).lib)
$(LANE)/abstract/inputs.sha256: $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).odb flow/trk_lane/abstract.tcl $(LANE_FLOW) $(LANE_SDC)
ifeq ($(LAYOUT_TAKEN),)
$(LANE_VIEWS) &: $(LANE)/abstract/inputs.sha256
	@mkdir -p $(LANE)/abstract
	for corner in slow typical fast; do \
	  LEVEL=$(LANE_LEVEL) CORNER=$$corner $(PNR) flow/trk_lane/abstract.tcl > $(LANE)/abstract/$$corner.log 2>&1 \
	    || { tail -20 $(LANE)/abstract/$$corner.log; exit 1; }; \
	done
endif

$(LANE)/gds/inputs.sha256: $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).odb flow/gds.tcl tools/hooks/gds.tcl
ifeq ($(LAYOUT_TAKEN),)
$(LANE)/gds/$(LANE_LEVEL).gds: $(LANE)/gds/inputs.sha256
	@mkdir -p $(@D)
	LEVEL=$(LANE_LEVEL) $(PNR) flow/gds.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
endif

$(LANE)/eco/inputs.sha256: $(LANE)/route/$(LANE_LEVEL).odb flow/trk_lane/eco.tcl $(LANE_FLOW) $(LANE_SDC)

.PHONY: synth-$(LANE_LEVEL) floorplan-$(LANE_LEVEL) pdn-$(LANE_LEVEL) place-$(LANE_LEVEL) clock-$(LANE_LEVEL) route-$(LANE_LEVEL) abstract-$(LANE_LEVEL)
.PHONY: gds-$(LANE_LEVEL) eco-$(LANE_LEVEL)
synth-$(LANE_LEVEL): $(LANE)/synth/trk_lane.v
floorplan-$(LANE_LEVEL): $(LANE)/floorplan/$(LANE_LEVEL).odb
pdn-$(LANE_LEVEL): $(LANE)/pdn/$(LANE_LEVEL).odb
place-$(LANE_LEVEL): $(LANE)/place/$(LANE_LEVEL).odb
clock-$(LANE_LEVEL): $(LANE)/clock/$(LANE_LEVEL).odb
hold-$(LANE_LEVEL): $(LANE)/hold/$(LANE_LEVEL).odb
route-$(LANE_LEVEL): $(LANE)/route/$(LANE_LEVEL).odb
abstract-$(LANE_LEVEL): $(LANE_VIEWS)
gds-$(LANE_LEVEL): $(LANE)/gds/$(LANE_LEVEL).gds
eco-$(LANE_LEVEL): $(LANE)/eco/$(LANE_LEVEL).odb
$(LANE_LEVEL): abstract-$(LANE_LEVEL) gds-$(LANE_LEVEL)

clean-$(LANE_LEVEL):
	rm -rf $(LANE)

# TOP
TOP := $(BUILD_DIR)/$(TOP_LEVEL)
TOP_SOURCES ?= $(RTL_DIR)/trk_pkg.sv $(RTL_DIR)/grafton_trk.sv
TOP_MACROS := fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
TOP_FLOW := $(FLOW_COMMON) flow/grafton_trk/setup.tcl
TOP_SDC := constraints/grafton_trk.func.sdc constraints/grafton_trk.shift.sdc

# At five engines the partition has no layout, so the top sees it as a black
# box without a timing view.
ifneq ($(ENGINES),5)
TOP_LANE_VIEW := $(LANE)/abstract/$(LANE_LEVEL)_SS.lib
endif

$(TOP)/synth/inputs.sha256: $(RTL_FILES) $(TOP_SOURCES) constraints/grafton_trk.func.sdc tools/synth.tcl \
  $(TOP_LANE_VIEW)
ifeq ($(LAYOUT_TAKEN),)
$(TOP)/synth/grafton_trk.v: $(TOP)/synth/inputs.sha256
	@mkdir -p $(@D)
	DESIGN=grafton_trk OUT_DIR=$(@D) SOURCES="$(TOP_SOURCES)" SDC_FILE=constraints/grafton_trk.func.sdc \
	MACROS="$(TOP_MACROS)" EXTRA_LIBS=$(TOP_LANE_VIEW) BLACKBOXES=trk_lane KEEP_MODULES= \
	DEFINES=TRK_ENGINES=$(ENGINES) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(@D))
endif

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/grafton_trk.v flow/grafton_trk/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(LANE_VIEWS)
$(TOP)/pdn/inputs.sha256: $(TOP)/floorplan/$(TOP_LEVEL).odb flow/grafton_trk/pdn.tcl $(TOP_FLOW)
$(TOP)/place/inputs.sha256: $(TOP)/pdn/$(TOP_LEVEL).odb flow/grafton_trk/place.tcl $(TOP_FLOW) $(TOP_SDC)
$(TOP)/clock/inputs.sha256: $(TOP)/place/$(TOP_LEVEL).odb flow/grafton_trk/clock.tcl $(TOP_FLOW) $(TOP_SDC)
$(TOP)/hold/inputs.sha256: $(TOP)/clock/$(TOP_LEVEL).odb flow/grafton_trk/hold.tcl $(TOP_FLOW) $(TOP_SDC)
$(TOP)/route/inputs.sha256: $(TOP)/hold/$(TOP_LEVEL).odb flow/grafton_trk/route.tcl $(TOP_FLOW) $(TOP_SDC)

$(TOP)/gds/inputs.sha256: $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).odb $(LANE)/gds/$(LANE_LEVEL).gds flow/gds.tcl tools/hooks/gds.tcl
ifeq ($(LAYOUT_TAKEN),)
$(TOP)/gds/$(TOP_LEVEL).gds: $(TOP)/gds/inputs.sha256
	@mkdir -p $(@D)
	LEVEL=$(TOP_LEVEL) $(PNR) flow/gds.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
endif

$(TOP)/eco/inputs.sha256: $(TOP)/route/$(TOP_LEVEL).odb flow/grafton_trk/eco.tcl $(TOP_FLOW) $(TOP_SDC)

.PHONY: synth-$(TOP_LEVEL) floorplan-$(TOP_LEVEL) pdn-$(TOP_LEVEL) place-$(TOP_LEVEL) clock-$(TOP_LEVEL) route-$(TOP_LEVEL)
.PHONY: gds-$(TOP_LEVEL) eco-$(TOP_LEVEL)
synth-$(TOP_LEVEL): $(TOP)/synth/grafton_trk.v
floorplan-$(TOP_LEVEL): $(TOP)/floorplan/$(TOP_LEVEL).odb
pdn-$(TOP_LEVEL): $(TOP)/pdn/$(TOP_LEVEL).odb
place-$(TOP_LEVEL): $(TOP)/place/$(TOP_LEVEL).odb
clock-$(TOP_LEVEL): $(TOP)/clock/$(TOP_LEVEL).odb
hold-$(TOP_LEVEL): $(TOP)/hold/$(TOP_LEVEL).odb
route-$(TOP_LEVEL): $(TOP)/route/$(TOP_LEVEL).odb
gds-$(TOP_LEVEL): $(TOP)/gds/$(TOP_LEVEL).gds
eco-$(TOP_LEVEL): $(TOP)/eco/$(TOP_LEVEL).odb
$(TOP_LEVEL): gds-$(TOP_LEVEL)

clean-$(TOP_LEVEL):
	rm -rf $(TOP)

# LAYOUT STAGES
# One session a stage: the stage script reads the previous stage's database
# and writes its own, with a DEF and a netlist beside it. The scripts are
# those of the level's module (flow/trk_lane, flow/grafton_trk).
LEVEL_MODULE = $(if $(filter $(LANE_LEVEL),$(1)),trk_lane,grafton_trk)
ifeq ($(ENGINES),5)
$(LANE)/floorplan/inputs.sha256 $(TOP)/floorplan/inputs.sha256: layout-refused
.PHONY: layout-refused
layout-refused:
	@echo "ENGINES=$(ENGINES): synthesis only, the layout is built at 3 and 4 engines"
	@exit 1
endif

LAYOUT_DATABASES := $(foreach stage,floorplan pdn place clock hold route eco,\
  $(LANE)/$(stage)/$(LANE_LEVEL).odb $(TOP)/$(stage)/$(TOP_LEVEL).odb)
# LAYOUT_TAKEN=1 takes the layouts, views and netlists of the build folder as
# they are and remakes none of them, for the checks of an ECO's folder, in
# which they are the ECO's own or links to the released ones.
ifeq ($(LAYOUT_TAKEN),)
$(foreach database,$(LAYOUT_DATABASES),$(eval $(database): $(dir $(database))inputs.sha256))

$(BUILD_DIR)/%.odb:
	@mkdir -p $(@D)
	LEVEL=$(word 1,$(subst /, ,$*)) $(PNR) flow/$(call LEVEL_MODULE,$(word 1,$(subst /, ,$*)))/$(word 2,$(subst /, ,$*)).tcl \
	  > $(@D)/stage.log 2>&1 \
	  || { tail -30 $(@D)/stage.log; exit 1; }
	@grep -h -E "^(floorplan|pdn|place|clock|hold|route|check):" $(@D)/stage.log || true
	@cat $(@D)/reports/summary.rpt 2>/dev/null || true
endif

# PICTURES
# make picture-LEVEL draws the final level twice, at 0.1 um a pixel for the
# partition and 0.25 for the top: its cells and memories with the signal
# pins marked, and everything with the supply grid.
define picture
	for view in cells grid; do \
	  LEVEL=$(1) STAGE=$(FINAL_STAGE) VIEW=$$view RESOLUTION=$(2) $(PICTURE) flow/picture.tcl \
	    > $(BUILD_DIR)/$(1)/$(FINAL_STAGE)/picture.$$view.log 2>&1 || exit 1; \
	done
endef

.PHONY: picture-$(LANE_LEVEL) picture-$(TOP_LEVEL) pictures
picture-$(LANE_LEVEL): $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).odb flow/picture.tcl
	$(call picture,$(LANE_LEVEL),0.1)
picture-$(TOP_LEVEL): $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).odb flow/picture.tcl
	$(call picture,$(TOP_LEVEL),0.25)

# The pictures in doc/ are reduced to 760 pixels across, and named after the
# configuration's levels.
pictures: picture-$(LANE_LEVEL) picture-$(TOP_LEVEL)
	python3 scripts/draw_pins.py $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).cells.png $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).pins.txt \
	  0.25 760 doc/$(TOP_LEVEL)_layout.png
	python3 scripts/draw_pins.py $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).cells.png $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).pins.txt \
	  0.1 760 doc/$(LANE_LEVEL)_layout.png
	convert $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).grid.png -resize 760x -colors 64 doc/$(TOP_LEVEL)_grid.png

# PATHS ACROSS THE TOP
# make lane-paths LANE_PATHS_STAGE=place reports the worst paths between the top's
# registers and each partition and the deskew status path into each
# partition, with the distance between their ends.
LANE_PATHS_STAGE ?= place
.PHONY: lane-paths
lane-paths: $(TOP)/$(LANE_PATHS_STAGE)/$(TOP_LEVEL).odb flow/lane_paths.tcl
	LEVEL=$(TOP_LEVEL) STAGE=$(LANE_PATHS_STAGE) $(PNR) flow/lane_paths.tcl > $(TOP)/$(LANE_PATHS_STAGE)/lane_paths.log 2>&1 \
	  || { tail -20 $(TOP)/$(LANE_PATHS_STAGE)/lane_paths.log; exit 1; }
	@cat $(TOP)/$(LANE_PATHS_STAGE)/reports/lane_paths.rpt

# TEST MODE CONSTRAINTS
# The stages run in the functional mode. These sessions hold the shift
# constraints to the same checks on the placed levels.
define check_modes
	LEVEL=$(1) STAGE=place $(PNR) flow/modes.tcl > $(BUILD_DIR)/$(1)/place/modes.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/place/modes.log; exit 1; }
	@grep -h "^check:" $(BUILD_DIR)/$(1)/place/modes.log
endef

.PHONY: modes-$(LANE_LEVEL) modes-$(TOP_LEVEL)
modes-$(LANE_LEVEL): $(LANE)/place/$(LANE_LEVEL).odb constraints/trk_lane.shift.sdc flow/modes.tcl
	$(call check_modes,$(LANE_LEVEL))
modes-$(TOP_LEVEL): $(TOP)/place/$(TOP_LEVEL).odb constraints/grafton_trk.shift.sdc flow/modes.tcl
	$(call check_modes,$(TOP_LEVEL))

# CONTINUOUS INTEGRATION
# The partition through global placement. The place stage fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, in the functional mode and then in shift.
ci-place: place-$(LANE_LEVEL) modes-$(LANE_LEVEL)

ci: ci-place

# SIGN-OFF CHECKS IN CI
# The sign-off command's checks that need no routed layout: the lock, the
# design description, the testbench, its coverage and its mutants at both
# released levels, and the early run on the placed partition and on the top's
# synthesized netlist. The derivative's levels get the lock, design,
# testbench and early runs; their coverage and mutants run in make signoff.
# Each run gets its own folder, because a run empties its folder first.
SIGNOFF := signoff
SIGNOFF_CORES ?= 8
ifeq ($(ENGINES),4)
CI_CHECKS := lock,design,bench
else
CI_CHECKS := lock,design,bench,coverage,mutants
endif

# CI runs these beside each other and beside the flow and the tests
# (make -j 4, .ci/run), so each run takes a share of eight cores. The two
# mutant checks take most of the time, and the top's is the longer one.
CI_CORES_$(LANE_LEVEL) ?= 3
CI_CORES_$(TOP_LEVEL) ?= 4
CI_EARLY_CORES ?= 2

.PHONY: ci-signoff-$(LANE_LEVEL) ci-signoff-$(TOP_LEVEL) ci-early-$(LANE_LEVEL) ci-early-$(TOP_LEVEL)
ci-signoff-$(LANE_LEVEL):
	$(SIGNOFF) run signoff/$(LANE_LEVEL).toml --only $(CI_CHECKS) -j $(CI_CORES_$(LANE_LEVEL)) \
	  --out $(BUILD_DIR)/signoff/$(LANE_LEVEL).ci

ci-signoff-$(TOP_LEVEL):
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --only $(CI_CHECKS) -j $(CI_CORES_$(TOP_LEVEL)) \
	  --out $(BUILD_DIR)/signoff/$(TOP_LEVEL).ci

ci-early-$(LANE_LEVEL): place-$(LANE_LEVEL)
	$(SIGNOFF) run signoff/$(LANE_LEVEL).toml --early $(LANE)/place/$(LANE_LEVEL).def -j $(CI_EARLY_CORES) \
	  --out $(BUILD_DIR)/signoff/$(LANE_LEVEL).early

ci-early-$(TOP_LEVEL): synth-$(TOP_LEVEL)
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --early $(TOP)/synth/grafton_trk.v -j $(CI_EARLY_CORES) \
	  --out $(BUILD_DIR)/signoff/$(TOP_LEVEL).early

# The two long runs are named first, so that make -j starts them at once.
ci: ci-signoff-$(TOP_LEVEL) ci-signoff-$(LANE_LEVEL) ci-early-$(LANE_LEVEL) ci-early-$(TOP_LEVEL)

# The derivative's runs, in the same job slots.
.PHONY: ci-derivative
ci-derivative:
	+$(MAKE) ENGINES=4 ci-signoff-grafton_trk_128 ci-signoff-trk_lane_32 ci-early-trk_lane_32 ci-early-grafton_trk_128
ifeq ($(ENGINES),3)
ci: ci-derivative
endif

# OWN CHECKS AND TESTS
# Each group of the project's own checks keeps its targets in its own include.
-include flow/scan.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/handoff.mk
-include scripts/tests.mk
-include scripts/eco.mk

# SIGN-OFF
# Every level of a configuration from its sources to GDS, then the sign-off
# command at each level, partition first (the top's 'levels' check reads its
# run), and the project's own checks on the same layouts. The partition's run
# goes beside the top's layout. Two top runs at once, one in each
# configuration, stay within the machine's 47 GB; four did not.
# The runs write their figures to runs/signoff.csv. Every step runs even when
# one before it failed, and the target fails at the end if any did; the log of
# each is in the configuration's build folder, under signoff/.
# make signoff builds and judges both configurations side by side, each on
# its share of the cores: SIGNOFF_CORES for the sign-off command and THREADS
# for the layout tools, pinned so that runs repeat.
# Outside CI; its failures are the next work.
.PHONY: signoff signoff-configuration signoff-$(LANE_LEVEL) signoff-$(TOP_LEVEL) signoff-own
signoff-$(LANE_LEVEL): gds-$(LANE_LEVEL) abstract-$(LANE_LEVEL)
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$(LANE_LEVEL).toml --record -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/$(LANE_LEVEL) \
	  > $(BUILD_DIR)/signoff/$(LANE_LEVEL).log 2>&1; status=$$?; tail -40 $(BUILD_DIR)/signoff/$(LANE_LEVEL).log; exit $$status
signoff-$(TOP_LEVEL): gds-$(TOP_LEVEL)
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --record -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/$(TOP_LEVEL) \
	  > $(BUILD_DIR)/signoff/$(TOP_LEVEL).log 2>&1; status=$$?; tail -40 $(BUILD_DIR)/signoff/$(TOP_LEVEL).log; exit $$status
signoff-own: gds-$(LANE_LEVEL) gds-$(TOP_LEVEL)
	$(MAKE) -k flat-all scan-sim-$(LANE_LEVEL) scan-sim-$(TOP_LEVEL) xcheck check-ir-sum \
	  check-floorplan-$(LANE_LEVEL) check-floorplan-$(TOP_LEVEL) \
	  check-targets-$(LANE_LEVEL) check-targets-$(TOP_LEVEL) TARGET_STAGE=$(FINAL_STAGE)
signoff-configuration:
	@mkdir -p $(BUILD_DIR)/signoff
	status=0; steps=$(BUILD_DIR)/signoff/steps; \
	$(MAKE) gds-$(LANE_LEVEL) abstract-$(LANE_LEVEL) || status=1; \
	$(MAKE) signoff-$(LANE_LEVEL) > $$steps.lane.log 2>&1 & lane=$$!; \
	$(MAKE) gds-$(TOP_LEVEL) > $$steps.layouts.log 2>&1 & layouts=$$!; \
	wait $$lane || status=1; wait $$layouts || status=1; cat $$steps.lane.log $$steps.layouts.log; \
	$(MAKE) signoff-$(TOP_LEVEL) > $$steps.top.log 2>&1 || status=1; cat $$steps.top.log; \
	$(MAKE) signoff-own > $$steps.own.log 2>&1 || status=1; cat $$steps.own.log; \
	echo "make signoff, $(LANE_LEVEL) and $(TOP_LEVEL): $$( [ $$status = 0 ] && echo all steps passed || echo some step failed, see above)"; \
	exit $$status

SIGNOFF_SHARE_CORES ?= 7
SIGNOFF_SHARE_THREADS ?= 4
signoff:
	@mkdir -p $(BUILD_ROOT)
	status=0; \
	$(MAKE) ENGINES=3 BUILD_DIR=$(BUILD_ROOT) SIGNOFF_CORES=$(SIGNOFF_SHARE_CORES) \
	  THREADS=$(SIGNOFF_SHARE_THREADS) signoff-configuration > $(BUILD_ROOT)/signoff-engines3.log 2>&1 & three=$$!; \
	$(MAKE) ENGINES=4 BUILD_DIR=$(BUILD_ROOT) SIGNOFF_CORES=$(SIGNOFF_SHARE_CORES) \
	  THREADS=$(SIGNOFF_SHARE_THREADS) signoff-configuration > $(BUILD_ROOT)/signoff-engines4.log 2>&1 & four=$$!; \
	wait $$three || status=1; wait $$four || status=1; \
	tail -n 5 $(BUILD_ROOT)/signoff-engines3.log $(BUILD_ROOT)/signoff-engines4.log; \
	echo "make signoff: $$( [ $$status = 0 ] && echo all steps passed || echo some step failed, see above)"; \
	exit $$status

# IR DROP ACROSS LEVELS
# The feed points of both levels' drop analysis come from the partition's
# abstract and the top's grid (scripts/ir_sources.py); the files are
# committed, and this target writes them again after a grid change. The sum
# of the two levels' drops is held to 3% from their sign-off reports.
.PHONY: ir-sources check-ir-sum
ir-sources: $(LANE)/abstract/$(LANE_LEVEL).lef $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).def
	python3 scripts/ir_sources.py $^ signoff/$(LANE_LEVEL).sources.toml signoff/$(TOP_LEVEL).sources.toml
check-ir-sum:
	python3 scripts/ir_sum.py $(BUILD_DIR)/signoff/$(LANE_LEVEL)/report.json $(BUILD_DIR)/signoff/$(TOP_LEVEL)/report.json
