set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir route_layers.tcl]
source [file join $flow_dir legalize.tcl]
