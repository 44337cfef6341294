TEST_DIR := $(BUILD_DIR)/tests
TEST_SEEDS ?= 1 2 3
CELL_MODELS := $(wildcard tb/cells/*.v)
MACRO_MODELS := $(wildcard tb/macros/*.v)
PACKAGE := $(RTL_DIR)/trk_pkg.sv

# A test writes pass or fail into results/NAME and never stops make, so that
# every test runs and the summary counts them. A simulation passes on exit 0
# together with the testbench's own pass line.
PASS_LINE := (PASS|[1-9][0-9]* passed, 0 failed)

define record_result
status=$$?; mkdir -p $(TEST_DIR)/results; \
if [ $$status -eq 0 ] && grep -q -E '$(PASS_LINE)' $(2); then \
  echo pass > $(TEST_DIR)/results/$(1); echo "pass  $(1)"; \
else \
  echo fail > $(TEST_DIR)/results/$(1); echo "FAIL  $(1)  (exit $$status, $(2))"; \
fi
endef

define summarize
@failed=0; passed=0; \
for name in $(2); do \
  if [ "$$(cat $(TEST_DIR)/results/$$name 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# UNIT TESTBENCHES
# The RTL lists follow each testbench's instances, and every testbench gets the
# cell and memory models. The partition testbench takes the stub engine in
# place of the real one.
UNIT_BENCHES := trk_engine trk_lane_fifo trk_lane trk_mem trk_loop trk_host_ahb trk_host_link \
                trk_host_registers trk_deskew trk_code_fetch trk_command trk_lane_gate

SYNC_RTL := trk_sync.sv trk_reset_sync.sv
HOST_RTL := trk_host.sv trk_host_ahb.sv trk_host_bridge.sv trk_host_queue.sv trk_host_registers.sv \
            trk_host_skid.sv trk_clock_mux.sv trk_mem_rf128.sv $(SYNC_RTL)

UNIT_RTL_trk_engine := trk_engine.sv
UNIT_RTL_trk_lane_fifo := trk_lane_fifo.sv trk_lane_deskew.sv $(SYNC_RTL)
UNIT_RTL_trk_lane := trk_lane.sv trk_lane_context.sv trk_lane_control.sv trk_lane_deskew.sv trk_lane_dump.sv \
                     trk_lane_fifo.sv trk_lane_refill.sv trk_lane_sequencer.sv trk_lane_writer.sv \
                     trk_clock_gate.sv trk_clock_mux.sv trk_mem_rf64.sv $(SYNC_RTL)
UNIT_RTL_trk_lane_gate := $(UNIT_RTL_trk_lane) trk_engine.sv
UNIT_RTL_trk_mem := trk_mem_rf64.sv trk_mem_rf128.sv trk_mem_sp128.sv trk_mem_sp256.sv
UNIT_RTL_trk_loop := trk_loop.sv trk_loop_engine.sv trk_loop_weight.sv trk_dump_arbiter.sv trk_cordic.sv \
                     trk_multiplier.sv trk_mem_sp128.sv
UNIT_RTL_trk_host_ahb := $(HOST_RTL)
UNIT_RTL_trk_host_link := $(HOST_RTL)
UNIT_RTL_trk_host_registers := trk_host_registers.sv
UNIT_RTL_trk_deskew := trk_deskew.sv
UNIT_RTL_trk_code_fetch := trk_code_fetch.sv trk_mem_sp128.sv trk_mem_sp256.sv trk_top_fifo.sv
UNIT_RTL_trk_command := trk_command.sv trk_top_merge.sv trk_top_fifo.sv

UNIT_STUB_trk_lane := tb/unit/stub/trk_engine.sv
UNIT_ARGS_trk_engine := +vectors=tests/cases/engine/engine_slots.hex
UNIT_ARGS_trk_loop := +vectors=tests/cases/loop/loop_vectors.hex

unit_files = $(PACKAGE) $(addprefix $(RTL_DIR)/,$(UNIT_RTL_$(1))) $(UNIT_STUB_$(1)) $(CELL_MODELS) $(MACRO_MODELS) \
             tb/unit/$(1)_tb.sv

# Runs are named unit-BENCH-SEED. The seed goes to the simulator and to the
# testbenches that read +seed.
UNIT_RUNS := $(foreach bench,$(UNIT_BENCHES),$(foreach seed,$(TEST_SEEDS),unit-$(bench)-$(seed)))
unit_bench = $(firstword $(subst -, ,$(1)))
unit_seed = $(lastword $(subst -, ,$(1)))

.PHONY: $(UNIT_RUNS)
$(UNIT_RUNS): unit-%:
	@mkdir -p $(TEST_DIR)/unit
	@$(call SIMULATE,$(call unit_bench,$*)_tb,$(call unit_seed,$*)) $(call unit_files,$(call unit_bench,$*)) \
	  +seed=$(call unit_seed,$*) $(UNIT_ARGS_$(call unit_bench,$*)) > $(TEST_DIR)/unit/$*.log 2>&1; \
	$(call record_result,unit-$*,$(TEST_DIR)/unit/$*.log)

# LATENCY
# The partition alone, with every sample timed from the lane pins into the
# sample buffer at random lane phases (review case R1), at the configuration's
# engine count.
LATENCY_RTL := $(UNIT_RTL_trk_lane) trk_engine.sv

.PHONY: test-latency
test-latency:
	@mkdir -p $(TEST_DIR)/latency
	@timeout 600 $(call SIMULATE,trk_lane_latency_tb,1) $(call SIMULATE_DEFINES,TRK_ENGINES=$(ENGINES)) $(PACKAGE) \
	  $(addprefix $(RTL_DIR)/,$(LATENCY_RTL)) $(CELL_MODELS) $(MACRO_MODELS) tb/latency/trk_lane_latency_tb.sv +seed=1 \
	  > $(TEST_DIR)/latency/latency.log 2>&1; \
	$(call record_result,latency,$(TEST_DIR)/latency/latency.log)
	@grep -h "worst latency" $(TEST_DIR)/latency/latency.log || true

# REFERENCE MODEL
.PHONY: test-model
test-model:
	@mkdir -p $(TEST_DIR)
	@{ PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py && echo "PASS model"; } > $(TEST_DIR)/model.log 2>&1; \
	$(call record_result,model,$(TEST_DIR)/model.log)

# VECTORS
# The generators must reproduce the vectors that the testbenches read. The
# engine generator writes beside itself, so a copy of it runs in the build
# folder.
.PHONY: test-vectors
test-vectors:
	@mkdir -p $(TEST_DIR)/vectors/engine
	@cp tests/cases/engine/make_vectors.py $(TEST_DIR)/vectors/engine/
	@{ PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=$(CURDIR)/model python3 $(TEST_DIR)/vectors/engine/make_vectors.py \
	  && cmp $(TEST_DIR)/vectors/engine/engine_slots.hex tests/cases/engine/engine_slots.hex \
	  && echo "PASS engine vectors"; } > $(TEST_DIR)/vectors/engine.log 2>&1; \
	$(call record_result,vectors-engine,$(TEST_DIR)/vectors/engine.log)
	@{ PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/loop/make_vectors.py --output $(TEST_DIR)/vectors/loop_vectors.hex \
	  && cmp $(TEST_DIR)/vectors/loop_vectors.hex tests/cases/loop/loop_vectors.hex \
	  && echo "PASS loop vectors"; } > $(TEST_DIR)/vectors/loop.log 2>&1; \
	$(call record_result,vectors-loop,$(TEST_DIR)/vectors/loop.log)

# TOP-LEVEL CASES
# The case generator must reproduce the committed cases at 3 engines
# (tests/cases) and at 4 (tests/cases/engines4).
CASE_ENGINES := 3 4
CASE_RUNS := $(addprefix cases-engines-,$(CASE_ENGINES))
case_folder = $(if $(filter 3,$(1)),tests/cases,tests/cases/engines$(1))

.PHONY: test-cases $(CASE_RUNS)
$(CASE_RUNS): cases-engines-%:
	@rm -rf $(TEST_DIR)/cases/engines$*
	@mkdir -p $(TEST_DIR)/cases/engines$*
	@{ PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/make_cases.py --engines $* --output $(TEST_DIR)/cases/engines$* \
	  && diff -r $(TEST_DIR)/cases/engines$*/mixed $(call case_folder,$*)/mixed \
	  && diff -r $(TEST_DIR)/cases/engines$*/burst $(call case_folder,$*)/burst \
	  && echo "PASS cases at $* engines"; } > $(TEST_DIR)/cases/engines$*.log 2>&1; \
	$(call record_result,cases-engines-$*,$(TEST_DIR)/cases/engines$*.log)

