# synthesis, layout and equivalence commands of the flow
SYNTHESIS = gatesyn $(TOOLS)/synth.tcl
UNIT_SYNTHESIS = gatesyn $(TOOLS)/unit_synth.tcl
LAYOUT = laypnr -exit
EQUIVALENCE = $(TOOLS)/eqcheck.sh
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1; eqcheck --version 2>&1)
SIMULATOR = poppy sim -nospecify --seed 1 --threads 8 --build-threads 8
# one thread a run, for runs side by side
SIMULATOR_SINGLE = poppy sim -nospecify --seed 1 --threads 1 --build-threads 1
LAYOUT_HOOKS := $(TOOLS)/layout_hooks.tcl
export LAYOUT_HOOKS
NETLIST_COMPARE = $(TOOLS)/eqcheck_netlists.sh
PLACE_COMPARE = $(TOOLS)/eqcheck_place.sh
