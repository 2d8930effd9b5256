# CONSTRAINTS OF THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
# Reset removal is timed as sign-off times it, so that repair sees the reset tree too.
set ::sta_recovery_removal_checks_enabled 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK BALANCE
# Early sub-trees of clk_dsp get slower head cells or a delay cell in front, before repair
# times the data paths. The changes are found in a session of their own with the slow corner
# alone, then made here on the flow's database.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_balance.tcl]
set balance_dir [file join $::env(RESULTS_DIR) clock_balance]
file mkdir $balance_dir
set ::env(BALANCE_DB) [file join $balance_dir tree.odb]
set ::env(BALANCE_CHANGES) [file join $balance_dir changes.txt]
file delete -force $::env(BALANCE_CHANGES)
write_db $::env(BALANCE_DB)
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
exec $openroad -exit -no_splash -threads $::env(NUM_CORES) \
  [file join $flow_dir clock_balance_run.tcl] >& [file join $::env(LOG_DIR) 4_1_clock_balance.log]
puts "Clock balance: [balance_read_changes $::env(BALANCE_CHANGES)] changes made"
file delete -force $::env(BALANCE_DB)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement

# LEAVES BACK AMONG THEIR SINKS
# Repair moves registers after the tree is built, by up to 100 um beside the SRAMs, and a
# gate copy whose registers had moved away drove them at 145 ps of clock slew at tt. Each
# leaf and gate copy goes back to the centre of its sinks before the last legalisation.
set block [ord::get_db_block]
set recentred 0
foreach inst [$block getInsts] {
  if {!([string match clk_dsp_leaf_* [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]])} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} continue
  set box [$inst getBBox]
  set target_x [expr {round($x / $count - [$box getDX] / 2.0)}]
  set target_y [expr {round($y / $count - [$box getDY] / 2.0)}]
  if {abs($target_x - [$box xMin]) + abs($target_y - [$box yMin]) < 10000} continue
  $inst setLocation $target_x $target_y
  $inst setPlacementStatus PLACED
  incr recentred
}
puts "Clock leaves: $recentred leaves and gate copies moved back among their sinks"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