test-cases: $(CASE_RUNS)
	$(call summarize,test-cases,$(CASE_RUNS))

.PHONY: test-units
test-units: $(UNIT_RUNS) test-model test-vectors $(CASE_RUNS)
	$(call summarize,test-units,$(UNIT_RUNS) model vectors-engine vectors-loop $(CASE_RUNS))

# GALILEO CHANNELS IN LOCK
# A long run outside continuous integration. The generator closes four
# Galileo channels through the model's engine and loop engine over 61 dumps
# and fails if a channel leaves lock; the loop testbench then replays the
# dumps and checks every record and update bit for bit and the lock figures of
# each record in the window. GALILEO_CS25 gives the generator's loop another
# secondary code, to see the run fail.
GALILEO_DIR := $(TEST_DIR)/galileo
GALILEO_CS25 ?=

.PHONY: test-galileo-lock
test-galileo-lock:
	@mkdir -p $(GALILEO_DIR)
	@rm -f $(GALILEO_DIR)/lock_vectors.hex
	@{ PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/galileo/make_lock.py --jobs $(THREADS) \
	  --output $(GALILEO_DIR)/lock_vectors.hex --table $(GALILEO_DIR)/lock_table.txt \
	  $(if $(GALILEO_CS25),--cs25 $(GALILEO_CS25)) \
	  && cmp $(GALILEO_DIR)/lock_vectors.hex tests/cases/galileo/lock_vectors.hex \
	  && echo "PASS galileo lock vectors"; } > $(GALILEO_DIR)/vectors.log 2>&1; \
	$(call record_result,galileo-lock-vectors,$(GALILEO_DIR)/vectors.log)
	@$(call SIMULATE,trk_loop_tb,1) $(call unit_files,trk_loop) +vectors=$(GALILEO_DIR)/lock_vectors.hex \
	  > $(GALILEO_DIR)/loop.log 2>&1; \
	$(call record_result,galileo-lock,$(GALILEO_DIR)/loop.log)
	@grep -h -E "^channel|out of lock|passed, " $(GALILEO_DIR)/vectors.log $(GALILEO_DIR)/loop.log || true
	$(call summarize,test-galileo-lock,galileo-lock-vectors galileo-lock)

