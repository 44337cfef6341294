# HAND-OFF VIEWS
# Every view for chip integration, gathered from the build under
# $(BUILD_DIR)/handoff with a manifest, and read back by check-handoff.
# The netlists, parasitics, constraints and the top's models come from the
# database and DEF of both levels' final stage (FINAL_STAGE, in the
# Makefile), as do the streams and the partition's abstract.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff.work
HANDOFF_JOBS ?= 4
HANDOFF_LEVELS := trk_lane grafton_trk
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-views check-handoff check-handoff-bad integration-pins

HANDOFF_DEF_trk_lane := $(LANE)/$(FINAL_STAGE)/trk_lane.def
HANDOFF_DEF_grafton_trk := $(TOP)/$(FINAL_STAGE)/grafton_trk.def
HANDOFF_ODB_trk_lane := $(LANE)/$(FINAL_STAGE)/trk_lane.odb
HANDOFF_ODB_grafton_trk := $(TOP)/$(FINAL_STAGE)/grafton_trk.odb
HANDOFF_MACROS_trk_lane := $(LANE_MACROS)
HANDOFF_MACROS_grafton_trk := $(TOP_MACROS)
HANDOFF_LEFS_trk_lane := $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_LEFS_grafton_trk := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE)/abstract/trk_lane.lef
HANDOFF_SEQ_LIBS = $(foreach vt,R L SL,$(FLAT_DIR)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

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

$(HANDOFF_WORK)/grafton_trk.flat.v: $(HANDOFF_WORK)/trk_lane.pg.v $(HANDOFF_WORK)/grafton_trk.pg.v
	{ echo "// grafton_trk and its partition trk_lane, from the powered netlists of both levels"; cat $^; } > $@.new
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
# partition's, with the partition's own views.
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/abstract/grafton_trk.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/abstract/grafton_trk_$(corner).lib)
$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_ODB_grafton_trk) flow/grafton_trk/abstract.tcl $(TOP_FLOW) constraints/grafton_trk.func.sdc \
  $(LANE_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/abstract
	for corner in slow typical fast; do \
	  CORNER=$$corner STAGE=$(FINAL_STAGE) OUT_DIR=$(HANDOFF_WORK)/abstract $(PNR) flow/grafton_trk/abstract.tcl \
	    > $(HANDOFF_WORK)/abstract/$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract/$$corner.log; exit 1; }; \
	done

# CONSTRAINTS
# $(call handoff_constraints,LEVEL,MODE,CORNER) writes the stand-alone
# constraints of a level, mode and corner from the routed layout, with the
# worst slack at each port under the source constraints beside them.
define handoff_constraints
$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc: $(HANDOFF_DEF_$(1)) $(HANDOFF_WORK)/$(1).spef constraints/$(1).$(2).sdc \
  scripts/handoff/constraints.tcl scripts/handoff/open.tcl $(call HANDOFF_SEQ_LIBS,$(3)) \
  $(if $(filter grafton_trk,$(1)),$(LANE)/abstract/trk_lane_$(3).lib $(LANE)/abstract/trk_lane.lef)
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) MACROS="$(HANDOFF_MACROS_$(1))" MACRO_LEFS="$(HANDOFF_LEFS_$(1))" \
	EXTRA_LIBS="$(if $(filter grafton_trk,$(1)),$(LANE)/abstract/trk_lane_$(3).lib)" SEQ_LIB_DIR=$(FLAT_DIR)/lib \
	DEF=$(HANDOFF_DEF_$(1)) SPEF=$(HANDOFF_WORK)/$(1).spef SDC=constraints/$(1).$(2).sdc \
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
  $(HANDOFF)/gds/grafton_trk.gds $(HANDOFF)/gds/trk_lane.gds \
  $(HANDOFF)/lef/grafton_trk.lef $(HANDOFF)/lef/trk_lane.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib)) \
  $(HANDOFF)/netlist/trk_lane.v $(HANDOFF)/netlist/grafton_trk.v $(HANDOFF)/netlist/grafton_trk.flat.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/sdc/$(level).$(mode).$(corner).sdc)))

$(HANDOFF)/gds/trk_lane.gds: $(LANE)/gds/trk_lane.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/gds/grafton_trk.gds: $(TOP)/gds/grafton_trk.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/lef/trk_lane.lef: $(LANE)/abstract/trk_lane.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/lef/grafton_trk.lef: $(HANDOFF_WORK)/abstract/grafton_trk.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/lib/trk_lane_%.lib: $(LANE)/abstract/trk_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/lib/grafton_trk_%.lib: $(HANDOFF_WORK)/abstract/grafton_trk_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/netlist/%.v: $(HANDOFF_WORK)/%.pg.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/netlist/grafton_trk.flat.v: $(HANDOFF_WORK)/grafton_trk.flat.v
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
HANDOFF_SIGNOFF_trk_lane ?= $(BUILD_DIR)/signoff/trk_lane/report.json
HANDOFF_SIGNOFF_grafton_trk ?= $(BUILD_DIR)/signoff/grafton_trk/report.json
HANDOFF_CHECKER := python3 scripts/handoff/check_handoff.py

