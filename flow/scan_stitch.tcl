set block [ord::get_db_block]

# FIRST GLOBAL PLACEMENT
# The pins are already fixed, so the flow skips this step; the chains are stitched by the
# places that it gives.
global_placement -density $::env(PLACE_DENSITY)

# CHAIN MEMBERS
# Chain 7 holds the clk_ring flip-flops and chains 0 to 6 all others, which run on clk_dsp.
# The database escapes the dividers of flat names, which the timer does not.
set ring {}
foreach cell [all_registers -clock [get_clocks clk_ring] -cells] { dict set ring [get_full_name $cell] 1 }
set dsp_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $ring [string map {\\ {}} [$inst getName]]]} { lappend ring_flops $entry } else { lappend dsp_flops $entry }
}

# ORDER
# A chain runs east through the upper half of its band and back west through the lower
# half, so that it starts and ends near the scan pins on the west edge.
proc serpentine {entries} {
  set by_height [lsort -real -index 2 $entries]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $by_height $half end]]
  return [lmap entry [concat $upper $lower] { lindex $entry 0 }]
}

# A chain must not end on the first stage of a synchronizer, whose output may feed only the
# next stage, nor on a flip-flop that already drives a port.
proc fit_to_end {inst} {
  set output [[$inst findITerm Q] getNet]
  if {[llength [$output getBTerms]]} { return 0 }
  set readers [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set iterm
  }]
  if {[llength $readers] == 1 && [[[lindex $readers 0] getMTerm] getName] eq "D"} { return 0 }
  return 1
}

proc end_properly {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[fit_to_end [lindex $flops $index]]} break
  }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

# STITCH
proc stitch {chain flops} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  # Each scan input reaches its chain through a buffer beside the pin, as every port that
  # switches must; repair had left one of eight unbuffered. Timing-driven placement removes
  # every buffer that it may touch, so this one is kept from it.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffer_${chain}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [$input getBBox]
  $buffer setLocation [expr {[$pin xMax] + 5000}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set net $buffered
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # The output was tied low until now; its tie cell goes with the old net.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    if {[info exists tie] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $output connect $net
  puts "Scan chain $chain: [llength $flops] flip-flops"

  set position 0
  foreach flop $flops {
    puts $::scan_record "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
    incr position
  }
}

# CHAIN RECORD
# One line per flip-flop from scan_in to scan_out. The ECO after routing reads it and writes
# the layout's record, scan_chains.tsv, which the shift simulation reads. The hook runs
# inside a procedure, so the channel is kept in the global namespace.
set ::scan_record [open $::env(RESULTS_DIR)/scan_chains_place.tsv w]
puts $::scan_record "chain\tposition\tflop"

set bands 7
set by_height [lsort -real -index 2 $dsp_flops]
set size [expr {int(ceil([llength $by_height] / double($bands)))}]
for {set chain 0} {$chain < $bands} {incr chain} {
  set band [lrange $by_height [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  stitch $chain [end_properly [serpentine $band]]
}
stitch 7 [end_properly [serpentine $ring_flops]]
close $::scan_record