# LINT
# The RTL at every engine count that the specification accepts, from the
# top down. Every warning counts, except package parameters that the design
# does not read.
LINT_ENGINES ?= 3 4 5
LINT_RUNS := $(addprefix lint-engines-,$(LINT_ENGINES))

.PHONY: lint $(LINT_RUNS)
$(LINT_RUNS): lint-engines-%:
	@mkdir -p $(TEST_DIR)/lint
	@{ verilator --lint-only -Wall -Wno-UNUSEDPARAM -DTRK_ENGINES=$* --top-module grafton_trk \
	  $(PACKAGE) $(filter-out $(PACKAGE),$(RTL_FILES)) $(CELL_MODELS) $(MACRO_MODELS) \
	  && echo "PASS lint at $* engines"; } > $(TEST_DIR)/lint/engines$*.log 2>&1; \
	$(call record_result,lint-engines-$*,$(TEST_DIR)/lint/engines$*.log)

lint: $(LINT_RUNS)
	$(call summarize,lint,$(LINT_RUNS))

# TESTBENCHES AT AN ENGINE COUNT
# make ENGINES=N test-bench-engines runs the unit testbenches and the top
# testbench's short runs (the list in the design description) with the package
# at N engines. The loop vectors, the engine vectors and the top-level cases
# are made at N in the build folder, and at 3 they must equal the committed
# ones. The target is outside continuous integration.
ENGINE_DIR := $(TEST_DIR)/engines
ENGINE_DEFINES = $(call SIMULATE_DEFINES,TRK_ENGINES=$(ENGINES))

# A simulation may take 15 minutes and write 100 MB of log at most.
ENGINE_LIMITS := ulimit -f 200000; timeout 900

