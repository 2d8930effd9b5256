# Register clock pins reached by each clock in one mode, with that mode's case analysis.
# For the power check of func_b: the clock with the most registers is the one whose period
# the workload run must keep, and in func_b the multiplexer's case analysis leaves clk_a
# only the multiplexer's own leg registers. Read by scripts/power_func_b.py.
#   DESIGN_DB  the routed database
#   MODE_SDC   the mode's constraints
#   GESSO_BUILD, PDK_ROOT  for the Liberty files
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(DESIGN_DB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# One line for each clock: its name, its period in ns and how many register clock pins
# (flip-flops, latches and SRAM clock pins) it reaches.
set reach [dict create]
foreach clock [all_clocks] { dict set reach [get_name $clock] 0 }
set pins [all_registers -clock_pins]
foreach pin $pins {
  foreach clock [get_property $pin clocks] { dict incr reach [get_name $clock] }
}
puts "MODE [file rootname [file tail $::env(MODE_SDC)]]"
puts "PINS [llength $pins]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated]} continue
  puts [format "REACH %s %.3f %d" $name [get_property $clock period] [dict get $reach $name]]
}
puts "DONE"
