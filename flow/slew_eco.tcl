# SLEW REPAIR ON THE ROUTED LAYOUT
# The repair at global route works from estimated wires, and it leaves alone every net that
# the case analysis on scan_mode holds still, such as the select of a reset multiplexer.
# Sign-off times the transition of those nets too: on layout g3 a nand2_1 drove an inv_16
# that the remapping had made (0.548 ns at ss), and on layout g4 an inv_1 drove the selects
# of three reset multiplexers 130 um away (0.573 ns).
#
# Here the routed layout is extracted with the rules of ROUTED_RCX_RULES (flow/config.mk),
# the case analysis on scan_mode is lifted, and the driver of every net whose transition
# exceeds SLEW_ECO_LIMIT at ss is given the next larger drive of its cell, in rounds.
# Drivers are only ever made larger, since a repair
# that shrank a reset multiplexer to ease its select cost the reset 0.43 ns of recovery on
# layout g5. The new masters are legalised and their nets routed again as an ECO.
extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES)
set slew_spef [file join $::env(RESULTS_DIR) slew_repair.spef]
write_spef $slew_spef
read_spef $slew_spef
file delete $slew_spef
unset_case_analysis [get_ports scan_mode]

# DRIVE LADDERS
# Each cell function with the drives that the library has, smallest first.
set block [ord::get_db_block]
set drives {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [$master getName] -> function drive]} {
      dict lappend drives $function $drive
    }
  }
}
dict for {function list} $drives { dict set drives $function [lsort -integer -unique $list] }

proc slow_drivers {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
  set_max_transition 0.5 [current_design]
  set found {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set found [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  dict keys $found
}

# ROUNDS
set limit $::env(SLEW_ECO_LIMIT)
set changed {}
for {set round 1} {$round <= 3} {incr round} {
  set swaps 0
  foreach name [slow_drivers $limit] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [[$inst getMaster] getName] -> function drive]} continue
    set index [lsearch -integer -sorted -bisect [dict get $drives $function] $drive]
    set larger [lindex [dict get $drives $function] [expr {$index + 1}]]
    if {$larger eq ""} continue
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${function}_$larger]
    $inst setDoNotTouch $touch
    dict set changed $name 1
    incr swaps
  }
  puts "Slew repair on the routed layout, round $round: $swaps drivers made larger"
  if {$swaps == 0} break
}
set left [llength [slow_drivers $limit]]
puts "Slew repair on the routed layout: [dict size $changed] cells made larger, $left drivers still over $limit ns"
set_case_analysis 0 [get_ports scan_mode]

# PLACEMENT AND ROUTING
# A larger cell may find no room among locked neighbours, so legalisation may move the
# cells around it too. Every cell that changed or moved has its nets routed again.
if {[dict size $changed] > 0} {
  global_route -start_incremental
  set places {}
  foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} { dict set changed $name 1 }
  }

  set touched {}
  dict for {name _} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Slew repair on the routed layout: [dict size $changed] cells changed or moved, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