.PHONY: engine-vectors
$(ENGINE_DIR)/loop_vectors.hex $(ENGINE_DIR)/engine_slots.hex $(ENGINE_DIR)/cases/mixed/records.hex &: \
  model/trk_model.py tests/cases/loop/make_vectors.py tests/cases/engine/make_vectors.py tests/cases/make_cases.py
	@mkdir -p $(ENGINE_DIR)
	@PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/loop/make_vectors.py --engines $(ENGINES) \
	  --output $(ENGINE_DIR)/loop_vectors.hex > $(ENGINE_DIR)/vectors.log 2>&1
	@PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/engine/make_vectors.py \
	  --output $(ENGINE_DIR)/engine_slots.hex >> $(ENGINE_DIR)/vectors.log 2>&1
	@PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/make_cases.py --engines $(ENGINES) \
	  --output $(ENGINE_DIR)/cases >> $(ENGINE_DIR)/vectors.log 2>&1

engine-vectors: $(ENGINE_DIR)/loop_vectors.hex
	@{ cmp $(ENGINE_DIR)/engine_slots.hex tests/cases/engine/engine_slots.hex \
	  && if [ $(ENGINES) = 3 ]; then cmp $(ENGINE_DIR)/loop_vectors.hex tests/cases/loop/loop_vectors.hex \
	  && diff -r $(ENGINE_DIR)/cases/mixed tests/cases/mixed && diff -r $(ENGINE_DIR)/cases/burst tests/cases/burst; fi \
	  && if [ $(ENGINES) = 4 ]; then diff -r $(ENGINE_DIR)/cases/mixed tests/cases/engines4/mixed \
	  && diff -r $(ENGINE_DIR)/cases/burst tests/cases/engines4/burst; fi \
	  && echo "PASS vectors and cases at $(ENGINES) engines"; } >> $(ENGINE_DIR)/vectors.log 2>&1; \
	$(call record_result,engines-vectors,$(ENGINE_DIR)/vectors.log)

ENGINE_UNIT_RUNS := $(foreach bench,$(UNIT_BENCHES),$(foreach seed,$(TEST_SEEDS),engines-unit-$(bench)-$(seed)))
ENGINE_ARGS_trk_engine = +vectors=$(ENGINE_DIR)/engine_slots.hex
ENGINE_ARGS_trk_loop = +vectors=$(ENGINE_DIR)/loop_vectors.hex

.PHONY: $(ENGINE_UNIT_RUNS)
$(ENGINE_UNIT_RUNS): engines-unit-%: $(ENGINE_DIR)/loop_vectors.hex
	@mkdir -p $(ENGINE_DIR)/unit
	@($(ENGINE_LIMITS) $(call SIMULATE,$(call unit_bench,$*)_tb,$(call unit_seed,$*)) $(ENGINE_DEFINES) \
	  $(call unit_files,$(call unit_bench,$*)) +seed=$(call unit_seed,$*) $(ENGINE_ARGS_$(call unit_bench,$*)) \
	  > $(ENGINE_DIR)/unit/$*.log 2>&1); \
	$(call record_result,engines-unit-$*,$(ENGINE_DIR)/unit/$*.log)

# The short runs are named after their test and seed, such as engines-top-lanes-6.
comma := ,
ENGINE_TOP_LIST := $(shell python3 -c 'import json, re; \
  runs = json.load(open("designs/grafton_trk.json"))["bench"]["plusargs"]; \
  print(" ".join(re.sub(r".*\+test=(\S+).*\+seed=(\d+).*", r"\1-\2", run) + "@" + run.replace(" ", ",") for run in runs))')
ENGINE_TOP_RUNS := $(foreach run,$(ENGINE_TOP_LIST),engines-top-$(firstword $(subst @, ,$(run))))
$(foreach run,$(ENGINE_TOP_LIST),$(eval ENGINE_TOP_ARGS_$(firstword $(subst @, ,$(run))) := \
  $(subst $(comma), ,$(lastword $(subst @, ,$(run))))))
ENGINE_TOP_FILES := $(PACKAGE) $(filter-out $(PACKAGE),$(RTL_FILES)) $(CELL_MODELS) $(MACRO_MODELS) \
                    tb/grafton_trk_tb.sv

.PHONY: $(ENGINE_TOP_RUNS)
$(ENGINE_TOP_RUNS): engines-top-%: $(ENGINE_DIR)/loop_vectors.hex
	@mkdir -p $(ENGINE_DIR)/top
	@($(ENGINE_LIMITS) $(call SIMULATE,grafton_trk_tb,1) $(ENGINE_DEFINES) $(ENGINE_TOP_FILES) \
	  $(ENGINE_TOP_ARGS_$*) +cases=$(ENGINE_DIR)/cases/ > $(ENGINE_DIR)/top/$*.log 2>&1) \
	  && grep -q -x "BENCH PASS" $(ENGINE_DIR)/top/$*.log; \
	$(call record_result,engines-top-$*,$(ENGINE_DIR)/top/$*.log)

