# FUNCTIONAL ECO 1
# The event counters' new write rule and the new ID, placed on the released
# top's routed database. The RTL, document and testbench changes are one patch
# in eco/, applied to a copy of the sources in the build folder; the released
# sources and layouts stay as they are. Both configurations take the same
# patch. The ECO's build folder holds the ECO top under its base level's name
# beside links to the released partition and to the released placement, so
# that the released stage scripts and the project's own checks run on it
# unchanged.
ECO1_PATCH := eco/eco1.patch
ECO1_SOURCES := $(BUILD_ROOT)/eco1/src
ECO1_BUILD := $(BUILD_ROOT)/eco1$(if $(filter 4,$(ENGINES)),/engines4)
ECO1 := $(ECO1_BUILD)/$(TOP_LEVEL)
ECO1_LEVEL := $(TOP_LEVEL)_eco1

# PATCHED SOURCES
# The stamp of the copy is the sum of the patch and of the files it applies
# to, so a stage that reads the copy is redone when either changes.
ECO1_COPIED := $(RTL_FILES) $(sort $(shell find tb -type f)) doc/spec.rst doc/interface.rst
$(ECO1_SOURCES)/inputs.sha256: $(ECO1_PATCH) $(ECO1_COPIED)
$(ECO1_SOURCES)/patched.sha256: $(ECO1_SOURCES)/inputs.sha256
	rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $(ECO1_SOURCES)/doc
	mkdir -p $(ECO1_SOURCES)/doc
	cp -r rtl tb $(ECO1_SOURCES)/
	cp doc/spec.rst doc/interface.rst $(ECO1_SOURCES)/doc/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO1_SOURCES) < $(ECO1_PATCH)
	cp $< $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)/patched.sha256

ifneq ($(ENGINES),5)
# PATCHED SYNTHESIS
# The patched top, synthesized as the released one is. Sign-off proves the
# ECO top equal to it.
$(ECO1)/synth/inputs.sha256: $(ECO1_SOURCES)/patched.sha256 constraints/grafton_trk.func.sdc tools/synth.tcl \
  $(TOP_LANE_VIEW)
$(ECO1)/synth/grafton_trk.v: $(ECO1)/synth/inputs.sha256
	@mkdir -p $(@D)
	DESIGN=grafton_trk OUT_DIR=$(@D) RTL_DIR=$(ECO1_SOURCES)/rtl \
	SOURCES="$(ECO1_SOURCES)/rtl/trk_pkg.sv $(ECO1_SOURCES)/rtl/grafton_trk.sv" SDC_FILE=constraints/grafton_trk.func.sdc \
	MACROS="$(TOP_MACROS)" EXTRA_LIBS=$(TOP_LANE_VIEW) BLACKBOXES=trk_lane KEEP_MODULES= \
	DEFINES=TRK_ENGINES=$(ENGINES) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(@D))

# PATCH LOGIC
# The logic that the patch stage places in front of the changed registers,
# synthesized on its own from eco/eco1_rectify.sv.
$(ECO1)/rectify/inputs.sha256: eco/eco1_rectify.sv constraints/eco1_rectify.sdc tools/synth.tcl
$(ECO1)/rectify/eco1_rectify.v: $(ECO1)/rectify/inputs.sha256
	@mkdir -p $(@D)
	DESIGN=eco1_rectify OUT_DIR=$(@D) RTL_DIR=eco SOURCES=eco/eco1_rectify.sv SDC_FILE=constraints/eco1_rectify.sdc \
	MACROS= EXTRA_LIBS= BLACKBOXES= KEEP_MODULES= SYNTH_GOAL=area $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(@D))

# RELEASED LAYOUT
# The released top's final database is the patch stage's start, and the
# released partition and placement are linked in. The placement's files are
# linked one by one, so that the ECO folder's own checks write their reports
# beside them and not into the released stage, whose checks run at the same
# time.
$(ECO1)/start/$(TOP_LEVEL).odb: $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).odb
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco1-links
eco1-links:
	@mkdir -p $(ECO1) $(ECO1_BUILD)/signoff $(BUILD_DIR)/signoff
	ln -sfn $(abspath $(LANE)) $(ECO1_BUILD)/$(LANE_LEVEL)
	@if [ -L $(ECO1)/place ]; then rm $(ECO1)/place; fi
	@mkdir -p $(ECO1)/place/reports
	for file in $(TOP_LEVEL).odb $(TOP_LEVEL).def $(TOP_LEVEL).v reports/scan_chains.rpt; do \
	  ln -sfn $(abspath $(TOP)/place)/$$file $(ECO1)/place/$$file; done
	ln -sfn $(abspath $(BUILD_DIR)/signoff/$(LANE_LEVEL)) $(ECO1_BUILD)/signoff/$(LANE_LEVEL)
	ln -sfn $(abspath $(BUILD_DIR)/signoff/$(ECO1_LEVEL)) $(ECO1_BUILD)/signoff/$(TOP_LEVEL)

