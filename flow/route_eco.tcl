# ROUTED ECO
# The clock balance rounds, then the slew repair, each on the routed layout.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_eco.tcl]
source [file join $flow_dir slew_eco.tcl]