# DUMP BURST
# Review case D1: the burst case, in which every channel of every partition
# dumps in one block, from the committed cases of the engine count. The run
# prints the block's engine cycles, the cycle of its last record and the
# record rate. BURST_CASES names another case folder, such as a damaged copy
# or one that make_cases.py --burst-epochs writes with chosen epoch samples.
BURST_CASES ?= $(call case_folder,$(ENGINES))

.PHONY: test-dump-burst
test-dump-burst:
	@mkdir -p $(ENGINE_DIR)
	@($(ENGINE_LIMITS) $(call SIMULATE,grafton_trk_tb,1) $(ENGINE_DEFINES) $(ENGINE_TOP_FILES) \
	  +test=burst +seed=4 +cases=$(BURST_CASES)/ > $(ENGINE_DIR)/dump-burst.log 2>&1) \
	  && grep -q -x "BENCH PASS" $(ENGINE_DIR)/dump-burst.log; \
	$(call record_result,dump-burst,$(ENGINE_DIR)/dump-burst.log)
	@grep -h -E "burst|BENCH" $(ENGINE_DIR)/dump-burst.log | grep -v "^BENCH PASS" | head -20 || true
	$(call summarize,test-dump-burst at $(ENGINES) engines,dump-burst)

.PHONY: test-bench-engines
test-bench-engines: engine-vectors $(ENGINE_UNIT_RUNS) $(ENGINE_TOP_RUNS)
	$(call summarize,test-bench-engines at $(ENGINES) engines,engines-vectors $(ENGINE_UNIT_RUNS) $(ENGINE_TOP_RUNS))

# EQUIVALENCE
# The placed netlist of continuous integration against the partition's RTL.
# Scan is held off, and the chain outputs are left out on both sides because
# the RTL ties them while the netlist has them stitched.
EQUIV_NETLIST ?= $(LANE)/place/trk_lane.v

.PHONY: equiv-trk_lane
equiv-trk_lane: $(LANE)/place/trk_lane.odb
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL of trk_lane"
	@DESIGN=trk_lane SOURCES="$(PACKAGE) $(filter-out $(PACKAGE),$(RTL_FILES))" NETLIST=$(EQUIV_NETLIST) \
	HINTS=$(LANE)/synth/stages WORK_DIR=$(LANE)/equiv CLOCKS="core_clk lane_clk" \
	CONSTANTS="scan_en=0 scan_mode=0" REMOVE_PORTS=scan_out MACROS="$(LANE_MACROS)" \
	$(EQUIVALENCE_CHECK)

# FOUR-STATE RESET CHECK
# Every register starts unknown. The testbench applies each reset and fails if
# a control output of the top or of a partition port is unknown after it. It
# runs on the RTL as written, on the RTL in a form that hands unknowns on as
# gates do, and on the synthesized netlists where they exist, all at the
# configuration's engine count, with a channel started on every engine.
# XCHECK_PATCH names a patch that is applied to a copy of the RTL first.
XCHECK_DIR := $(TEST_DIR)/xcheck
XCHECK_BENCH := tb/xcheck/grafton_trk_xcheck_tb.sv
XCHECK_DEFINES := $(call SIMULATE_DEFINES,TRK_ENGINES=$(ENGINES))
# A run may take 30 minutes and write 100 MB of log at most.
XCHECK_FILE_LIMIT := ulimit -f 200000;
XCHECK_TIME_LIMIT := timeout 1800
XCHECK_SEED ?= 1
XCHECK_PATCH ?=
XCHECK_LANE_NETLIST ?= $(LANE)/synth/trk_lane.v
XCHECK_TOP_NETLIST ?= $(TOP)/synth/grafton_trk.v
XCHECK_BOXES := $(basename $(notdir $(CELL_MODELS) $(MACRO_MODELS)))

ifneq ($(XCHECK_PATCH),)
XCHECK_RTL_DIR := $(XCHECK_DIR)/patched/rtl
else
XCHECK_RTL_DIR := $(RTL_DIR)
endif
XCHECK_RTL = $(XCHECK_RTL_DIR)/trk_pkg.sv $(filter-out %/trk_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))

