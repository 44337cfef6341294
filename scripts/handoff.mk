# HAND-OFF VIEWS
# Every view for chip integration, gathered from the build under
# $(BUILD_DIR)/handoff with a manifest, and read back by check-handoff.
# The netlists, parasitics, constraints and the top's models come from the
# database and DEF of both levels' final stage (FINAL_STAGE, in the
# Makefile), as do the streams and the partition's abstract. Files are named
# after the configuration's levels (trk_lane and grafton_trk, or trk_lane_32
# and grafton_trk_128), and the cells inside them after the modules.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff.work
HANDOFF_JOBS ?= 4
HANDOFF_LEVELS := $(LANE_LEVEL) $(TOP_LEVEL)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-configuration handoff-views check-handoff check-handoff-bad integration-pins

HANDOFF_MODULE_$(LANE_LEVEL) := trk_lane
HANDOFF_MODULE_$(TOP_LEVEL) := grafton_trk
HANDOFF_DEF_$(LANE_LEVEL) := $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).def
HANDOFF_DEF_$(TOP_LEVEL) := $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).def
HANDOFF_ODB_$(LANE_LEVEL) := $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).odb
HANDOFF_ODB_$(TOP_LEVEL) := $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).odb
HANDOFF_MACROS_$(LANE_LEVEL) := $(LANE_MACROS)
HANDOFF_MACROS_$(TOP_LEVEL) := $(TOP_MACROS)
HANDOFF_LEFS_$(LANE_LEVEL) := $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_LEFS_$(TOP_LEVEL) := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE)/abstract/$(LANE_LEVEL).lef
HANDOFF_SEQ_LIBS = $(foreach vt,R L SL,$(FLAT_DIR)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# The clock ports of a level's design file, left out of the port figures.
HANDOFF_CLOCK_PORTS = $(shell python3 -c "import json, sys; print(' '.join(c['port'] for c in json.load(open(sys.argv[1]))['clocks']))" designs/$(1).json)

# The partition's timing view of a corner, read wherever the top is timed.
HANDOFF_LANE_VIEW = $(if $(filter $(TOP_LEVEL),$(1)),$(2)/$(LANE_LEVEL)_$(3).lib)

# A stage writes its DEF beside its database.
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_DEF_$(level)): $(HANDOFF_ODB_$(level)) ;))

# NETLISTS
# The powered netlist of each level, and the top with the partition's
# module in one file.
$(foreach level,$(HANDOFF_LEVELS),$(eval \
$(HANDOFF_WORK)/$(level).pg.v: $(HANDOFF_ODB_$(level)) flow/netlist.tcl ; \
	@mkdir -p $$(@D) ; \
	LEVEL=$(level) STAGE=$(FINAL_STAGE) NETLIST=$$@ $$(PNR) flow/netlist.tcl > $(HANDOFF_WORK)/$(level).netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(level).netlist.log; exit 1; }))

$(HANDOFF_WORK)/$(TOP_LEVEL).flat.v: $(HANDOFF_WORK)/$(LANE_LEVEL).pg.v $(HANDOFF_WORK)/$(TOP_LEVEL).pg.v
	{ echo "// $(TOP_LEVEL) and its partition $(LANE_LEVEL), from the powered netlists of both levels"; cat $^; } > $@.new
	mv $@.new $@

# PARASITICS
# One extraction a level: the kit has a single rule set, so the slow, typical
# and fast files hold the same parasitics.
$(foreach level,$(HANDOFF_LEVELS),$(eval \
$(HANDOFF_WORK)/$(level).spef: $(HANDOFF_DEF_$(level)) scripts/flat/extract.tcl $(filter %.lef,$(HANDOFF_LEFS_$(level))) ; \
	@mkdir -p $$(@D) ; \
	DEF=$$< SPEF=$$@ MACRO_LEFS="$(HANDOFF_LEFS_$(level))" $$(EXTRACT) scripts/flat/extract.tcl \
	  > $(HANDOFF_WORK)/$(level).extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(level).extract.log; exit 1; }))