# $(call handoff_read_back,LEVEL,MODE,CORNER,SDC,FIGURES) times a level in
# the timer with the handed-off netlist, parasitics and the given
# constraints.
define handoff_read_back
	@mkdir -p $(dir $(5))
	LEVEL=$(1) MODE=$(2) CORNER=$(3) MACROS="$(HANDOFF_MACROS_$(1))" \
	EXTRA_LIBS="$(if $(filter grafton_trk,$(1)),$(HANDOFF)/lib/trk_lane_$(3).lib)" SEQ_LIB_DIR=$(FLAT_DIR)/lib \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_$(3).spef SDC=$(4) FIGURES=$(5) \
	$(STA) scripts/handoff/read_constraints.tcl > $(basename $(5)).log 2>&1 \
	  || { tail -20 $(basename $(5)).log; exit 1; }
	@! grep -E "^(Warning|Error).*\.sdc" $(basename $(5)).log || { echo "$(4) is read with warnings"; exit 1; }
endef

define handoff_read_back_rule
$(HANDOFF_CHECK)/$(1).$(2).$(3).tsv: $(HANDOFF)/MANIFEST.tsv scripts/handoff/read_constraints.tcl scripts/handoff/open.tcl
	$$(call handoff_read_back,$(1),$(2),$(3),$(HANDOFF)/sdc/$(1).$(2).$(3).sdc,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_read_back_rule,$(level),$(mode),$(corner))))))

# The top's timing model in a wrapper, with the handed-off constraints of
# its clocks and ports.
$(HANDOFF_CHECK)/model.%.tsv: $(HANDOFF)/MANIFEST.tsv scripts/handoff/read_model.tcl
	@mkdir -p $(@D)
	CORNER=$* MODEL=$(HANDOFF)/lib/grafton_trk_$*.lib NETLIST=$(HANDOFF)/netlist/grafton_trk.v \
	SDC=$(HANDOFF)/sdc/grafton_trk.func.$*.sdc FIGURES=$@ WORK_DIR=$(HANDOFF_CHECK) \
	$(STA) scripts/handoff/read_model.tcl > $(HANDOFF_CHECK)/model.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/model.$*.log; exit 1; }

HANDOFF_READ_BACK := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK)/$(level).$(mode).$(corner).tsv))) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/model.$(corner).tsv)

