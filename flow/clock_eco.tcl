# CLOCK BALANCE ON THE ROUTED LAYOUT
# The balance of the clock tree step times against placement parasitics, which price the
# long branches to the ends of the die up to 0.28 ns slower, against the centre, than the
# extraction of the routed layout does. Here the routed clock tree is balanced a second
# time against that extraction, and the delay cells and swaps that this finds are placed
# and routed as an ECO before the filler cells go in.
set flow_dir [file dirname [file normalize [info script]]]

# Each round extracts the layout as routed by the round before, since the new delay cells
# and swaps change the loads of the nets above them.
source [file join $flow_dir clock_balance.tcl]
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= $::env(CLOCK_ROUTED_ROUNDS)} {incr round} {
  # EXTRACTION
  set balance_dir [file join $::env(RESULTS_DIR) clock_balance_routed_$round]
  file mkdir $balance_dir
  extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES)
  set ::env(BALANCE_SPEF) [file join $balance_dir routed.spef]
  write_spef $::env(BALANCE_SPEF)
  set ::env(BALANCE_DB) [file join $balance_dir routed.odb]
  set ::env(BALANCE_CHANGES) [file join $balance_dir changes.txt]
  file delete -force $::env(BALANCE_CHANGES)
  write_db $::env(BALANCE_DB)

  # BALANCE SESSION
  # The same search as at the clock tree step, in a session of its own with the slow corner
  # alone, with a narrower window since the extraction leaves no estimate error to allow for.
  set ::env(CLOCK_BALANCE_WINDOW) $::env(CLOCK_ROUTED_WINDOW)
  set ::env(CLOCK_BALANCE_GUARD) $::env(CLOCK_ROUTED_GUARD)
  set ::env(BALANCE_PAD_PREFIX) clk_dsp_pad_routed$round
  set ::env(CLOCK_TRIM_WINDOW) $::env(CLOCK_ROUTED_TRIM)
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  exec $openroad -exit -no_splash -threads $::env(NUM_CORES) \
    [file join $flow_dir clock_balance_run.tcl] >& [file join $::env(LOG_DIR) 5_2_clock_balance_$round.log]
  file delete -force $::env(BALANCE_DB) $::env(BALANCE_SPEF)

  # CHANGES
  # Nets whose pins change lose their wires; the global router gives them new guides and the
  # detailed router routes them again.
  global_route -start_incremental
  set ::balance_pad_prefix $::env(BALANCE_PAD_PREFIX)
  set ::balance_pads 0
  set ::balance_changes {}
  set block [ord::get_db_block]
  set count [balance_read_changes $::env(BALANCE_CHANGES)]
  puts "Clock balance on the routed layout, round $round: $count changes made"

  # A swapped master has its pins elsewhere, and a delay cell takes the input of its head.
  set touched {}
  set changed {}
  foreach change $::balance_changes {
    lassign $change kind name
    if {$kind eq "swap"} { dict set changed $name 1 }
  }
  foreach inst [$block getInsts] {
    if {[string match ${::balance_pad_prefix}_* [$inst getName]]} { dict set changed [$inst getName] 1 }
  }
  dict for {name _} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }

  # Only the new delay cells and the swapped cells move: every other cell is locked while
  # they are legalised.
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
  puts "Clock balance on the routed layout, round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