# TOP MODELS
# The top's abstract and timing views, one corner a session like the
# partition's, with the partition's own views and the handed-off parasitics.
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/abstract/$(TOP_LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/abstract/$(TOP_LEVEL)_$(corner).lib)
$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_ODB_$(TOP_LEVEL)) flow/grafton_trk/abstract.tcl $(TOP_FLOW) constraints/grafton_trk.func.sdc \
  $(LANE_VIEWS) $(HANDOFF_WORK)/$(TOP_LEVEL).spef
	@mkdir -p $(HANDOFF_WORK)/abstract
	for corner in slow typical fast; do \
	  LEVEL=$(TOP_LEVEL) CORNER=$$corner STAGE=$(FINAL_STAGE) OUT_DIR=$(HANDOFF_WORK)/abstract SPEF=$(HANDOFF_WORK)/$(TOP_LEVEL).spef \
	  $(PNR) flow/grafton_trk/abstract.tcl \
	    > $(HANDOFF_WORK)/abstract/$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract/$$corner.log; exit 1; }; \
	done

# CONSTRAINTS
# $(call handoff_constraints,LEVEL,MODE,CORNER) writes the stand-alone
# constraints of a level, mode and corner from the routed layout, with the
# worst slack at each port under the source constraints beside them.
# The source constraints are the module's.
define handoff_constraints
$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc: $(HANDOFF_DEF_$(1)) $(HANDOFF_WORK)/$(1).spef constraints/$(HANDOFF_MODULE_$(1)).$(2).sdc \
  scripts/handoff/constraints.tcl scripts/handoff/open.tcl designs/$(1).json $(call HANDOFF_SEQ_LIBS,$(3)) \
  $(call HANDOFF_LANE_VIEW,$(1),$(LANE)/abstract,$(3)) $(filter %.lef,$(HANDOFF_LEFS_$(1)))
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) MACROS="$(HANDOFF_MACROS_$(1))" MACRO_LEFS="$(HANDOFF_LEFS_$(1))" \
	CLOCK_PORTS="$(call HANDOFF_CLOCK_PORTS,$(1))" \
	EXTRA_LIBS="$(call HANDOFF_LANE_VIEW,$(1),$(LANE)/abstract,$(3))" SEQ_LIB_DIR=$(FLAT_DIR)/lib \
	DEF=$(HANDOFF_DEF_$(1)) SPEF=$(HANDOFF_WORK)/$(1).spef SDC=constraints/$(HANDOFF_MODULE_$(1)).$(2).sdc \
	OUT=$$@ PORTS=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).ports.tsv \
	$$(EXTRACT) scripts/handoff/constraints.tcl > $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc/$(1).$(2).$(3).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# GATHERING
# Each view is copied under its final name. The manifest lists every file
# with its sha256 and the commit of the checkout that built it.
HANDOFF_FILES := \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef $(HANDOFF)/netlist/$(level).v) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib)) \
  $(HANDOFF)/netlist/$(TOP_LEVEL).flat.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/sdc/$(level).$(mode).$(corner).sdc)))

$(foreach level,$(HANDOFF_LEVELS),$(eval \
$(HANDOFF)/gds/$(level).gds: $(BUILD_DIR)/$(level)/gds/$(level).gds ; @mkdir -p $$(@D) ; cp $$< $$@))
$(HANDOFF)/lef/$(LANE_LEVEL).lef: $(LANE)/abstract/$(LANE_LEVEL).lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/lef/$(TOP_LEVEL).lef: $(HANDOFF_WORK)/abstract/$(TOP_LEVEL).lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/lib/$(LANE_LEVEL)_%.lib: $(LANE)/abstract/$(LANE_LEVEL)_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/lib/$(TOP_LEVEL)_%.lib: $(HANDOFF_WORK)/abstract/$(TOP_LEVEL)_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/netlist/%.v: $(HANDOFF_WORK)/%.pg.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/netlist/$(TOP_LEVEL).flat.v: $(HANDOFF_WORK)/$(TOP_LEVEL).flat.v
	@mkdir -p $(@D)
	cp $< $@
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF)/spef/$(level)_$(corner).spef: $(HANDOFF_WORK)/$(level).spef ; @mkdir -p $$(@D) ; cp $$< $$@)))
$(HANDOFF)/sdc/%.sdc: $(HANDOFF_WORK)/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff/manifest.sh
	scripts/handoff/manifest.sh $(HANDOFF) $(FINAL_STAGE) > $@.new && mv $@.new $@

handoff-views: $(HANDOFF)/MANIFEST.tsv

