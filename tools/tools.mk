# SYNTHESIS
SYNTH_COMMAND = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# OpenROAD-flow-scripts runs every layout stage with this executable.
OPENROAD_EXE = /usr/local/bin/laypnr

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE_CHECKER = eqcheck