# Continuous integration synthesizes both levels anyway, so there the check
# waits for their netlists. Elsewhere it takes the netlists that are there.
XCHECK_RUNS := xcheck-rtl xcheck-gates
ifneq ($(wildcard $(XCHECK_LANE_NETLIST))$(filter ci,$(MAKECMDGOALS)),)
XCHECK_RUNS += xcheck-lane
endif
ifneq ($(filter ci,$(MAKECMDGOALS)),)
XCHECK_RUNS += xcheck-netlist
else ifeq ($(words $(wildcard $(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST))),2)
XCHECK_RUNS += xcheck-netlist
endif

.PHONY: xcheck xcheck-rtl-copy xcheck-rtl xcheck-gates xcheck-lane xcheck-netlist
xcheck-rtl-copy:
ifneq ($(XCHECK_PATCH),)
	@rm -rf $(XCHECK_DIR)/patched
	@mkdir -p $(XCHECK_DIR)/patched/rtl
	@cp $(RTL_DIR)/*.sv $(XCHECK_DIR)/patched/rtl/
	patch -s -d $(XCHECK_DIR)/patched -p1 < $(XCHECK_PATCH)
endif

xcheck-rtl: xcheck-rtl-copy
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_FILE_LIMIT) $(XCHECK_TIME_LIMIT) $(call SIMULATE,grafton_trk_xcheck_tb,$(XCHECK_SEED)) $(XCHECK_DEFINES) $(XCHECK_RTL) \
	  $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl.log 2>&1; \
	$(call record_result,xcheck-rtl,$(XCHECK_DIR)/rtl.log)

xcheck-gates: xcheck-rtl-copy
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_FILE_LIMIT) $(call ELABORATE_GATE_X,grafton_trk,$(XCHECK_BOXES)) $(XCHECK_DEFINES) \
	  -o $(XCHECK_DIR)/grafton_trk_gates.sv $(XCHECK_RTL) $(CELL_MODELS) $(MACRO_MODELS) > $(XCHECK_DIR)/gates.log 2>&1 \
	  && $(XCHECK_TIME_LIMIT) $(call SIMULATE,grafton_trk_xcheck_tb,$(XCHECK_SEED)) $(XCHECK_DEFINES) \
	  $(XCHECK_DIR)/grafton_trk_gates.sv $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_BENCH) >> $(XCHECK_DIR)/gates.log 2>&1; \
	$(call record_result,xcheck-gates,$(XCHECK_DIR)/gates.log)

# Cell models of the kit for the netlists. The kit has them for the regular
# threshold only, so the low and super-low threshold cells are copies under
# their own names, without the shared primitives.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

$(XCHECK_DIR)/asap7_cells.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@cat $^ > $@.new
	@for threshold in L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $^ >> $@.new; \
	done
	@mv $@.new $@

# The top's RTL around the synthesized partition
xcheck-lane: xcheck-rtl-copy $(XCHECK_DIR)/asap7_cells.v $(XCHECK_LANE_NETLIST)
	@$(XCHECK_FILE_LIMIT) $(XCHECK_TIME_LIMIT) $(call SIMULATE_NETLIST,grafton_trk_xcheck_tb,$(XCHECK_SEED)) $(XCHECK_DEFINES) \
	  $(filter-out %/trk_lane.sv,$(XCHECK_RTL)) $(XCHECK_LANE_NETLIST) $(XCHECK_DIR)/asap7_cells.v $(MACRO_MODELS) \
	  $(XCHECK_BENCH) > $(XCHECK_DIR)/lane.log 2>&1; \
	$(call record_result,xcheck-lane,$(XCHECK_DIR)/lane.log)

xcheck-netlist: $(XCHECK_DIR)/asap7_cells.v $(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST)
	@$(XCHECK_FILE_LIMIT) $(XCHECK_TIME_LIMIT) $(call SIMULATE_NETLIST,grafton_trk_xcheck_tb,$(XCHECK_SEED)) $(XCHECK_DEFINES) \
	  $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST) $(XCHECK_DIR)/asap7_cells.v $(MACRO_MODELS) $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/netlist.log 2>&1; \
	$(call record_result,xcheck-netlist,$(XCHECK_DIR)/netlist.log)

xcheck: $(XCHECK_RUNS)
	@$(if $(filter xcheck-lane,$(XCHECK_RUNS)),,echo "no partition netlist: $(XCHECK_LANE_NETLIST)")
	@$(if $(filter xcheck-netlist,$(XCHECK_RUNS)),,echo "no netlist of both levels: $(XCHECK_TOP_NETLIST)")
	$(call summarize,xcheck,$(XCHECK_RUNS))

# LANE ALIGNMENT ACROSS SEEDS
# The top testbench's align run with several seeds: every lane starts at a
# random clock phase with an epoch offset of up to 16 words, and the epoch
# samples must reach the sample buffers in one core cycle. ENGINES=4 runs it
# at four engines, into that count's build folder.
ALIGN_DIR := $(TEST_DIR)/align
ALIGN_SEEDS ?= 21 22 23 24 25 26 27 28
ALIGN_RUNS := $(addprefix align-,$(ALIGN_SEEDS))
BENCH_FILES := $(PACKAGE) $(filter-out $(PACKAGE),$(RTL_FILES)) $(CELL_MODELS) $(MACRO_MODELS) tb/grafton_trk_tb.sv

.PHONY: bench-align $(ALIGN_RUNS)
$(ALIGN_RUNS): align-%:
	@mkdir -p $(ALIGN_DIR)
	@($(ENGINE_LIMITS) $(call SIMULATE,grafton_trk_tb,$*) $(ENGINE_DEFINES) $(BENCH_FILES) +test=align +seed=$* +trials=6 \
	  > $(ALIGN_DIR)/$*.log 2>&1); \
	$(call record_result,align-$*,$(ALIGN_DIR)/$*.log)

bench-align: $(ALIGN_RUNS)
	@grep -h -E "seed|phases|cycle|BENCH" $(addprefix $(ALIGN_DIR)/,$(addsuffix .log,$(ALIGN_SEEDS)))
	@echo "$$(cat $(addprefix $(ALIGN_DIR)/,$(addsuffix .log,$(ALIGN_SEEDS))) | grep -c "sample written in core cycle") alignments at $(ENGINES) engines"
	$(call summarize,bench-align,$(ALIGN_RUNS))

# SUSTAINED WORKLOAD ACROSS SEEDS
# The top testbench's workload run with several seeds. Every channel must give
# records within the run and BLOCK_CYCLES must stay at 544. ENGINES=4 runs it
# at four engines, into that count's build folder. WORKLOAD_BENCH names another
# testbench file, such as a damaged copy.
WORKLOAD_DIR := $(TEST_DIR)/workload
WORKLOAD_SEEDS ?= 21 22 23 24 25 26 27 28
WORKLOAD_RUNS := $(addprefix workload-,$(WORKLOAD_SEEDS))
WORKLOAD_BENCH ?= tb/grafton_trk_tb.sv

.PHONY: bench-workload-seeds $(WORKLOAD_RUNS)
$(WORKLOAD_RUNS): workload-%:
	@mkdir -p $(WORKLOAD_DIR)
	@($(ENGINE_LIMITS) $(call SIMULATE,grafton_trk_tb,$*) $(ENGINE_DEFINES) $(filter-out tb/grafton_trk_tb.sv,$(BENCH_FILES)) \
	  $(WORKLOAD_BENCH) +test=workload +seed=$* > $(WORKLOAD_DIR)/$*.log 2>&1) \
	  && grep -q -x "BENCH PASS" $(WORKLOAD_DIR)/$*.log; \
	$(call record_result,workload-$*,$(WORKLOAD_DIR)/$*.log)

bench-workload-seeds: $(WORKLOAD_RUNS)
	@for seed in $(WORKLOAD_SEEDS); do \
	  echo "seed $$seed: $$(grep -h -o -E "[0-9]+ records, [0-9]+ of [0-9]+ channels dumped, block cycles [0-9]+" \
	    $(WORKLOAD_DIR)/$$seed.log || echo "no result line")"; \
	  grep -h "BENCH FAIL" $(WORKLOAD_DIR)/$$seed.log | head -3; \
	done
	$(call summarize,bench-workload-seeds at $(ENGINES) engines,$(WORKLOAD_RUNS))

# CONTINUOUS INTEGRATION
ci: test-units test-latency lint equiv-trk_lane xcheck