# READ-BACK CHECKS
# Every view read back: outlines against the DEF, the constraints in the
# timer on the handed-off netlist and parasitics against sign-off's figures
# and against the source constraints port by port, and the top's timing
# model against the same budgets. Sign-off's figures come from its report
# under the build folder, or from the report that HANDOFF_SIGNOFF_LEVEL names.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_SIGNOFF_$(LANE_LEVEL) ?= $(BUILD_DIR)/signoff/$(LANE_LEVEL)/report.json
HANDOFF_SIGNOFF_$(TOP_LEVEL) ?= $(BUILD_DIR)/signoff/$(TOP_LEVEL)/report.json
HANDOFF_CHECKER := python3 scripts/handoff/check_handoff.py

# $(call handoff_read_back,LEVEL,MODE,CORNER,SDC,FIGURES) times a level in
# the timer with the handed-off netlist, parasitics and the given
# constraints.
define handoff_read_back
	@mkdir -p $(dir $(5))
	LEVEL=$(1) MODE=$(2) CORNER=$(3) MACROS="$(HANDOFF_MACROS_$(1))" CLOCK_PORTS="$(call HANDOFF_CLOCK_PORTS,$(1))" \
	EXTRA_LIBS="$(call HANDOFF_LANE_VIEW,$(1),$(HANDOFF)/lib,$(3))" SEQ_LIB_DIR=$(FLAT_DIR)/lib \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_$(3).spef SDC=$(4) FIGURES=$(5) \
	$(STA) scripts/handoff/read_constraints.tcl > $(basename $(5)).log 2>&1 \
	  || { tail -20 $(basename $(5)).log; exit 1; }
	@! grep -E "^(Warning|Error).*\.sdc" $(basename $(5)).log || { echo "$(4) is read with warnings"; exit 1; }
endef

define handoff_read_back_rule
$(HANDOFF_CHECK)/$(1).$(2).$(3).tsv: $(HANDOFF)/MANIFEST.tsv scripts/handoff/read_constraints.tcl scripts/handoff/open.tcl designs/$(1).json
	$$(call handoff_read_back,$(1),$(2),$(3),$(HANDOFF)/sdc/$(1).$(2).$(3).sdc,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_read_back_rule,$(level),$(mode),$(corner))))))

# The top's timing model in a wrapper, with the handed-off constraints of
# its clocks and ports.
$(HANDOFF_CHECK)/model.%.tsv: $(HANDOFF)/MANIFEST.tsv scripts/handoff/read_model.tcl
	@mkdir -p $(@D)
	CORNER=$* MODEL=$(HANDOFF)/lib/$(TOP_LEVEL)_$*.lib NETLIST=$(HANDOFF)/netlist/$(TOP_LEVEL).v \
	SDC=$(HANDOFF)/sdc/$(TOP_LEVEL).func.$*.sdc FIGURES=$@ WORK_DIR=$(HANDOFF_CHECK) \
	$(STA) scripts/handoff/read_model.tcl > $(HANDOFF_CHECK)/model.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/model.$*.log; exit 1; }

HANDOFF_READ_BACK := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK)/$(level).$(mode).$(corner).tsv))) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/model.$(corner).tsv)

# $(call handoff_outline,LEVEL,LEF,GDS) and $(call handoff_timing,RUN,FIGURES,
# SIGN-OFF REPORT) are the checker's command lines for one level and one
# timer run (LEVEL.MODE.CORNER).
handoff_outline = $(HANDOFF_CHECKER) outline --level $(1) --cell $(HANDOFF_MODULE_$(1)) --def $(HANDOFF_DEF_$(1)) \
  --lef $(2) --gds $(3)
handoff_timing = $(HANDOFF_CHECKER) timing --run $(1) --source $(HANDOFF_WORK)/sdc/$(1).ports.tsv --figures $(2) \
  --signoff $(3) --def $(HANDOFF_DEF_$(firstword $(subst ., ,$(1))))

