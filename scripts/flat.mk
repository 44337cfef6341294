# FLAT TIMING
# Both levels' routed netlists timed as one design, each level with its own
# extracted parasitics. The layout is copied first, so that a flow run in
# progress can't mix two layouts in one analysis. Run the flow of both
# levels before these targets.
FLAT_DIR ?= $(BUILD_DIR)/flat
STA ?= sta -no_init -no_splash -exit
EXTRACT ?= openroad -no_init -exit
FLAT_SDC_func := constraints/grafton_trk.func.sdc constraints/grafton_trk.func.flat.sdc
FLAT_SDC_shift := constraints/grafton_trk.shift.sdc

.PHONY: flat-timing gray-buses clock-skew flat-all flat-damaged

# LAYOUT COPY
FLAT_LAYOUT := $(foreach level,$(LANE_LEVEL) $(TOP_LEVEL),$(FLAT_DIR)/layout/$(level).def $(FLAT_DIR)/layout/$(level).v)
$(FLAT_LAYOUT) &: $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).def $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).v \
  $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).def $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).v
	@mkdir -p $(FLAT_DIR)/layout
	cp $(LANE)/abstract/$(LANE_LEVEL).lef $(FLAT_DIR)/layout/$(LANE_LEVEL).lef
	cp $^ $(FLAT_DIR)/layout/

# PARASITICS
$(FLAT_DIR)/$(LANE_LEVEL).spef: $(FLAT_DIR)/layout/$(LANE_LEVEL).def scripts/flat/extract.tcl
	DEF=$< SPEF=$@ MACRO_LEFS="$(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	$(EXTRACT) scripts/flat/extract.tcl > $(FLAT_DIR)/$(LANE_LEVEL).extract.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$(LANE_LEVEL).extract.log; exit 1; }

$(FLAT_DIR)/$(TOP_LEVEL).spef: $(FLAT_DIR)/layout/$(TOP_LEVEL).def scripts/flat/extract.tcl
	DEF=$< SPEF=$@ \
	MACRO_LEFS="$(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(FLAT_DIR)/layout/$(LANE_LEVEL).lef" \
	$(EXTRACT) scripts/flat/extract.tcl > $(FLAT_DIR)/$(TOP_LEVEL).extract.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$(TOP_LEVEL).extract.log; exit 1; }

