# SYNTHESIS
SYNTH_COMMAND = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# OpenROAD-flow-scripts runs every layout stage with this executable.
OPENROAD_EXE = /usr/local/bin/laypnr

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE_CHECKER = eqcheck

# ECO
# The summary lines of the ECO's report (signals, registers, cells, places) that make route
# prints.
ECO_REPORT_LINES = ECO-00(20|22|23|33)
