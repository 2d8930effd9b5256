set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir legalize.tcl]
source [file join $flow_dir port_buffers.tcl]
source [file join $flow_dir clock_tree.tcl]