check-handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(HANDOFF_READ_BACK) || status=1; \
	$(HANDOFF_CHECKER) manifest $(HANDOFF) || status=1; \
	for level in $(HANDOFF_LEVELS); do \
	  def=$(BUILD_DIR)/$$level/$(FINAL_STAGE)/$$level.def; \
	  $(HANDOFF_CHECKER) outline --level $$level --def $$def --lef $(HANDOFF)/lef/$$level.lef \
	    --gds $(HANDOFF)/gds/$$level.gds || status=1; \
	done; \
	$(HANDOFF_CHECKER) merged --top $(HANDOFF)/gds/grafton_trk.gds --partition $(HANDOFF)/gds/trk_lane.gds || status=1; \
	$(HANDOFF_CHECKER) standalone $(HANDOFF)/sdc/*.sdc || status=1; \
	if python3 $(HANDOFF_PINS) | cmp -s - doc/integration_pins.rst; then echo "handoff: pin table: pass"; \
	else echo "handoff: pin table: doc/integration_pins.rst differs from the DEF, run make integration-pins  MISS"; status=1; fi; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  run=$$level.$$mode.$$corner; \
	  report=$$( [ $$level = trk_lane ] && echo $(HANDOFF_SIGNOFF_trk_lane) || echo $(HANDOFF_SIGNOFF_grafton_trk) ); \
	  $(HANDOFF_CHECKER) timing --run $$run --source $(HANDOFF_WORK)/sdc/$$run.ports.tsv \
	    --figures $(HANDOFF_CHECK)/$$run.tsv --signoff $$report --def $(BUILD_DIR)/$$level/$(FINAL_STAGE)/$$level.def \
	    || status=1; \
	done; done; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_CHECKER) model --corner $$corner --model $(HANDOFF_CHECK)/model.$$corner.tsv \
	    --figures $(HANDOFF_CHECK)/grafton_trk.func.$$corner.tsv --sdc $(HANDOFF)/sdc/grafton_trk.func.$$corner.sdc \
	    || status=1; \
	done; \
	echo "check-handoff: $$( [ $$status = 0 ] && echo every view read back || echo some check failed, see above)"; \
	exit $$status

handoff:
	+$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	+$(MAKE) --no-print-directory check-handoff

# PIN ORDER
# The lane pin table of doc/integration.rst, written from the final DEF of
# both levels. check-handoff fails when the committed table is stale.
HANDOFF_PINS := scripts/handoff/pin_order.py $(HANDOFF_DEF_grafton_trk) $(HANDOFF_DEF_trk_lane) $(FINAL_STAGE)
integration-pins: $(HANDOFF_DEF_grafton_trk) $(HANDOFF_DEF_trk_lane) scripts/handoff/pin_order.py
	python3 $(HANDOFF_PINS) > doc/integration_pins.rst

# BAD INPUTS
# Every read-back check must fail on a damaged copy of a view: a LEF one
# site wider, a stream shifted by 1 um, constraints that source sign-off's
# SDC procedures, sign-off figures shifted by 10 ps or left out, constraints
# with the budgets against the clock pin instead of the mean arrival (the
# partition's source constraints with those procedures taken out), a model
# timed against a link budget 50 ps off, a manifest with a changed and an
# unlisted file, and a stale pin table. Each case must fail with its
# expected line.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

$(HANDOFF_BAD)/trk_lane.pin_clock.sdc: constraints/trk_lane.func.sdc
	@mkdir -p $(@D)
	{ sed -e '/^source /d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $<; \
	  echo "set_propagated_clock [all_clocks]"; } > $@

$(HANDOFF_BAD)/trk_lane.pin_clock.tsv: $(HANDOFF_BAD)/trk_lane.pin_clock.sdc $(HANDOFF)/MANIFEST.tsv
	$(call handoff_read_back,trk_lane,func,SS,$<,$@)

$(HANDOFF_BAD)/grafton_trk.link_budget.sdc: $(HANDOFF)/MANIFEST.tsv
	@mkdir -p $(@D)
	awk '/^set_input_delay -clock core_clk -max .*nav_in_valid/ { $$5 = $$5 + 50 } { print }' \
	  $(HANDOFF)/sdc/grafton_trk.func.SS.sdc > $@
	@! cmp -s $@ $(HANDOFF)/sdc/grafton_trk.func.SS.sdc || { echo "no link budget found to change"; exit 1; }

$(HANDOFF_BAD)/model.SS.tsv: $(HANDOFF_BAD)/grafton_trk.link_budget.sdc scripts/handoff/read_model.tcl
	CORNER=SS MODEL=$(HANDOFF)/lib/grafton_trk_SS.lib NETLIST=$(HANDOFF)/netlist/grafton_trk.v \
	SDC=$< FIGURES=$@ WORK_DIR=$(HANDOFF_BAD) $(STA) scripts/handoff/read_model.tcl > $(HANDOFF_BAD)/model.SS.log 2>&1 \
	  || { tail -20 $(HANDOFF_BAD)/model.SS.log; exit 1; }

HANDOFF_BAD_CASES := lef gds standalone shifted missing pin_clock model manifest pins
HANDOFF_BAD_MISS_lef := ^handoff: outline trk_lane: LEF .*MISS
HANDOFF_BAD_MISS_gds := ^handoff: outline trk_lane: GDS .*MISS
HANDOFF_BAD_MISS_standalone := ^handoff: stand-alone constraints: .* line 1: source .*MISS
HANDOFF_BAD_MISS_shifted := ^handoff: timing trk_lane.func.SS: setup WNS .*MISS
HANDOFF_BAD_MISS_missing := ^handoff: timing trk_lane.func.SS: sign-off has no hold_slack_func_SS_ns.*MISS
HANDOFF_BAD_MISS_pin_clock := ^handoff: timing trk_lane.func.SS: dump_valid max: .*MISS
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

check-handoff-bad: $(HANDOFF_BAD)/trk_lane.pin_clock.tsv $(HANDOFF_BAD)/model.SS.tsv
	@mkdir -p $(HANDOFF_BAD)/views
	sed 's/^  SIZE 138.834 BY/  SIZE 138.888 BY/' $(HANDOFF)/lef/trk_lane.lef > $(HANDOFF_BAD)/views/trk_lane.lef
	python3 tests/cases/handoff/shift_gds.py $(HANDOFF)/gds/trk_lane.gds $(HANDOFF_BAD)/views/trk_lane.gds 1.0
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/sdc/trk_lane.func.SS.sdc; } > $(HANDOFF_BAD)/views/trk_lane.func.SS.sdc
	python3 tests/cases/handoff/bad_signoff.py $(HANDOFF_SIGNOFF_trk_lane) $(HANDOFF_BAD)/shifted.json setup_slack_func_SS_ns 0.010
	python3 tests/cases/handoff/bad_signoff.py $(HANDOFF_SIGNOFF_trk_lane) $(HANDOFF_BAD)/missing.json hold_slack_func_SS_ns
	rm -rf $(HANDOFF_BAD)/handoff && cp -al $(HANDOFF) $(HANDOFF_BAD)/handoff
	rm $(HANDOFF_BAD)/handoff/sdc/trk_lane.func.SS.sdc
	{ cat $(HANDOFF)/sdc/trk_lane.func.SS.sdc; echo "set_load 12 [all_outputs]"; } > $(HANDOFF_BAD)/handoff/sdc/trk_lane.func.SS.sdc
	echo scratch > $(HANDOFF_BAD)/handoff/notes.txt
	python3 $(HANDOFF_PINS) | sed '0,/^     - [0-9]/s/^     - \([0-9]\)/     - 9\1/' > $(HANDOFF_BAD)/integration_pins.rst
	@def=$(HANDOFF_DEF_trk_lane); run="--run trk_lane.func.SS --source $(HANDOFF_WORK)/sdc/trk_lane.func.SS.ports.tsv"; \
	$(HANDOFF_CHECKER) outline --level trk_lane --def $$def --lef $(HANDOFF_BAD)/views/trk_lane.lef \
	  --gds $(HANDOFF)/gds/trk_lane.gds > $(HANDOFF_BAD)/lef.out; echo $$? > $(HANDOFF_BAD)/lef.status; \
	$(HANDOFF_CHECKER) outline --level trk_lane --def $$def --lef $(HANDOFF)/lef/trk_lane.lef \
	  --gds $(HANDOFF_BAD)/views/trk_lane.gds > $(HANDOFF_BAD)/gds.out; echo $$? > $(HANDOFF_BAD)/gds.status; \
	$(HANDOFF_CHECKER) standalone $(HANDOFF_BAD)/views/trk_lane.func.SS.sdc > $(HANDOFF_BAD)/standalone.out; \
	  echo $$? > $(HANDOFF_BAD)/standalone.status; \
	$(HANDOFF_CHECKER) timing $$run --figures $(HANDOFF_CHECK)/trk_lane.func.SS.tsv --signoff $(HANDOFF_BAD)/shifted.json \
	  --def $$def > $(HANDOFF_BAD)/shifted.out; echo $$? > $(HANDOFF_BAD)/shifted.status; \
	$(HANDOFF_CHECKER) timing $$run --figures $(HANDOFF_CHECK)/trk_lane.func.SS.tsv --signoff $(HANDOFF_BAD)/missing.json \
	  --def $$def > $(HANDOFF_BAD)/missing.out; echo $$? > $(HANDOFF_BAD)/missing.status; \
	$(HANDOFF_CHECKER) timing $$run --figures $(HANDOFF_BAD)/trk_lane.pin_clock.tsv --signoff $(HANDOFF_SIGNOFF_trk_lane) \
	  --def $$def > $(HANDOFF_BAD)/pin_clock.out; echo $$? > $(HANDOFF_BAD)/pin_clock.status; \
	$(HANDOFF_CHECKER) model --corner SS --model $(HANDOFF_BAD)/model.SS.tsv --figures $(HANDOFF_CHECK)/grafton_trk.func.SS.tsv \
	  --sdc $(HANDOFF)/sdc/grafton_trk.func.SS.sdc > $(HANDOFF_BAD)/model.out; echo $$? > $(HANDOFF_BAD)/model.status; \
	$(HANDOFF_CHECKER) manifest $(HANDOFF_BAD)/handoff > $(HANDOFF_BAD)/manifest.out; echo $$? > $(HANDOFF_BAD)/manifest.status; \
	if python3 $(HANDOFF_PINS) | cmp -s - $(HANDOFF_BAD)/integration_pins.rst; then echo "handoff: pin table: pass"; \
	else echo "handoff: pin table: differs from the DEF  MISS"; false; fi > $(HANDOFF_BAD)/pins.out; \
	  echo $$? > $(HANDOFF_BAD)/pins.status; \
	status=0; \
	$(foreach case,$(HANDOFF_BAD_CASES),$(call handoff_bad_verdict,$(case))) \
	exit $$status
