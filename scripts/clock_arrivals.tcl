# LIBRARIES AND LAYOUT
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(DESIGN_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# CONSTRAINTS
set mode $::env(MODE)
set clock [dict get {func_a clk_a func_b clk_b shift clk_scan} $mode]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# PARASITICS
# The placement estimate is what the balance step of the clock tree times against; the
# extraction of the routed layout is what sign-off sees.
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "global"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(DESIGN_SPEF)
}

# ARRIVALS
# Late rising arrival at every register and SRAM clock pin of clk_dsp, as the clock report
# takes its sinks.
set file [open $::env(ARRIVALS) w]
set count 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set inst [$pin instance]
  if {[string match u_clkmux_* [get_full_name $inst]]} continue
  if {[string match *dlclkp* [get_property $inst ref_name]]} continue
  puts $file "[get_full_name $pin] [format %.4f [get_property $pin arrival_max_rise]]"
  incr count
}
close $file
puts "ARRIVALS $mode $::env(PARASITICS) $count sinks"
