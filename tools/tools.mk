# SYNTHESIS
# gatesyn runs tools/synth.tcl, with its settings in the environment.
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = @grep -h -E "^(cells|registers|area) " $(1)/results.txt; grep -h "FLOW-040" $(1)/synth.log || true

# PLACE AND ROUTE
# laypnr runs one stage script a session and takes OpenROAD's commands.
# The hooks hold what only laypnr understands.
PNR = laypnr -exit
PNR_HOOKS := tools/hooks

# PICTURES
# Plain OpenROAD draws from the DEF of a stage, since it can't read laypnr's
# database.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# $(call SIMULATE,TOP,SEED) runs in four states and is followed by the files
# and plusargs. Netlists run with the cell models' specify blocks off.
SIMULATE = $(SIMULATOR) sim --top $(1) --seed $(2)
# The same on one simulation thread and one build thread, for runs side by side.
SIMULATE_SERIAL = $(SIMULATOR) sim --threads 1 --build-threads 1 --top $(1) --seed $(2)
SIMULATE_NETLIST = $(SIMULATOR) sim -nospecify --top $(1) --seed $(2)

# $(call SIMULATE_DEFINES,NAME=VALUE ...) sets macros for the sources, such as
# the engine count of the package.
SIMULATE_DEFINES = $(addprefix -D ,$(1))

# $(call ELABORATE_GATE_X,TOP,BLACK BOXES) writes the RTL with the hierarchy
# kept, in a form that hands an unknown on as gates do, where RTL simulation
# would pick a branch. Followed by -o FILE and the sources.
ELABORATE_GATE_X = gatesyn elab --x-through --keep-hier --top $(1) $(addprefix --blackbox ,$(2))

# Reference, job file and proof of a netlist against the RTL.
EQUIVALENCE_CHECK = tools/equivalence.sh
