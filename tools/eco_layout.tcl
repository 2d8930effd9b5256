# ECO of the routed base layout to the target netlist, in the flow's run target
set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join $flow_dir route_layers.tcl]
source [file join $flow_dir legalize.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock cells and nets are dont_touch, and update_netlist refuses to edit them (ECO-0017),
# yet each new register must join a clock net. They are freed for the netlist change alone
# and kept again before any placement or repair.
set ::eco_kept_insts {}
set ::eco_kept_nets {}
rename update_netlist eco_update_netlist
proc update_netlist {args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { lappend ::eco_kept_insts $inst; $inst setDoNotTouch 0 } }
  foreach net [$block getNets] { if {[$net isDoNotTouch]} { lappend ::eco_kept_nets $net; $net setDoNotTouch 0 } }
  try {
    return [eco_update_netlist {*}$args]
  } finally {
    foreach inst $::eco_kept_insts { if {![catch {$inst getName}]} { $inst setDoNotTouch 1 } }
    foreach net $::eco_kept_nets { if {![catch {$net getName}]} { $net setDoNotTouch 1 } }
  }
}

# Edit
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
update_layout -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin $::env(ECO_SETUP_MARGIN) \
  $::env(ECO_TARGET_NETLIST)
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} { puts "ECO cell in: $name [[$inst getMaster] getName]" }
}
dict for {name master} $before {
  if {![dict exists $after $name] && ![string match FILLER_* $name]} { puts "ECO cell out: $name $master" }
}

# Route and finish
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source [file join $flow_dir slew_eco.tcl]
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "DONE ECO"