check-handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(HANDOFF_READ_BACK) || status=1; \
	$(HANDOFF_CHECKER) manifest $(HANDOFF) || status=1; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(call handoff_outline,$(level),$(HANDOFF)/lef/$(level).lef,$(HANDOFF)/gds/$(level).gds) || status=1; ) \
	$(HANDOFF_CHECKER) merged --top $(HANDOFF)/gds/$(TOP_LEVEL).gds --partition $(HANDOFF)/gds/$(LANE_LEVEL).gds \
	  || status=1; \
	$(HANDOFF_CHECKER) standalone $(HANDOFF)/sdc/*.sdc || status=1; \
	if python3 $(HANDOFF_PINS) | cmp -s - $(HANDOFF_PIN_TABLE); then echo "handoff: pin table: pass"; \
	else echo "handoff: pin table: $(HANDOFF_PIN_TABLE) differs from the DEF, run make integration-pins  MISS"; \
	  status=1; fi; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_timing,$(level).$(mode).$(corner),$(HANDOFF_CHECK)/$(level).$(mode).$(corner).tsv,\
	    $(HANDOFF_SIGNOFF_$(level))) || status=1; ))) \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_CHECKER) model --corner $$corner --model $(HANDOFF_CHECK)/model.$$corner.tsv \
	    --figures $(HANDOFF_CHECK)/$(TOP_LEVEL).func.$$corner.tsv --sdc $(HANDOFF)/sdc/$(TOP_LEVEL).func.$$corner.sdc \
	    || status=1; \
	done; \
	echo "check-handoff, $(LANE_LEVEL) and $(TOP_LEVEL): $$( [ $$status = 0 ] && echo every view read back || \
	  echo some check failed, see above)"; \
	exit $$status

# make handoff-configuration gathers and reads back the views of the
# configuration that ENGINES selects. make handoff does so for both, side by
# side on HANDOFF_SHARE_JOBS each, with a log of each in the build folder.
handoff-configuration:
	+$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	+$(MAKE) --no-print-directory check-handoff

HANDOFF_BASE := $(patsubst %/engines$(ENGINES),%,$(BUILD_DIR))
HANDOFF_SHARE_JOBS ?= 2
HANDOFF_RELEASE ?= handoff-configuration
handoff:
	@mkdir -p $(HANDOFF_BASE)
	@status=0; \
	for engines in 3 4; do \
	  $(MAKE) --no-print-directory ENGINES=$$engines BUILD_DIR=$(HANDOFF_BASE) HANDOFF_JOBS=$(HANDOFF_SHARE_JOBS) \
	    $(HANDOFF_RELEASE) > $(HANDOFF_BASE)/handoff-engines$$engines.log 2>&1 & eval pid$$engines=$$!; \
	done; \
	wait $$pid3 || status=1; wait $$pid4 || status=1; \
	for engines in 3 4; do \
	  echo "== ENGINES=$$engines, $(HANDOFF_BASE)/handoff-engines$$engines.log"; \
	  grep -E "^handoff: .*(MISS|pass)$$|^check-handoff" $(HANDOFF_BASE)/handoff-engines$$engines.log; \
	done; \
	echo "make handoff: $$( [ $$status = 0 ] && echo both configurations read back || echo some check failed, see above)"; \
	exit $$status

# PIN ORDER
# The lane pin table of doc/integration.rst, written from the final DEF of
# both levels, one table a configuration. check-handoff fails when the
# committed table is stale.
HANDOFF_PIN_TABLE_grafton_trk := doc/integration_pins.rst
HANDOFF_PIN_TABLE_grafton_trk_128 := doc/integration_pins_128.rst
HANDOFF_PIN_TABLE := $(HANDOFF_PIN_TABLE_$(TOP_LEVEL))
HANDOFF_PINS := scripts/handoff/pin_order.py $(HANDOFF_DEF_$(TOP_LEVEL)) $(HANDOFF_DEF_$(LANE_LEVEL)) $(FINAL_STAGE)
integration-pins: $(HANDOFF_DEF_$(TOP_LEVEL)) $(HANDOFF_DEF_$(LANE_LEVEL)) scripts/handoff/pin_order.py
	python3 $(HANDOFF_PINS) > $(HANDOFF_PIN_TABLE)

# BAD INPUTS
# Every read-back check must fail on a damaged copy of a view: a LEF one
# site wider, a stream shifted by 1 um, constraints that source sign-off's
# SDC procedures, sign-off figures shifted by 10 ps or left out, constraints
# with the budgets against the clock pin instead of the mean arrival (the
# partition's source constraints with those procedures taken out), a model
# timed against a link budget 50 ps off, a manifest with a changed and an
# unlisted file, and a stale pin table. Each case must fail with its
# expected line. The cases damage the configuration's partition, and the
# top's model.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_LANE := $(LANE_LEVEL).func.SS

$(HANDOFF_BAD)/$(LANE_LEVEL).pin_clock.sdc: constraints/trk_lane.func.sdc
	@mkdir -p $(@D)
	{ sed -e '/^source /d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $<; \
	  echo "set_propagated_clock [all_clocks]"; } > $@

$(HANDOFF_BAD)/$(LANE_LEVEL).pin_clock.tsv: $(HANDOFF_BAD)/$(LANE_LEVEL).pin_clock.sdc $(HANDOFF)/MANIFEST.tsv
	$(call handoff_read_back,$(LANE_LEVEL),func,SS,$<,$@)

$(HANDOFF_BAD)/$(TOP_LEVEL).link_budget.sdc: $(HANDOFF)/MANIFEST.tsv
	@mkdir -p $(@D)
	awk '/^set_input_delay -clock core_clk -max .*nav_in_valid/ { $$5 = $$5 + 50 } { print }' \
	  $(HANDOFF)/sdc/$(TOP_LEVEL).func.SS.sdc > $@
	@! cmp -s $@ $(HANDOFF)/sdc/$(TOP_LEVEL).func.SS.sdc || { echo "no link budget found to change"; exit 1; }

$(HANDOFF_BAD)/model.SS.tsv: $(HANDOFF_BAD)/$(TOP_LEVEL).link_budget.sdc scripts/handoff/read_model.tcl
	CORNER=SS MODEL=$(HANDOFF)/lib/$(TOP_LEVEL)_SS.lib NETLIST=$(HANDOFF)/netlist/$(TOP_LEVEL).v \
	SDC=$< FIGURES=$@ WORK_DIR=$(HANDOFF_BAD) $(STA) scripts/handoff/read_model.tcl > $(HANDOFF_BAD)/model.SS.log 2>&1 \
	  || { tail -20 $(HANDOFF_BAD)/model.SS.log; exit 1; }

HANDOFF_BAD_CASES := lef gds standalone shifted missing pin_clock model manifest pins
HANDOFF_BAD_MISS_lef := ^handoff: outline $(LANE_LEVEL): LEF .*MISS
HANDOFF_BAD_MISS_gds := ^handoff: outline $(LANE_LEVEL): GDS .*MISS
HANDOFF_BAD_MISS_standalone := ^handoff: stand-alone constraints: .* line 1: source .*MISS
HANDOFF_BAD_MISS_shifted := ^handoff: timing $(HANDOFF_BAD_LANE): setup WNS .*MISS
HANDOFF_BAD_MISS_missing := ^handoff: timing $(HANDOFF_BAD_LANE): sign-off has no hold_slack_func_SS_ns.*MISS
HANDOFF_BAD_MISS_pin_clock := ^handoff: timing $(HANDOFF_BAD_LANE): dump_valid max: .*MISS
HANDOFF_BAD_MISS_model := ^handoff: model SS: nav_in_valid max: .*MISS
HANDOFF_BAD_MISS_manifest := ^handoff: manifest: .*(differs from its listed|is not listed).*MISS
HANDOFF_BAD_MISS_pins := ^handoff: pin table: .*MISS

define handoff_bad_verdict
	if [ "$$(cat $(HANDOFF_BAD)/$(1).status)" = 0 ]; then \
	  cat $(HANDOFF_BAD)/$(1).out; echo "$(1): the check passed on a bad input"; status=1; \
	elif ! grep -q -E "$(HANDOFF_BAD_MISS_$(1))" $(HANDOFF_BAD)/$(1).out; then \
	  cat $(HANDOFF_BAD)/$(1).out; echo "$(1): the check failed without the expected miss"; status=1; \
	else \
	  grep -m 2 -E "$(HANDOFF_BAD_MISS_$(1))" $(HANDOFF_BAD)/$(1).out; echo "$(1): failed as it should"; \
	fi; \

endef

# The LEF is widened by one placement site (0.054 um) in its first SIZE.
check-handoff-bad: $(HANDOFF_BAD)/$(LANE_LEVEL).pin_clock.tsv $(HANDOFF_BAD)/model.SS.tsv
	@mkdir -p $(HANDOFF_BAD)/views
	awk '!done && $$1 == "SIZE" { sub(/SIZE [0-9.]+/, sprintf("SIZE %.3f", $$2 + 0.054)); done = 1 } { print }' \
	  $(HANDOFF)/lef/$(LANE_LEVEL).lef > $(HANDOFF_BAD)/views/$(LANE_LEVEL).lef
	! cmp -s $(HANDOFF)/lef/$(LANE_LEVEL).lef $(HANDOFF_BAD)/views/$(LANE_LEVEL).lef
	python3 tests/cases/handoff/shift_gds.py $(HANDOFF)/gds/$(LANE_LEVEL).gds $(HANDOFF_BAD)/views/$(LANE_LEVEL).gds 1.0
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/sdc/$(HANDOFF_BAD_LANE).sdc; } \
	  > $(HANDOFF_BAD)/views/$(HANDOFF_BAD_LANE).sdc
	python3 tests/cases/handoff/bad_signoff.py $(HANDOFF_SIGNOFF_$(LANE_LEVEL)) $(HANDOFF_BAD)/shifted.json \
	  setup_slack_func_SS_ns 0.010
	python3 tests/cases/handoff/bad_signoff.py $(HANDOFF_SIGNOFF_$(LANE_LEVEL)) $(HANDOFF_BAD)/missing.json hold_slack_func_SS_ns
	rm -rf $(HANDOFF_BAD)/handoff && cp -al $(HANDOFF) $(HANDOFF_BAD)/handoff
	rm $(HANDOFF_BAD)/handoff/sdc/$(HANDOFF_BAD_LANE).sdc
	{ cat $(HANDOFF)/sdc/$(HANDOFF_BAD_LANE).sdc; echo "set_load 12 [all_outputs]"; } \
	  > $(HANDOFF_BAD)/handoff/sdc/$(HANDOFF_BAD_LANE).sdc
	echo scratch > $(HANDOFF_BAD)/handoff/notes.txt
	python3 $(HANDOFF_PINS) | sed '0,/^     - [0-9]/s/^     - \([0-9]\)/     - 9\1/' > $(HANDOFF_BAD)/integration_pins.rst
	@$(call handoff_outline,$(LANE_LEVEL),$(HANDOFF_BAD)/views/$(LANE_LEVEL).lef,$(HANDOFF)/gds/$(LANE_LEVEL).gds) \
	  > $(HANDOFF_BAD)/lef.out; echo $$? > $(HANDOFF_BAD)/lef.status; \
	$(call handoff_outline,$(LANE_LEVEL),$(HANDOFF)/lef/$(LANE_LEVEL).lef,$(HANDOFF_BAD)/views/$(LANE_LEVEL).gds) \
	  > $(HANDOFF_BAD)/gds.out; echo $$? > $(HANDOFF_BAD)/gds.status; \
	$(HANDOFF_CHECKER) standalone $(HANDOFF_BAD)/views/$(HANDOFF_BAD_LANE).sdc > $(HANDOFF_BAD)/standalone.out; \
	  echo $$? > $(HANDOFF_BAD)/standalone.status; \
	$(call handoff_timing,$(HANDOFF_BAD_LANE),$(HANDOFF_CHECK)/$(HANDOFF_BAD_LANE).tsv,$(HANDOFF_BAD)/shifted.json) \
	  > $(HANDOFF_BAD)/shifted.out; echo $$? > $(HANDOFF_BAD)/shifted.status; \
	$(call handoff_timing,$(HANDOFF_BAD_LANE),$(HANDOFF_CHECK)/$(HANDOFF_BAD_LANE).tsv,$(HANDOFF_BAD)/missing.json) \
	  > $(HANDOFF_BAD)/missing.out; echo $$? > $(HANDOFF_BAD)/missing.status; \
	$(call handoff_timing,$(HANDOFF_BAD_LANE),$(HANDOFF_BAD)/$(LANE_LEVEL).pin_clock.tsv,$(HANDOFF_SIGNOFF_$(LANE_LEVEL))) \
	  > $(HANDOFF_BAD)/pin_clock.out; echo $$? > $(HANDOFF_BAD)/pin_clock.status; \
	$(HANDOFF_CHECKER) model --corner SS --model $(HANDOFF_BAD)/model.SS.tsv --figures $(HANDOFF_CHECK)/$(TOP_LEVEL).func.SS.tsv \
	  --sdc $(HANDOFF)/sdc/$(TOP_LEVEL).func.SS.sdc > $(HANDOFF_BAD)/model.out; echo $$? > $(HANDOFF_BAD)/model.status; \
	$(HANDOFF_CHECKER) manifest $(HANDOFF_BAD)/handoff > $(HANDOFF_BAD)/manifest.out; echo $$? > $(HANDOFF_BAD)/manifest.status; \
	if python3 $(HANDOFF_PINS) | cmp -s - $(HANDOFF_BAD)/integration_pins.rst; then echo "handoff: pin table: pass"; \
	else echo "handoff: pin table: differs from the DEF  MISS"; false; fi > $(HANDOFF_BAD)/pins.out; \
	  echo $$? > $(HANDOFF_BAD)/pins.status; \
	status=0; \
	$(foreach case,$(HANDOFF_BAD_CASES),$(call handoff_bad_verdict,$(case))) \
	exit $$status