# FLIP-FLOP LIBRARIES
# Run-time copies whose clock gates pass an edge with the enable held at 1,
# as sign-off times them.
FLAT_LIBS := $(foreach vt,R L SL,$(foreach corner,SS FF,$(FLAT_DIR)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(FLAT_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/}' $< > $@
	@! cmp -s $< $@ || { echo "no clock gate condition found in $<"; rm $@; exit 1; }

# SESSIONS
# $(call flat_sessions,SCRIPT,MODE.CORNER ...,REPORT_DIR,LANE_SPEFS,FUNC_SDC)
# runs one timer session a mode and corner, side by side, and prints the
# figures of each. It fails if any session fails. A script that writes a
# table of its own (SCRIPT.MODE.CORNER.csv) gets them joined into
# REPORT_DIR/SCRIPT.csv, misses included, and printed.
FLAT_INPUTS := $(FLAT_DIR)/$(LANE_LEVEL).spef $(FLAT_DIR)/$(TOP_LEVEL).spef $(FLAT_LIBS) scripts/flat/open.tcl \
  $(FLAT_SDC_func) $(FLAT_SDC_shift)
FLAT_LANE_SPEFS := $(foreach lane,0 1 2 3,$(FLAT_DIR)/$(LANE_LEVEL).spef)

define flat_sessions
	@mkdir -p $(3)
	@rm -f $(3)/$(1).csv $(foreach run,$(2),$(3)/$(1).$(run).csv)
	@pids=; status=0; \
	for run in $(2); do \
	  MODE=$${run%.*} CORNER=$${run#*.} FLAT_DIR=$(FLAT_DIR) REPORT_DIR=$(3) LANE_SPEFS="$(4)" \
	  LANE_LEVEL=$(LANE_LEVEL) TOP_LEVEL=$(TOP_LEVEL) \
	  SDC_func="$(5)" SDC_shift="$(FLAT_SDC_shift)" \
	  $(STA) scripts/flat/$(1).tcl > $(3)/$(1).$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(2); do grep -h -E "^(flat|gray|clock):|^Error" $(3)/$(1).$$run.log; done; \
	for run in $(2); do \
	  table=$(3)/$(1).$$run.csv; [ -f $$table ] || continue; \
	  if [ -f $(3)/$(1).csv ]; then tail -n +2 $$table >> $(3)/$(1).csv; else cat $$table > $(3)/$(1).csv; fi; \
	done; \
	if [ -f $(3)/$(1).csv ]; then echo "$(3)/$(1).csv:"; column -s, -t $(3)/$(1).csv; fi; \
	exit $$status
endef

flat-timing: $(FLAT_INPUTS) scripts/flat/timing.tcl
	$(call flat_sessions,timing,func.SS func.FF shift.SS shift.FF,$(FLAT_DIR)/reports,$(FLAT_LANE_SPEFS),$(FLAT_SDC_func))

gray-buses: $(FLAT_INPUTS) scripts/flat/gray.tcl
	$(call flat_sessions,gray,func.SS func.FF,$(FLAT_DIR)/reports,$(FLAT_LANE_SPEFS),$(FLAT_SDC_func))

clock-skew: $(FLAT_INPUTS) scripts/flat/clocks.tcl
	$(call flat_sessions,clocks,func.SS func.FF,$(FLAT_DIR)/reports,$(FLAT_LANE_SPEFS),$(FLAT_SDC_func))

flat-all:
	@status=0; \
	for target in flat-timing gray-buses clock-skew; do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# BAD INPUTS
# Every check must fail on a damaged copy of the partition's parasitics,
# read for u_lane2 alone. The copy slows one bit of the write pointer past
# the bound, one bit of the read pointer past the spread limit alone, one core
# clock leaf and one lane clock leaf (tests/cases/flat/damaged_nets.txt).
# The crossing check must also fail without the flat exceptions. A session
# that fails without the expected miss counts as a fault of the check.
FLAT_BAD := $(FLAT_DIR)/bad
$(FLAT_BAD)/$(LANE_LEVEL).spef: $(FLAT_DIR)/$(LANE_LEVEL).spef tests/cases/flat/damage_spef.tcl tests/cases/flat/damaged_nets.txt
	@mkdir -p $(@D)
	tclsh tests/cases/flat/damage_spef.tcl $< tests/cases/flat/damaged_nets.txt $@

FLAT_BAD_SPEFS := $(FLAT_DIR)/$(LANE_LEVEL).spef $(FLAT_DIR)/$(LANE_LEVEL).spef $(FLAT_BAD)/$(LANE_LEVEL).spef \
  $(FLAT_DIR)/$(LANE_LEVEL).spef

flat-bad-%: $(FLAT_INPUTS) $(FLAT_BAD)/$(LANE_LEVEL).spef scripts/flat/%.tcl
	$(call flat_sessions,$*,func.SS,$(FLAT_BAD)/$*,$(FLAT_BAD_SPEFS),$(FLAT_SDC_func))

flat-bad-unbounded: $(FLAT_INPUTS) scripts/flat/timing.tcl
	$(call flat_sessions,timing,func.SS,$(FLAT_BAD)/unbounded,$(FLAT_LANE_SPEFS),constraints/grafton_trk.func.sdc)

# The misses that each case must show, as a pattern and the number of
# lines that match it.
FLAT_BAD_CASES := timing gray clocks unbounded
FLAT_BAD_MISS_timing := ^flat: func SS (setup|hold) .*MISS
FLAT_BAD_COUNT_timing := 2
FLAT_BAD_MISS_gray := ^gray: SS +u_lane2 (write|read) .*MISS
FLAT_BAD_COUNT_gray := 2
FLAT_BAD_MISS_clocks := ^clock: SS (core_clk|lane_clk2) .*MISS
FLAT_BAD_COUNT_clocks := 2
FLAT_BAD_MISS_unbounded := ^flat: func SS crossing lane_clk[0-3] to core_clk .*MISS
FLAT_BAD_COUNT_unbounded := 4

define flat_bad_verdict
	  if [ "$$(cat $(FLAT_BAD)/$(1).status)" = 0 ]; then \
	    cat $(FLAT_BAD)/$(1).out; echo "$(1): the check passed on a bad input"; status=1; \
	  elif [ "$$(grep -E -c "$(FLAT_BAD_MISS_$(1))" $(FLAT_BAD)/$(1).out)" -lt $(FLAT_BAD_COUNT_$(1)) ]; then \
	    cat $(FLAT_BAD)/$(1).out; echo "$(1): the check failed without the expected miss"; status=1; \
	  else \
	    grep -h -E -A2 "$(FLAT_BAD_MISS_$(1))" $(FLAT_BAD)/$(1).out; echo "$(1): failed as it should"; \
	  fi; \

endef

flat-damaged: $(FLAT_INPUTS) $(FLAT_BAD)/$(LANE_LEVEL).spef
	@mkdir -p $(FLAT_BAD)
	@for case in $(FLAT_BAD_CASES); do \
	  ( $(MAKE) --no-print-directory flat-bad-$$case > $(FLAT_BAD)/$$case.out 2>&1; echo $$? > $(FLAT_BAD)/$$case.status ) & \
	done; wait
	@status=0; \
	$(foreach case,$(FLAT_BAD_CASES),$(call flat_bad_verdict,$(case))) \
	exit $$status
