# SCAN CHAINS
# The place stage of each level stitches its chains and reports them.
$(LANE)/place/inputs.sha256 $(TOP)/place/inputs.sha256: flow/scan.tcl

# CELL MODELS
# The kit's models name the RVT cells only, so the other threshold flavours
# get renamed copies. Flip-flop outputs get 50 ps, because with a clock tree
# of zero-delay buffers a register further down the tree would otherwise take
# its neighbour's new value at the same edge.
SCAN_SIM_DIR := $(BUILD_DIR)/scan
SCAN_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(SCAN_SIM_DIR)/cells.f: $(SCAN_CELL_MODELS) flow/scan.mk
	@mkdir -p $(@D)/cells
	rm -f $@
	set -e; for flavour in R L SL; do \
	  for model in $(SCAN_CELL_MODELS); do \
	    copy=$(abspath $(@D))/cells/$${flavour}_$$(basename $$model); \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' $$model > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done

# SHIFT SIMULATION
# make scan-sim-LEVEL shifts a random pattern through every chain of the
# routed netlist and checks each output against the chain report. Another
# netlist can be given as SCAN_NETLIST_LEVEL (at the top, followed by the
# partition's). The chain counts are fixed by the RTL's scan ports, the same
# at every engine count.
SCAN_NETLIST_$(LANE_LEVEL) ?= $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).v
SCAN_NETLIST_$(TOP_LEVEL) ?= $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).v $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).v
SCAN_CHAINS_trk_lane := 4
SCAN_CHAINS_grafton_trk := 19
SCAN_MODELS_trk_lane := $(abspath tb/macros/fakeregfile_64x64.v)
SCAN_MODELS_grafton_trk := $(abspath $(wildcard tb/macros/*.v))

# The time bound stops a hung shift, and the file limit a runaway log.
SCAN_LIMITS := ulimit -f 400000; timeout 3600

define scan_sim
	@mkdir -p $(SCAN_SIM_DIR)/$(1)
	printf '`define SCAN_LEVEL %s\n`define SCAN_CHAINS %s\n' $(2) $(SCAN_CHAINS_$(2)) > $(SCAN_SIM_DIR)/$(1)/level.svh
	cat $(SCAN_SIM_DIR)/cells.f > $(SCAN_SIM_DIR)/$(1)/sources.f
	for file in $(SCAN_MODELS_$(2)) $(abspath $(SCAN_NETLIST_$(1))) $(SCAN_SIM_DIR)/$(1)/level.svh tb/scan/scan_tb.sv; do \
	  echo $$file >> $(SCAN_SIM_DIR)/$(1)/sources.f; \
	done
	($(SCAN_LIMITS) tools/scan_sim.sh $(SCAN_SIM_DIR)/$(1)/sources.f scan_tb \
	  +chains=$(BUILD_DIR)/$(1)/place/reports/scan_chains.rpt) > $(SCAN_SIM_DIR)/$(1)/scan_sim.log 2>&1 \
	  || { tail -30 $(SCAN_SIM_DIR)/$(1)/scan_sim.log; exit 1; }
	@grep -h "^scan:\|passed, .* failed" $(SCAN_SIM_DIR)/$(1)/scan_sim.log
endef

.PHONY: scan-sim-$(LANE_LEVEL) scan-sim-$(TOP_LEVEL)
scan-sim-$(LANE_LEVEL): $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).odb $(SCAN_SIM_DIR)/cells.f tb/scan/scan_tb.sv
	$(call scan_sim,$(LANE_LEVEL),trk_lane)
scan-sim-$(TOP_LEVEL): $(TOP)/$(FINAL_STAGE)/$(TOP_LEVEL).odb $(LANE)/$(FINAL_STAGE)/$(LANE_LEVEL).odb $(SCAN_SIM_DIR)/cells.f \
  tb/scan/scan_tb.sv
	$(call scan_sim,$(TOP_LEVEL),grafton_trk)
