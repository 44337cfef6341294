include tools/tools.mk

BUILD_DIR ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
RTL_DIR ?= rtl

# ENGINE COUNT
# The design is laid out at the package's 3 channel engines a partition.
# ENGINES=4 or 5 is taken by synthesis alone, in a build folder of its own,
# and the layout stages refuse it.
ENGINES ?= 3
ifneq ($(ENGINES),3)
override BUILD_DIR := $(BUILD_DIR)/engines$(ENGINES)
endif
export BUILD_DIR PLATFORM_DIR THREADS RTL_DIR PNR_HOOKS

RTL_FILES := $(wildcard $(RTL_DIR)/*.sv)

# The routed database after the ECO on extracted wires is the one that the
# views, the stream and sign-off take.
FINAL_STAGE := eco
FLOW_COMMON := flow/common.tcl

.PHONY: all ci ci-place trk_lane grafton_trk clean-trk_lane clean-grafton_trk
all: grafton_trk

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
LANE := $(BUILD_DIR)/trk_lane
LANE_SOURCES ?= $(RTL_DIR)/trk_pkg.sv $(RTL_DIR)/trk_lane.sv
LANE_MACROS := fakeregfile_64x64
LANE_FLOW := $(FLOW_COMMON) flow/trk_lane/setup.tcl
LANE_SDC := constraints/trk_lane.func.sdc constraints/trk_lane.shift.sdc

$(LANE)/synth/inputs.sha256: $(RTL_FILES) $(LANE_SOURCES) constraints/trk_lane.func.sdc tools/synth.tcl
$(LANE)/synth/trk_lane.v: $(LANE)/synth/inputs.sha256
	@mkdir -p $(@D)
	DESIGN=trk_lane OUT_DIR=$(@D) SOURCES="$(LANE_SOURCES)" SDC_FILE=constraints/trk_lane.func.sdc \
	MACROS="$(LANE_MACROS)" EXTRA_LIBS= BLACKBOXES= KEEP_MODULES=trk_lane_fifo DEFINES=TRK_ENGINES=$(ENGINES) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(@D))

$(LANE)/floorplan/inputs.sha256: $(LANE)/synth/trk_lane.v flow/trk_lane/floorplan.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/pdn/inputs.sha256: $(LANE)/floorplan/trk_lane.odb flow/trk_lane/pdn.tcl $(LANE_FLOW)
$(LANE)/place/inputs.sha256: $(LANE)/pdn/trk_lane.odb flow/trk_lane/place.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/clock/inputs.sha256: $(LANE)/place/trk_lane.odb flow/trk_lane/clock.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/hold/inputs.sha256: $(LANE)/clock/trk_lane.odb flow/trk_lane/hold.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE)/route/inputs.sha256: $(LANE)/hold/trk_lane.odb flow/trk_lane/route.tcl $(LANE_FLOW) $(LANE_SDC)

LANE_VIEWS := $(LANE)/abstract/trk_lane.lef $(foreach corner,SS TT FF,$(LANE)/abstract/trk_lane_$(corner).lib)
$(LANE)/abstract/inputs.sha256: $(LANE)/$(FINAL_STAGE)/trk_lane.odb flow/trk_lane/abstract.tcl $(LANE_FLOW) $(LANE_SDC)
$(LANE_VIEWS) &: $(LANE)/abstract/inputs.sha256
	@mkdir -p $(LANE)/abstract
	for corner in slow typical fast; do \
	  CORNER=$$corner $(PNR) flow/trk_lane/abstract.tcl > $(LANE)/abstract/$$corner.log 2>&1 \
	    || { tail -20 $(LANE)/abstract/$$corner.log; exit 1; }; \
	done

$(LANE)/gds/inputs.sha256: $(LANE)/$(FINAL_STAGE)/trk_lane.odb flow/gds.tcl tools/hooks/gds.tcl
$(LANE)/gds/trk_lane.gds: $(LANE)/gds/inputs.sha256
	@mkdir -p $(@D)
	LEVEL=trk_lane $(PNR) flow/gds.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }

$(LANE)/eco/inputs.sha256: $(LANE)/route/trk_lane.odb flow/trk_lane/eco.tcl $(LANE_FLOW) $(LANE_SDC)

.PHONY: synth-trk_lane floorplan-trk_lane pdn-trk_lane place-trk_lane clock-trk_lane route-trk_lane abstract-trk_lane
.PHONY: gds-trk_lane eco-trk_lane
synth-trk_lane: $(LANE)/synth/trk_lane.v
floorplan-trk_lane: $(LANE)/floorplan/trk_lane.odb
pdn-trk_lane: $(LANE)/pdn/trk_lane.odb
place-trk_lane: $(LANE)/place/trk_lane.odb
clock-trk_lane: $(LANE)/clock/trk_lane.odb
hold-trk_lane: $(LANE)/hold/trk_lane.odb
route-trk_lane: $(LANE)/route/trk_lane.odb
abstract-trk_lane: $(LANE_VIEWS)
gds-trk_lane: $(LANE)/gds/trk_lane.gds
eco-trk_lane: $(LANE)/eco/trk_lane.odb
trk_lane: abstract-trk_lane gds-trk_lane

clean-trk_lane:
	rm -rf $(LANE)

# TOP
TOP := $(BUILD_DIR)/grafton_trk
TOP_SOURCES ?= $(RTL_DIR)/trk_pkg.sv $(RTL_DIR)/grafton_trk.sv
TOP_MACROS := fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
TOP_FLOW := $(FLOW_COMMON) flow/grafton_trk/setup.tcl
TOP_SDC := constraints/grafton_trk.func.sdc constraints/grafton_trk.shift.sdc

# At another engine count the partition has no layout, so the top sees it
# as a black box without a timing view.
ifeq ($(ENGINES),3)
TOP_LANE_VIEW := $(LANE)/abstract/trk_lane_SS.lib
endif

$(TOP)/synth/inputs.sha256: $(RTL_FILES) $(TOP_SOURCES) constraints/grafton_trk.func.sdc tools/synth.tcl \
  $(TOP_LANE_VIEW)
$(TOP)/synth/grafton_trk.v: $(TOP)/synth/inputs.sha256
	@mkdir -p $(@D)
	DESIGN=grafton_trk OUT_DIR=$(@D) SOURCES="$(TOP_SOURCES)" SDC_FILE=constraints/grafton_trk.func.sdc \
	MACROS="$(TOP_MACROS)" EXTRA_LIBS=$(TOP_LANE_VIEW) BLACKBOXES=trk_lane KEEP_MODULES= \
	DEFINES=TRK_ENGINES=$(ENGINES) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(@D))

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/grafton_trk.v flow/grafton_trk/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(LANE_VIEWS)
$(TOP)/pdn/inputs.sha256: $(TOP)/floorplan/grafton_trk.odb flow/grafton_trk/pdn.tcl $(TOP_FLOW)
$(TOP)/place/inputs.sha256: $(TOP)/pdn/grafton_trk.odb flow/grafton_trk/place.tcl $(TOP_FLOW) $(TOP_SDC)
$(TOP)/clock/inputs.sha256: $(TOP)/place/grafton_trk.odb flow/grafton_trk/clock.tcl $(TOP_FLOW) $(TOP_SDC)
$(TOP)/hold/inputs.sha256: $(TOP)/clock/grafton_trk.odb flow/grafton_trk/hold.tcl $(TOP_FLOW) $(TOP_SDC)
$(TOP)/route/inputs.sha256: $(TOP)/hold/grafton_trk.odb flow/grafton_trk/route.tcl $(TOP_FLOW) $(TOP_SDC)

$(TOP)/gds/inputs.sha256: $(TOP)/$(FINAL_STAGE)/grafton_trk.odb $(LANE)/gds/trk_lane.gds flow/gds.tcl tools/hooks/gds.tcl
$(TOP)/gds/grafton_trk.gds: $(TOP)/gds/inputs.sha256
	@mkdir -p $(@D)
	LEVEL=grafton_trk $(PNR) flow/gds.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }

$(TOP)/eco/inputs.sha256: $(TOP)/route/grafton_trk.odb flow/grafton_trk/eco.tcl $(TOP_FLOW) $(TOP_SDC)

.PHONY: synth-grafton_trk floorplan-grafton_trk pdn-grafton_trk place-grafton_trk clock-grafton_trk route-grafton_trk
.PHONY: gds-grafton_trk eco-grafton_trk
synth-grafton_trk: $(TOP)/synth/grafton_trk.v
floorplan-grafton_trk: $(TOP)/floorplan/grafton_trk.odb
pdn-grafton_trk: $(TOP)/pdn/grafton_trk.odb
place-grafton_trk: $(TOP)/place/grafton_trk.odb
clock-grafton_trk: $(TOP)/clock/grafton_trk.odb
hold-grafton_trk: $(TOP)/hold/grafton_trk.odb
route-grafton_trk: $(TOP)/route/grafton_trk.odb
gds-grafton_trk: $(TOP)/gds/grafton_trk.gds
eco-grafton_trk: $(TOP)/eco/grafton_trk.odb
grafton_trk: gds-grafton_trk

clean-grafton_trk:
	rm -rf $(TOP)

# LAYOUT STAGES
# One session a stage: the stage script reads the previous stage's database
# and writes its own, with a DEF and a netlist beside it.
ifneq ($(ENGINES),3)
$(LANE)/floorplan/inputs.sha256 $(TOP)/floorplan/inputs.sha256: layout-refused
.PHONY: layout-refused
layout-refused:
	@echo "ENGINES=$(ENGINES): synthesis only, the layout is built at 3 engines"
	@exit 1
endif

LAYOUT_DATABASES := $(foreach stage,floorplan pdn place clock hold route eco,\
  $(LANE)/$(stage)/trk_lane.odb $(TOP)/$(stage)/grafton_trk.odb)
$(foreach database,$(LAYOUT_DATABASES),$(eval $(database): $(dir $(database))inputs.sha256))

$(BUILD_DIR)/%.odb:
	@mkdir -p $(@D)
	$(PNR) flow/$(word 1,$(subst /, ,$*))/$(word 2,$(subst /, ,$*)).tcl > $(@D)/stage.log 2>&1 \
	  || { tail -30 $(@D)/stage.log; exit 1; }
	@grep -h -E "^(floorplan|pdn|place|clock|hold|route|check):" $(@D)/stage.log || true
	@cat $(@D)/reports/summary.rpt 2>/dev/null || true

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

.PHONY: picture-trk_lane picture-grafton_trk pictures
picture-trk_lane: $(LANE)/$(FINAL_STAGE)/trk_lane.odb flow/picture.tcl
	$(call picture,trk_lane,0.1)
picture-grafton_trk: $(TOP)/$(FINAL_STAGE)/grafton_trk.odb flow/picture.tcl
	$(call picture,grafton_trk,0.25)

# The pictures in doc/ are reduced to 760 pixels across.
pictures: picture-trk_lane picture-grafton_trk
	python3 scripts/draw_pins.py $(TOP)/$(FINAL_STAGE)/grafton_trk.cells.png $(TOP)/$(FINAL_STAGE)/grafton_trk.pins.txt \
	  0.25 760 doc/grafton_trk_layout.png
	python3 scripts/draw_pins.py $(LANE)/$(FINAL_STAGE)/trk_lane.cells.png $(LANE)/$(FINAL_STAGE)/trk_lane.pins.txt \
	  0.1 760 doc/trk_lane_layout.png
	convert $(TOP)/$(FINAL_STAGE)/grafton_trk.grid.png -resize 760x -colors 64 doc/grafton_trk_grid.png

# TEST MODE CONSTRAINTS
# The stages run in the functional mode. These sessions hold the shift
# constraints to the same checks on the placed levels.
define check_modes
	LEVEL=$(1) STAGE=place $(PNR) flow/modes.tcl > $(BUILD_DIR)/$(1)/place/modes.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/place/modes.log; exit 1; }
	@grep -h "^check:" $(BUILD_DIR)/$(1)/place/modes.log
endef

.PHONY: modes-trk_lane modes-grafton_trk
modes-trk_lane: $(LANE)/place/trk_lane.odb constraints/trk_lane.shift.sdc flow/modes.tcl
	$(call check_modes,trk_lane)
modes-grafton_trk: $(TOP)/place/grafton_trk.odb constraints/grafton_trk.shift.sdc flow/modes.tcl
	$(call check_modes,grafton_trk)

# CONTINUOUS INTEGRATION
# The partition through global placement. The place stage fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, in the functional mode and then in shift.
ci-place: place-trk_lane modes-trk_lane

ci: ci-place

# SIGN-OFF CHECKS IN CI
# The sign-off command's checks that need no routed layout: the lock, the
# design description, the testbench, its coverage and its mutants at both
# levels, and the early run on the placed partition and on the top's
# synthesized netlist.
# Each run gets its own folder, because a run empties its folder first.
SIGNOFF := signoff
SIGNOFF_CORES ?= 8

# CI runs these beside each other and beside the flow and the tests
# (make -j 4, .ci/run), so each run takes a share of eight cores. The two
# mutant checks take most of the time, and the top's is the longer one.
CI_CORES_trk_lane ?= 3
CI_CORES_grafton_trk ?= 4
CI_EARLY_CORES ?= 2

.PHONY: ci-signoff-trk_lane ci-signoff-grafton_trk ci-early-trk_lane ci-early-grafton_trk
ci-signoff-trk_lane:
	$(SIGNOFF) run signoff/trk_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES_trk_lane) \
	  --out $(BUILD_DIR)/signoff/trk_lane.ci

ci-signoff-grafton_trk:
	$(SIGNOFF) run signoff/grafton_trk.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES_grafton_trk) \
	  --out $(BUILD_DIR)/signoff/grafton_trk.ci

ci-early-trk_lane: place-trk_lane
	$(SIGNOFF) run signoff/trk_lane.toml --early $(LANE)/place/trk_lane.def -j $(CI_EARLY_CORES) \
	  --out $(BUILD_DIR)/signoff/trk_lane.early

ci-early-grafton_trk: synth-grafton_trk
	$(SIGNOFF) run signoff/grafton_trk.toml --early $(TOP)/synth/grafton_trk.v -j $(CI_EARLY_CORES) \
	  --out $(BUILD_DIR)/signoff/grafton_trk.early

# The two long runs are named first, so that make -j starts them at once.
ci: ci-signoff-grafton_trk ci-signoff-trk_lane ci-early-trk_lane ci-early-grafton_trk

# OWN CHECKS AND TESTS
# Each group of the project's own checks keeps its targets in its own include.
-include flow/scan.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/handoff.mk
-include scripts/tests.mk

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command at each
# level, partition first (the top's 'levels' check reads its run), and the
# project's own checks on the same layouts. Both runs write their figures to
# runs/signoff.csv. Every step runs even when one before it failed, and the
# target fails at the end if any did; the log of each is in build/signoff.
# Outside CI; its failures are the next work.
.PHONY: signoff signoff-trk_lane signoff-grafton_trk signoff-own
signoff-trk_lane: gds-trk_lane abstract-trk_lane
	$(SIGNOFF) run signoff/trk_lane.toml --record -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/trk_lane \
	  > $(BUILD_DIR)/signoff/trk_lane.log 2>&1; status=$$?; tail -40 $(BUILD_DIR)/signoff/trk_lane.log; exit $$status
signoff-grafton_trk: gds-grafton_trk
	$(SIGNOFF) run signoff/grafton_trk.toml --record -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/grafton_trk \
	  > $(BUILD_DIR)/signoff/grafton_trk.log 2>&1; status=$$?; tail -40 $(BUILD_DIR)/signoff/grafton_trk.log; exit $$status
signoff-own: gds-trk_lane gds-grafton_trk
	$(MAKE) -k flat-all scan-sim-trk_lane scan-sim-grafton_trk xcheck check-ir-sum \
	  check-targets-trk_lane check-targets-grafton_trk TARGET_STAGE=$(FINAL_STAGE)
signoff:
	@mkdir -p $(BUILD_DIR)/signoff
	status=0; \
	$(MAKE) signoff-trk_lane || status=1; \
	$(MAKE) signoff-grafton_trk || status=1; \
	$(MAKE) signoff-own || status=1; \
	echo "make signoff: $$( [ $$status = 0 ] && echo all steps passed || echo some step failed, see above)"; \
	exit $$status

# IR DROP ACROSS LEVELS
# The feed points of both levels' drop analysis come from the partition's
# abstract and the top's grid (scripts/ir_sources.py); the files are
# committed, and this target writes them again after a grid change. The sum
# of the two levels' drops is held to 3% from their sign-off reports.
.PHONY: ir-sources check-ir-sum
ir-sources: $(LANE)/abstract/trk_lane.lef $(TOP)/$(FINAL_STAGE)/grafton_trk.def
	python3 scripts/ir_sources.py $^ signoff/trk_lane.sources.toml signoff/grafton_trk.sources.toml
check-ir-sum:
	python3 scripts/ir_sum.py $(BUILD_DIR)/signoff/trk_lane/report.json $(BUILD_DIR)/signoff/grafton_trk/report.json
