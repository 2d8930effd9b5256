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

# Keep-out
# New cells stay clear of the wires of the nets named by their driver pins (the clock root),
# so that neither they nor their short nets load those wires. The blockages hold only while
# the ECO places the cells, and the cells that they cover are fixed meanwhile, or the
# legalizer would move them out, the root's driver among them.
set keepouts {}
set held {}
set keepout_margin [ord::microns_to_dbu $::env(ECO_KEEPOUT_MARGIN)]
foreach driver $::env(ECO_KEEPOUT_PINS) {
  set owner [$block findInst [file dirname $driver]]
  if {$owner eq "NULL"} { error "ECO keep-out: no instance [file dirname $driver]" }
  set net [[$owner findITerm [file tail $driver]] getNet]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} { continue }
    lappend keepouts [odb::dbBlockage_create $block \
      [expr {[$shape xMin] - $keepout_margin}] [expr {[$shape yMin] - $keepout_margin}] \
      [expr {[$shape xMax] + $keepout_margin}] [expr {[$shape yMax] + $keepout_margin}]]
  }
  puts "ECO keep-out: [llength $keepouts] blockages along [$net getName], $::env(ECO_KEEPOUT_MARGIN) um around its wires"
}
foreach blockage $keepouts {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
        [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} { continue }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
}
puts "ECO keep-out: [expr {[llength $held] / 2}] cells under the blockages held in place"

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
foreach blockage $keepouts { odb::dbBlockage_destroy $blockage }
foreach {inst status} $held { if {![catch {$inst getName}]} { $inst setPlacementStatus $status } }
if {$::env(ECO_HOLD_PADS) ne ""} { source [file join $flow_dir eco_hold.tcl] }

# Route and finish
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source [file join $flow_dir slew_eco.tcl]
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "DONE ECO"
