# Installed tools of the flow

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout, in OpenROAD's Tcl
LAYOUT = laypnr -exit

# Hooks that the flow sources at its steps
FLOW_HOOKS = tools/hooks
export FLOW_HOOKS

# Versions, for the stage stamps
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)

# Equivalence check of a netlist against the RTL
EQUIVALENCE = tools/equiv.sh

# Mapping of a metal-only change's functions onto the spare cells
SPARE_MAPPER = tools/map_spares.sh
