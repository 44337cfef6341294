# ECO MUTANTS
# Each line of ECO_MUTANTS changes one operator, condition or constant bit of
# a line that the ECO changed. The script applies each to a copy of the
# sources, with the ECO's patches applied first, runs every top testbench run
# of the design description at 3 and at 4 engines, and fails when a mutant
# passes all the runs of either engine count. A hang counts as caught. With
# the patches already applied to the sources, ECO_PATCHES must be empty.
ECO_MUTANTS ?= eco/mutants.txt
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_JOBS ?= 3
ECO_MUTANT_DIR ?= $(BUILD_ROOT)/eco-mutants

.PHONY: eco-mutants
eco-mutants:
	python3 scripts/eco_mutants.py --simulate "$(call SIMULATE_SERIAL,grafton_trk_tb,1)" \
	  --config 3 "$(call SIMULATE_DEFINES,TRK_ENGINES=3)" --config 4 "$(call SIMULATE_DEFINES,TRK_ENGINES=4)" \
	  $(addprefix --patch ,$(ECO_PATCHES)) --jobs $(ECO_JOBS) --out $(ECO_MUTANT_DIR) $(ECO_MUTANTS)
