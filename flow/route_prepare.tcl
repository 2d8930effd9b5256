set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir route_layers.tcl]
source [file join $flow_dir legalize.tcl]
source [file join $flow_dir sram_inputs.tcl]
# Reset removal is timed as sign-off times it, so that repair sees the reset tree too.
set ::sta_recovery_removal_checks_enabled 1
