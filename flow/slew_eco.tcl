# SLEW REPAIR ON THE ROUTED LAYOUT
# The repair at global route works from estimated wires, and it leaves alone every net that
# the case analysis on scan_mode holds still, such as the select of a reset multiplexer.
# Sign-off times the transition of those nets too: on layout g3 a nand2_1 drove an inv_16
# that the remapping had made (0.548 ns at ss), and on layout g4 an inv_1 drove the selects
# of three reset multiplexers 130 um away (0.573 ns). Here the routed layout is extracted,
# the case analysis on scan_mode is lifted, and the nets over the limit are repaired as an
# ECO, with the clock balance's locking and rerouting.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set slew_spef [file join $::env(RESULTS_DIR) slew_repair.spef]
write_spef $slew_spef
read_spef $slew_spef
file delete $slew_spef
unset_case_analysis [get_ports scan_mode]

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# REPAIR
# Only a tenth inside the limit here, so that the ECO stays small: the repair at global route
# has already aimed at SLEW_MARGIN.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts "Slew repair on the routed layout: [dict size $changed] cells added or resized"

set touched {}
dict for {name _} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}

# PLACEMENT AND ROUTING
# Only the new and resized cells move, as in the clock balance rounds.
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Slew repair on the routed layout: [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
set_case_analysis 0 [get_ports scan_mode]