# PATCH, ECO AND STREAM
# The patch stage places the patch logic in front of the changed registers,
# sweeps any gate left driving nothing, adds the spare cells and routes the
# changed nets. The released ECO
# stage and stream follow, on the ECO's folder.
ECO1_SESSION = LEVEL=$(TOP_LEVEL) BUILD_DIR=$(ECO1_BUILD)

$(ECO1)/route/inputs.sha256: $(ECO1)/start/$(TOP_LEVEL).odb $(ECO1)/rectify/eco1_rectify.v \
  flow/eco1/patch.tcl \
  flow/eco1/netlist.tcl $(TOP_FLOW) $(TOP_SDC) $(LANE_VIEWS)
$(ECO1)/route/$(TOP_LEVEL).odb: $(ECO1)/route/inputs.sha256 | eco1-links
	@mkdir -p $(@D)
	$(ECO1_SESSION) $(PNR) flow/eco1/patch.tcl > $(@D)/stage.log 2>&1 \
	  || { tail -30 $(@D)/stage.log; exit 1; }
	@grep -h "^patch:" $(@D)/stage.log

$(ECO1)/eco/inputs.sha256: $(ECO1)/route/$(TOP_LEVEL).odb flow/eco1/eco.tcl flow/grafton_trk/eco.tcl $(TOP_FLOW) $(TOP_SDC)
$(ECO1)/eco/$(TOP_LEVEL).odb: $(ECO1)/eco/inputs.sha256 | eco1-links
	@mkdir -p $(@D)
	$(ECO1_SESSION) $(PNR) flow/eco1/eco.tcl > $(@D)/stage.log 2>&1 || { tail -30 $(@D)/stage.log; exit 1; }
	@grep -h -E "^(eco|check):" $(@D)/stage.log || true
	@cat $(@D)/reports/summary.rpt

$(ECO1)/gds/inputs.sha256: $(ECO1)/eco/$(TOP_LEVEL).odb $(LANE)/gds/$(LANE_LEVEL).gds flow/gds.tcl tools/hooks/gds.tcl
$(ECO1)/gds/$(TOP_LEVEL).gds: $(ECO1)/gds/inputs.sha256 | eco1-links
	@mkdir -p $(@D)
	$(ECO1_SESSION) $(PNR) flow/gds.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }

.PHONY: synth-$(ECO1_LEVEL) route-$(ECO1_LEVEL) eco-$(ECO1_LEVEL) gds-$(ECO1_LEVEL) $(ECO1_LEVEL)
synth-$(ECO1_LEVEL): $(ECO1)/synth/grafton_trk.v
route-$(ECO1_LEVEL): $(ECO1)/route/$(TOP_LEVEL).odb
eco-$(ECO1_LEVEL): $(ECO1)/eco/$(TOP_LEVEL).odb
gds-$(ECO1_LEVEL): $(ECO1)/gds/$(TOP_LEVEL).gds $(ECO1)/synth/grafton_trk.v
$(ECO1_LEVEL): gds-$(ECO1_LEVEL)

# FROZEN TABLE
# The sign-off table of what the ECO keeps names the cells that the patch
# stage removed and the spare flip-flops. make eco1-frozen writes it from the
# stage's records, and check-eco1-frozen fails if the committed table is not
# the one that the build gives.
ECO1_FROZEN_RECORDS := $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).def $(ECO1)/route/reports/removed.txt \
  $(ECO1)/route/reports/spares.txt $(ECO1_LEVEL)

.PHONY: eco1-frozen check-eco1-frozen
eco1-frozen: $(ECO1)/route/$(TOP_LEVEL).odb
	python3 scripts/eco1_frozen.py $(ECO1_FROZEN_RECORDS) signoff/$(ECO1_LEVEL).frozen.toml
check-eco1-frozen: $(ECO1)/route/$(TOP_LEVEL).odb
	python3 scripts/eco1_frozen.py $(ECO1_FROZEN_RECORDS) $(ECO1)/route/frozen.toml
	@cmp -s $(ECO1)/route/frozen.toml signoff/$(ECO1_LEVEL).frozen.toml \
	  || { echo "signoff/$(ECO1_LEVEL).frozen.toml differs from the build's, run make eco1-frozen"; \
	       diff signoff/$(ECO1_LEVEL).frozen.toml $(ECO1)/route/frozen.toml | head -20; exit 1; }
	@echo "check: signoff/$(ECO1_LEVEL).frozen.toml names the build's removed cells and spare flip-flops"

# SIGN-OFF
# The ECO level's own sign-off run, and the project's own checks on the ECO
# top with its partition. The checks run in a make of the ECO's folder, which
# takes the released partition's and the ECO's layouts as they are and runs
# the four-state check on the patched sources.
ECO1_FOLDER_MAKE = $(MAKE) ENGINES=$(ENGINES) BUILD_DIR=$(BUILD_ROOT)/eco1 RTL_DIR=$(ECO1_SOURCES)/rtl LAYOUT_TAKEN=1

