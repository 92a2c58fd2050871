# Tool commands

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4
EQUIV_THREADS ?= 4

# Synthesis runs tools/synth.tcl with the design's settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout runs one stage script and stops on its first error
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_init -exit

# Equivalence of a netlist with the RTL: NETLIST, STAGES and OUT in the environment
EQUIVALENCE = tools/equiv.sh

# Versions, which every stage key includes
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1)

# Four-state simulation of a file list: FILE_LIST TOP SEED, registers unknown at the start
SIM_FOURSTATE = tools/sim_fourstate.sh

# Layout commands of the layout tool's own, which the stage scripts call when the hook is set
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# One unit synthesized alone, for the cell count by unit: UNIT, BUTTERFLIES and RTL_FILES in
# the environment
UNIT_SYNTHESIZE = gatesyn tools/unit_synth.tcl
