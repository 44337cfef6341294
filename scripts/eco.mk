# ECO MUTANTS
# Each line of ECO_MUTANTS changes one operator, condition or constant bit of
# a line that the ECO changed. The script applies each to a copy of the
# sources, with any patches in ECO_PATCHES applied first, runs every top
# testbench run of the design description and the unit testbench of the
# core-side registers at 3 and at 4 engines, and fails when a mutant passes all
# the runs of either engine count. A hang counts as caught. The event counter
# change is in the sources, so no patch is applied by default.
ECO_MUTANTS ?= eco/mutants.txt
ECO_PATCHES ?=
ECO_JOBS ?= 3
ECO_MUTANT_DIR ?= $(BUILD_ROOT)/eco-mutants

# The top testbench cannot place an event in the core cycle of a write, so
# the mutants of that cycle are left to the unit testbench, which drives the
# register block cycle by cycle.
ECO_UNIT_SEEDS ?= 1 2 3
ECO_UNIT_FILES := rtl/trk_pkg.sv rtl/trk_host_registers.sv $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v) \
                  tb/unit/trk_host_registers_tb.sv
ECO_UNIT_RUNS = $(foreach seed,$(ECO_UNIT_SEEDS),--unit-run "$(call SIMULATE_SERIAL,trk_host_registers_tb,$(seed))" "+seed=$(seed)")

.PHONY: eco-mutants
eco-mutants:
	python3 scripts/eco_mutants.py --simulate "$(call SIMULATE_SERIAL,grafton_trk_tb,1)" \
	  --config 3 "$(call SIMULATE_DEFINES,TRK_ENGINES=3)" --config 4 "$(call SIMULATE_DEFINES,TRK_ENGINES=4)" \
	  $(ECO_UNIT_RUNS) --unit-files "$(ECO_UNIT_FILES)" \
	  $(addprefix --patch ,$(ECO_PATCHES)) --jobs $(ECO_JOBS) --out $(ECO_MUTANT_DIR) $(ECO_MUTANTS)