.PHONY: signoff-$(ECO1_LEVEL) signoff-own-$(ECO1_LEVEL) ci-signoff-$(ECO1_LEVEL) handoff-configuration-eco1
signoff-$(ECO1_LEVEL): gds-$(ECO1_LEVEL) eco1-links
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$(ECO1_LEVEL).toml --record -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/$(ECO1_LEVEL) \
	  > $(BUILD_DIR)/signoff/$(ECO1_LEVEL).log 2>&1; status=$$?; tail -40 $(BUILD_DIR)/signoff/$(ECO1_LEVEL).log; exit $$status

signoff-own-$(ECO1_LEVEL): gds-$(ECO1_LEVEL) eco1-links
	$(ECO1_FOLDER_MAKE) -k TARGET_STAGE=$(FINAL_STAGE) flat-timing gray-buses clock-skew scan-sim-$(TOP_LEVEL) xcheck \
	  check-ir-sum check-floorplan-$(TOP_LEVEL) check-targets-$(TOP_LEVEL)

# HAND-OFF
# Release 1.2: the ECO top's views with the released partition's, gathered
# and read back as the released configuration's are.
handoff-configuration-eco1: gds-$(ECO1_LEVEL) eco1-links
	+$(ECO1_FOLDER_MAKE) --no-print-directory handoff-configuration

# ENDPOINTS
# The worst slack of every endpoint near a miss, on the released top and on
# the ECO top, each with its own final extraction, for the ECO record
# (scripts/eco1_compare.py lists what the reroute moved).
.PHONY: eco1-endpoints
eco1-endpoints: $(ECO1)/$(FINAL_STAGE)/$(TOP_LEVEL).odb flow/eco1/endpoints.tcl | eco1-links
	LEVEL=$(TOP_LEVEL) STAGE=$(FINAL_STAGE) SPEF=$(TOP)/$(FINAL_STAGE)/reports/after.spef \
	  OUT=$(ECO1)/$(FINAL_STAGE)/reports/released_endpoints.tsv $(PNR) flow/eco1/endpoints.tcl \
	  > $(ECO1)/$(FINAL_STAGE)/released_endpoints.log 2>&1 || { tail -20 $(ECO1)/$(FINAL_STAGE)/released_endpoints.log; exit 1; }
	$(ECO1_SESSION) STAGE=$(FINAL_STAGE) SPEF=$(ECO1)/$(FINAL_STAGE)/reports/after.spef \
	  OUT=$(ECO1)/$(FINAL_STAGE)/reports/endpoints.tsv $(PNR) flow/eco1/endpoints.tcl \
	  > $(ECO1)/$(FINAL_STAGE)/endpoints.log 2>&1 || { tail -20 $(ECO1)/$(FINAL_STAGE)/endpoints.log; exit 1; }
	python3 scripts/eco1_compare.py $(BUILD_DIR)/signoff/$(TOP_LEVEL)/report.json $(BUILD_DIR)/signoff/$(ECO1_LEVEL)/report.json \
	  $(ECO1)/$(FINAL_STAGE)/reports/released_endpoints.tsv $(ECO1)/$(FINAL_STAGE)/reports/endpoints.tsv

# PICTURE
# The ECO top at 0.25 um a pixel, with its new cells and spare clusters
# marked, reduced to 760 pixels across for doc/.
.PHONY: picture-$(ECO1_LEVEL)
picture-$(ECO1_LEVEL): $(ECO1)/$(FINAL_STAGE)/$(TOP_LEVEL).odb flow/picture.tcl scripts/draw_eco.py | eco1-links
	$(ECO1_SESSION) STAGE=$(FINAL_STAGE) VIEW=cells RESOLUTION=0.25 $(PICTURE) flow/picture.tcl \
	  > $(ECO1)/$(FINAL_STAGE)/picture.cells.log 2>&1 || { tail -20 $(ECO1)/$(FINAL_STAGE)/picture.cells.log; exit 1; }
	python3 scripts/draw_eco.py $(ECO1)/$(FINAL_STAGE)/$(TOP_LEVEL).cells.png $(ECO1)/$(FINAL_STAGE)/$(TOP_LEVEL).pins.txt \
	  0.25 760 $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).def $(ECO1)/$(FINAL_STAGE)/$(TOP_LEVEL).def doc/$(ECO1_LEVEL)_layout.png

# CONTINUOUS INTEGRATION
# The checks that need no layout, on the patched copy, at both ECO levels.
ci-signoff-$(ECO1_LEVEL): eco1-sources
	$(SIGNOFF) run signoff/$(ECO1_LEVEL).toml --only lock,design,bench -j $(CI_CORES_$(TOP_LEVEL)) \
	  --out $(BUILD_DIR)/signoff/$(ECO1_LEVEL).ci

ifeq ($(ENGINES),3)
ci: ci-signoff-$(ECO1_LEVEL)
endif
endif
